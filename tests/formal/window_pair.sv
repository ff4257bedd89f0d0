// Two windows whose advance differs only outside clean lines agree wherever window_fill.sv holds
module window_pair (
  input logic          clk,
  input logic          rst_n,
  input logic          line_start,
  input logic          column_valid,
  input logic [64:0]   column,
  input logic          gold_advance,
  input logic          mutant_advance
);

  logic [259:0] gold_window;
  logic [259:0] mutant_window;

  dm_window #(
    .PLANES (5),
    .AHEAD  (2)
  ) u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .line_start   (line_start),
    .column_valid (column_valid),
    .column       (column),
    .advance      (gold_advance),
    .window       (gold_window)
  );

  // the control case takes a window that stops filling at three columns
`ifdef CONTROL
  dm_window_mutant #(
`else
  dm_window #(
`endif
    .PLANES (5),
    .AHEAD  (2)
  ) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .line_start   (line_start),
    .column_valid (column_valid),
    .column       (column),
    .advance      (mutant_advance),
    .window       (mutant_window)
  );

  // as in window_fill.sv, with the advance inputs in place of advance && running
  logic clean;
  logic fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean <= 1'b1;
      fresh <= 1'b1;
    end else if (line_start) begin
      clean <= 1'b1;
      fresh <= 1'b1;
    end else begin
      if (gold_advance != mutant_advance) begin
        clean <= 1'b0;
      end
      if ((u_gold.shift && u_gold.ahead_count == 3'd0)
          || (u_gold.push && !u_gold.shift && u_gold.ahead_count == 3'd2)) begin
        fresh <= 1'b0;
      end
    end
  end

  always_comb begin
    if (clean && fresh && u_gold.window_count == 3'd4) begin
      assert (mutant_window == gold_window);
    end
  end

endmodule
