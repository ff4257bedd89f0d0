// Carry-save reduction of addend rows to OUT_ROWS rows with 3:2 compressors
module dm_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS*WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS*WIDTH-1:0] rows_out
);

  // Every level compresses each group of three rows into a sum and a carry
  // row, and passes the one or two rows left over. OUT_ROWS must be 2 or more.
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows, input int out_rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > out_rows) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS, OUT_ROWS);
  localparam int FINAL_ROWS = rows_after(ROWS, LEVELS);

  // compressor levels
  for (genvar l = 0; l < LEVELS; l++) begin : gen_level
    localparam int COUNT = rows_after(ROWS, l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(ROWS, l + 1);

    logic [COUNT*WIDTH-1:0] level_in;
    logic [NEXT*WIDTH-1:0]  level_out;

    if (l == 0) begin : gen_first
      assign level_in = rows_in;
    end else begin : gen_later
      assign level_in = gen_level[l-1].level_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = level_in[(3*g)*WIDTH +: WIDTH];
      assign b = level_in[(3*g+1)*WIDTH +: WIDTH];
      assign c = level_in[(3*g+2)*WIDTH +: WIDTH];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign level_out[(2*g)*WIDTH +: WIDTH] = a ^ b ^ c;
      assign level_out[(2*g+1)*WIDTH +: WIDTH] = {majority, 1'b0};
    end

    if (COUNT > 3 * GROUPS) begin : gen_pass
      assign level_out[NEXT*WIDTH-1:2*GROUPS*WIDTH] = level_in[COUNT*WIDTH-1:3*GROUPS*WIDTH];
    end
  end

  // outputs
  if (LEVELS == 0) begin : gen_direct
    assign rows_out = (OUT_ROWS*WIDTH)'(rows_in);
  end else if (FINAL_ROWS == OUT_ROWS) begin : gen_full
    assign rows_out = gen_level[LEVELS-1].level_out;
  end else begin : gen_short
    assign rows_out = {{(OUT_ROWS-FINAL_ROWS)*WIDTH{1'b0}}, gen_level[LEVELS-1].level_out};
  end

endmodule
