// Knot window: four vertical results per plane and the run-ahead columns
//
// New columns from the vertical stage wait in the run-ahead queue. The window
// shifts in one column from the queue while it is filling after the line
// start, and then once for every new knot interval. The registers load only
// when a column arrives or the window shifts.
module dm_window #(
  parameter int PLANES = 5,
  parameter int AHEAD = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     line_start,
  input  logic                     column_valid,
  input  logic [PLANES*13-1:0]     column,
  input  logic                     advance,
  output logic [4*PLANES*13-1:0]   window
);

  localparam int COLUMN_BITS = PLANES * demura_pkg::VERT_BITS;

  // occupancy
  logic [2:0] window_count;
  logic [2:0] ahead_count;
  logic       filling;
  logic       shift;
  logic       push;

  assign filling = window_count != 3'd4;
  assign shift = (filling && ahead_count != '0) || advance;
  assign push = column_valid && !line_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      ahead_count <= '0;
    end else if (line_start) begin
      window_count <= '0;
      ahead_count <= '0;
    end else begin
      ahead_count <= ahead_count + 3'(push) - 3'(shift);
      if (shift && filling) begin
        window_count <= window_count + 3'd1;
      end
    end
  end

  // The run-ahead is sized so that a column is always waiting when the
  // window advances.
  always @(posedge clk) begin
    if (!line_start) begin
      assert (!(advance && ahead_count == '0));
      assert (!(push && !shift && ahead_count == 3'(AHEAD)));
    end
  end

  // storage clock
  logic clk_store;

  dm_clock_gate u_gate_store (
    .clk         (clk),
    .enable      (push | shift),
    .test_enable (scan_en),
    .gclk        (clk_store)
  );

  // run-ahead queue, head in entry 0
  logic [AHEAD-1:0][COLUMN_BITS-1:0] ahead;

  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
    end else begin
      for (int i = 0; i < AHEAD; i++) begin
        if (shift) begin
          if (push && 3'(i + 1) == ahead_count) begin
            ahead[i] <= column;
          end else if (i + 1 < AHEAD) begin
            ahead[i] <= ahead[i+1];
          end
        end else if (push && 3'(i) == ahead_count) begin
          ahead[i] <= column;
        end
      end
    end
  end

  // window, column i - 1 in entry 0
  logic [3:0][COLUMN_BITS-1:0] columns;

  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      columns <= '0;
    end else if (shift) begin
      columns <= {ahead[0], columns[3:1]};
    end
  end

  assign window = columns;

endmodule
