// Interpolation datapath: timing, vertical stage, window, arrays and apply
module dm_interp #(
  parameter int PLANES = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // pixels
  input  logic [59:0]              pix_in_data,
  input  logic                     pix_in_de,
  input  logic                     pix_in_hsync,
  input  logic                     pix_in_vsync,
  output logic [59:0]              pix_out_data,
  output logic                     pix_out_de,
  output logic                     pix_out_hsync,
  output logic                     pix_out_vsync,

  // shadow configuration
  input  logic                     cfg_enable,
  input  logic                     cfg_bypass,
  input  logic [PLANES*10-1:0]     cfg_levels,
  input  logic [(PLANES-1)*16-1:0] cfg_gaps,
  input  logic                     primed,

  // frame and knot banks
  output logic                     frame_start,
  output logic [7:0]               interval,
  input  logic [39:0]              bank_row,
  input  logic [4:0]               bank_full,
  output logic [4:0]               rd_en,
  output logic [8:0]               rd_addr,
  input  logic [5*48-1:0]          rd_data,
  output logic                     late_event
);

  // Two run-ahead columns cover the six clocks from a window advance to the
  // arrival of the column that its freed slot reads.
  localparam int AHEAD = 2;

  logic active;

  assign active = cfg_enable && !cfg_bypass && primed;

  // video timing
  logic [59:0]          pixel_p0;
  logic [2:0]           line_phase;
  logic                 line_start;
  logic [19:0]          row_select;
  logic [1:0]           pair_phase;
  logic                 advance;
  logic [8:0]           stage_valid;

  dm_timing u_timing (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pix_in_data   (pix_in_data),
    .pix_in_de     (pix_in_de),
    .pix_in_hsync  (pix_in_hsync),
    .pix_in_vsync  (pix_in_vsync),
    .pixel_p0      (pixel_p0),
    .pix_out_de    (pix_out_de),
    .pix_out_hsync (pix_out_hsync),
    .pix_out_vsync (pix_out_vsync),
    .active        (active),
    .cfg_enable    (cfg_enable),
    .primed        (primed),
    .frame_start   (frame_start),
    .interval      (interval),
    .line_phase    (line_phase),
    .line_start    (line_start),
    .bank_row      (bank_row),
    .bank_full     (bank_full),
    .row_select    (row_select),
    .late_event    (late_event),
    .pair_phase    (pair_phase),
    .advance       (advance),
    .stage_valid   (stage_valid)
  );

  // vertical stage
  logic                 running;
  logic                 window_advance;
  logic                 column_valid;
  logic [PLANES*13-1:0] column;

  assign window_advance = advance && running;

  dm_vstage #(
    .PLANES   (PLANES),
    .CAPACITY (4 + AHEAD)
  ) u_vstage (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .line_start   (line_start),
    .active       (active),
    .line_phase   (line_phase),
    .row_select   (row_select),
    .advance      (window_advance),
    .running      (running),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .column_valid (column_valid),
    .column       (column)
  );

  // window
  logic [4*PLANES*13-1:0] window;

  dm_window #(
    .PLANES (PLANES),
    .AHEAD  (AHEAD)
  ) u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .line_start   (line_start),
    .column_valid (column_valid),
    .column       (column),
    .advance      (window_advance),
    .window       (window)
  );

  // horizontal array
  logic [2*PLANES*11-1:0] offsets;

  dm_harray #(
    .PLANES (PLANES)
  ) u_harray (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid[4:0]),
    .pair_phase  (pair_phase),
    .window      (window),
    .offsets     (offsets)
  );

  // gray stage
  logic [59:0] pixel_p8;
  logic [47:0] correction_p8;

  dm_gray #(
    .PLANES (PLANES)
  ) u_gray (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stage_valid   (stage_valid[7:1]),
    .pixel_p0      (pixel_p0),
    .cfg_levels    (cfg_levels),
    .cfg_gaps      (cfg_gaps),
    .offsets       (offsets),
    .pixel_p8      (pixel_p8),
    .correction_p8 (correction_p8)
  );

  // apply and output registers
  dm_apply u_apply (
    .clk           (clk),
    .rst_n         (rst_n),
    .valid_p8      (stage_valid[8]),
    .pixel_p8      (pixel_p8),
    .correction_p8 (correction_p8),
    .pix_out_data  (pix_out_data)
  );

endmodule
