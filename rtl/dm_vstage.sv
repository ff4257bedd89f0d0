// Vertical cubic stage: one knot column per clock into the window
//
// From the line start we read columns 0, 0, 1, 2 and onwards (clamped at 320)
// from the banks of the line's valid rows while the window and its run-ahead
// have room. The line's row select picks the bank of each row slot and masks
// invalid rows to zero. The knots are multiplied as Booth digits against the
// line's weights, compressed in two stages and added as the column enters the
// window.
module dm_vstage #(
  parameter int PLANES = 5,
  parameter int CAPACITY = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // frame and line
  input  logic                   frame_start,
  input  logic                   line_start,
  input  logic                   active,
  input  logic [2:0]             line_phase,
  input  logic [19:0]            row_select,
  input  logic                   advance,
  output logic                   running,

  // banks
  output logic [4:0]             rd_en,
  output logic [8:0]             rd_addr,
  input  logic [5*48-1:0]        rd_data,

  // column to the window
  output logic                   column_valid,
  output logic [PLANES*13-1:0]   column
);

  localparam int WEIGHT_BITS = demura_pkg::WEIGHT_BITS;
  localparam int VALUE_BITS = demura_pkg::VERT_BITS;
  localparam int KNOT_BITS = demura_pkg::KNOT_BITS;
  localparam int SUM_BITS = 19;
  localparam int DIGITS = 4;
  localparam int PP_ROWS = 4 * DIGITS + 1;
  localparam int MID_ROWS = 4;
  localparam int LAST_COLUMN = demura_pkg::KNOT_COLS - 1;
  localparam int HELD_BITS = 4;

  // sign handling and rounding constant
  function automatic logic [SUM_BITS-1:0] sum_constant();
    longint total;
    total = 32;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - 4 * (longint'(1) << (WEIGHT_BITS + 2 * i));
    end
    return SUM_BITS'(total);
  endfunction

  localparam logic [SUM_BITS-1:0] SUM_CONSTANT = sum_constant();

  // read sequencing
  logic [HELD_BITS-1:0] held;
  logic [8:0]           next_column;
  logic                 repeat_first;
  logic [4:0]           pipe;
  logic                 issue;
  logic [4:0]           banks_used;

  assign issue = running && held < HELD_BITS'(CAPACITY) && !frame_start;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      banks_used[b] = row_select[b] | row_select[5+b] | row_select[10+b] | row_select[15+b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      held <= '0;
      pipe <= '0;
      rd_en <= '0;
    end else if (line_start) begin
      running <= active;
      held <= '0;
      pipe <= '0;
      rd_en <= '0;
    end else begin
      // A frame restart stops the reads of a blanking line, because the
      // loader starts to refill the banks with the next edge.
      if (frame_start) begin
        running <= 1'b0;
      end
      pipe <= {pipe[3:0], issue};
      rd_en <= issue ? banks_used : '0;
      held <= held + HELD_BITS'(issue) - HELD_BITS'(advance && running);
    end
  end

  // column address, clocked only at a line start and for each read
  logic clk_column;

  dm_clock_gate u_gate_column (
    .clk         (clk),
    .enable      (line_start || issue),
    .test_enable (scan_en),
    .gclk        (clk_column)
  );

  always_ff @(posedge clk_column or negedge rst_n) begin
    if (!rst_n) begin
      next_column <= '0;
      repeat_first <= 1'b0;
      rd_addr <= '0;
    end else if (line_start) begin
      next_column <= '0;
      repeat_first <= 1'b1;
    end else begin
      // otherwise the gate opened for a read
      rd_addr <= next_column;
      if (repeat_first) begin
        repeat_first <= 1'b0;
      end else if (next_column != 9'(LAST_COLUMN)) begin
        next_column <= next_column + 9'd1;
      end
    end
  end

  // clocks of the line weights and of the datapath
  logic clk_line;
  logic clk_busy;

  dm_clock_gate u_gate_line (
    .clk         (clk),
    .enable      (line_start),
    .test_enable (scan_en),
    .gclk        (clk_line)
  );

  dm_clock_gate u_gate_busy (
    .clk         (clk),
    .enable      (pipe[2] | pipe[3]),
    .test_enable (scan_en),
    .gclk        (clk_busy)
  );

  // line weights and their negatives
  logic [3:0][WEIGHT_BITS:0] weight;
  logic [3:0][WEIGHT_BITS:0] weight_neg;

  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
      weight_neg <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        weight[t] <= (WEIGHT_BITS+1)'(demura_pkg::cubic_weight(int'(line_phase), t));
        weight_neg[t] <= (WEIGHT_BITS+1)'(-demura_pkg::cubic_weight(int'(line_phase), t));
      end
    end
  end

  // one cubic per plane
  for (genvar p = 0; p < PLANES; p++) begin : gen_plane
    logic [PP_ROWS*SUM_BITS-1:0]  pp_rows;
    logic [MID_ROWS*SUM_BITS-1:0] mid_rows;
    logic [MID_ROWS*SUM_BITS-1:0] mid_rows_v2;
    logic [2*SUM_BITS-1:0]        cs_rows;
    logic [SUM_BITS-1:0]          sum_v3;
    logic [SUM_BITS-1:0]          carry_v3;

    for (genvar t = 0; t < 4; t++) begin : gen_slot
      logic [4:0][KNOT_BITS-1:0] masked;
      logic [KNOT_BITS:0]        knot;

      // bank select and row mask
      for (genvar b = 0; b < 5; b++) begin : gen_bank
        assign masked[b] = {KNOT_BITS{row_select[t*5+b]}} & rd_data[b*48+p*KNOT_BITS +: KNOT_BITS];
      end

      assign knot = {masked[0] | masked[1] | masked[2] | masked[3] | masked[4], 1'b0};

      // Booth digits of the knot select a stored multiple of the weight, so
      // no row needs a negate bit.
      for (genvar i = 0; i < DIGITS; i++) begin : gen_digit
        logic [2:0]           code;
        logic                 plus_one;
        logic                 plus_two;
        logic                 minus_one;
        logic                 minus_two;
        logic [WEIGHT_BITS:0] product;

        assign code = knot[2*i+2:2*i];
        assign plus_one = code == 3'b001 || code == 3'b010;
        assign plus_two = code == 3'b011;
        assign minus_one = code == 3'b101 || code == 3'b110;
        assign minus_two = code == 3'b100;

        assign product = ({(WEIGHT_BITS+1){plus_one}} & weight[t])
                       | ({(WEIGHT_BITS+1){plus_two}} & {weight[t][WEIGHT_BITS-1:0], 1'b0})
                       | ({(WEIGHT_BITS+1){minus_one}} & weight_neg[t])
                       | ({(WEIGHT_BITS+1){minus_two}} & {weight_neg[t][WEIGHT_BITS-1:0], 1'b0});

        assign pp_rows[(t*DIGITS+i)*SUM_BITS +: SUM_BITS] = SUM_BITS'({~product[WEIGHT_BITS], product[WEIGHT_BITS-1:0]}) << (2 * i);
      end
    end

    assign pp_rows[(PP_ROWS-1)*SUM_BITS +: SUM_BITS] = SUM_CONSTANT;

    // V1 partial products compressed to four rows
    dm_csa_tree #(
      .ROWS     (PP_ROWS),
      .WIDTH    (SUM_BITS),
      .OUT_ROWS (MID_ROWS)
    ) u_tree_v1 (
      .rows_in  (pp_rows),
      .rows_out (mid_rows)
    );

    always_ff @(posedge clk_busy or negedge rst_n) begin
      if (!rst_n) begin
        mid_rows_v2 <= '0;
      end else begin
        mid_rows_v2 <= mid_rows;
      end
    end

    // V2 compression to sum and carry
    dm_csa_tree #(
      .ROWS     (MID_ROWS),
      .WIDTH    (SUM_BITS),
      .OUT_ROWS (2)
    ) u_tree_v2 (
      .rows_in  (mid_rows_v2),
      .rows_out (cs_rows)
    );

    always_ff @(posedge clk_busy or negedge rst_n) begin
      if (!rst_n) begin
        sum_v3 <= '0;
        carry_v3 <= '0;
      end else begin
        sum_v3 <= cs_rows[SUM_BITS-1:0];
        carry_v3 <= cs_rows[2*SUM_BITS-1:SUM_BITS];
      end
    end

    // V3 add and round as the column enters the window
    assign column[p*VALUE_BITS +: VALUE_BITS] = VALUE_BITS'((sum_v3 + carry_v3) >> (SUM_BITS - VALUE_BITS));
  end

  assign column_valid = pipe[4];

  // spare bytes of the 16-bit macros
  if (PLANES < 6) begin : gen_spare
    logic [4:0][(6-PLANES)*KNOT_BITS-1:0] spare_unused;

    for (genvar b = 0; b < 5; b++) begin : gen_bank
      assign spare_unused[b] = rd_data[b*48+PLANES*KNOT_BITS +: (6-PLANES)*KNOT_BITS];
    end
  end

endmodule
