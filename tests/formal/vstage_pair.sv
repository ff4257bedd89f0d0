// The vertical stage as the RTL drives it, and as mutant 17 drives it
module vstage_gold (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             frame_start,
  input  logic             line_start,
  input  logic             active,
  input  logic [2:0]       line_phase,
  input  logic [19:0]      row_select,
  input  logic             advance,
  output logic             running,
  output logic [4:0]       rd_en,
  output logic [8:0]       rd_addr,
  input  logic [5*48-1:0]  rd_data,
  output logic             column_valid,
  output logic [5*13-1:0]  column
);

  dm_vstage #(
    .PLANES   (5),
    .CAPACITY (6)
  ) u_vstage (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .line_start   (line_start),
    .active       (active),
    .line_phase   (line_phase),
    .row_select   (row_select),
    .advance      (advance && running),
    .running      (running),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .column_valid (column_valid),
    .column       (column)
  );

endmodule

module vstage_gate (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             frame_start,
  input  logic             line_start,
  input  logic             active,
  input  logic [2:0]       line_phase,
  input  logic [19:0]      row_select,
  input  logic             advance,
  output logic             running,
  output logic [4:0]       rd_en,
  output logic [8:0]       rd_addr,
  input  logic [5*48-1:0]  rd_data,
  output logic             column_valid,
  output logic [5*13-1:0]  column
);

  // The control case sticks running at 0 instead, which stops the count of
  // held columns.
`ifdef CONTROL
  localparam bit STUCK = 1'b0;
`else
  localparam bit STUCK = 1'b1;
`endif

  dm_vstage #(
    .PLANES   (5),
    .CAPACITY (6)
  ) u_vstage (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .line_start   (line_start),
    .active       (active),
    .line_phase   (line_phase),
    .row_select   (row_select),
    .advance      (advance && STUCK),
    .running      (running),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .column_valid (column_valid),
    .column       (column)
  );

endmodule
