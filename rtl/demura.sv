// Demura interpolator, top level
module demura #(
  parameter int PLANES = 5
) (
  // main clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // pixel in
  input  logic [59:0] pix_in_data,
  input  logic        pix_in_de,
  input  logic        pix_in_hsync,
  input  logic        pix_in_vsync,

  // pixel out
  output logic [59:0] pix_out_data,
  output logic        pix_out_de,
  output logic        pix_out_hsync,
  output logic        pix_out_vsync,

  // knot stream
  input  logic        knot_valid,
  input  logic        knot_first,
  input  logic [47:0] knot_data,
  output logic        knot_ready,

  // APB4
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int BANKS = demura_pkg::BANKS;
  localparam int LEVELS_W = PLANES * demura_pkg::LEVEL_BITS;
  localparam int GAPS_W = (PLANES - 1) * demura_pkg::GAP_BITS;

  // chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic clk_rst_n;
  logic pclk_rst_n;

  dm_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  dm_reset_sync u_pclk_reset (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_n)
  );

  // APB to clk crossing
  logic                commit_req;
  logic                commit_ack;
  logic                reload_req;
  logic                cmt_enable;
  logic                cmt_bypass;
  logic [LEVELS_W-1:0] cmt_levels;
  logic [GAPS_W-1:0]   cmt_gaps;
  logic                clear_req;
  logic                clear_ack;
  logic [1:0]          clear_bits;
  logic                status_refill_late;
  logic                status_misaligned;
  logic                status_primed;

  dm_regfile #(
    .PLANES (PLANES)
  ) u_regfile (
    .pclk               (apb_pclk),
    .rst_n              (pclk_rst_n),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .pstrb              (apb_pstrb),
    .pprot              (apb_pprot),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .commit_req         (commit_req),
    .commit_ack         (commit_ack),
    .reload_req         (reload_req),
    .cmt_enable         (cmt_enable),
    .cmt_bypass         (cmt_bypass),
    .cmt_levels         (cmt_levels),
    .cmt_gaps           (cmt_gaps),
    .clear_req          (clear_req),
    .clear_ack          (clear_ack),
    .clear_bits         (clear_bits),
    .status_refill_late (status_refill_late),
    .status_misaligned  (status_misaligned),
    .status_primed      (status_primed)
  );

  // shadow configuration and status
  logic                cfg_enable;
  logic                cfg_bypass;
  logic [LEVELS_W-1:0] cfg_levels;
  logic [GAPS_W-1:0]   cfg_gaps;
  logic                primed;
  logic                frame_start;
  logic                late_event;
  logic                misaligned_event;

  dm_cfg_cdc #(
    .PLANES (PLANES)
  ) u_cfg_cdc (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .commit_req         (commit_req),
    .commit_ack         (commit_ack),
    .reload_req         (reload_req),
    .cmt_enable         (cmt_enable),
    .cmt_bypass         (cmt_bypass),
    .cmt_levels         (cmt_levels),
    .cmt_gaps           (cmt_gaps),
    .clear_req          (clear_req),
    .clear_ack          (clear_ack),
    .clear_bits         (clear_bits),
    .status_refill_late (status_refill_late),
    .status_misaligned  (status_misaligned),
    .status_primed      (status_primed),
    .frame_start        (frame_start),
    .late_event         (late_event),
    .misaligned_event   (misaligned_event),
    .cfg_enable         (cfg_enable),
    .cfg_bypass         (cfg_bypass),
    .cfg_levels         (cfg_levels),
    .cfg_gaps           (cfg_gaps),
    .primed             (primed)
  );

  // knot loader
  logic [7:0]         interval;
  logic [BANKS-1:0]   wr_en;
  logic [8:0]         wr_addr;
  logic [47:0]        wr_data;
  logic               wr_pending;
  logic [BANKS-1:0]   wr_ready;
  logic [BANKS*8-1:0] bank_row;
  logic [BANKS-1:0]   bank_full;

  dm_loader u_loader (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .frame_start      (frame_start),
    .interval         (interval),
    .cfg_enable       (cfg_enable),
    .knot_valid       (knot_valid),
    .knot_first       (knot_first),
    .knot_data        (knot_data),
    .knot_ready       (knot_ready),
    .wr_en            (wr_en),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_pending       (wr_pending),
    .wr_ready         (wr_ready),
    .bank_row         (bank_row),
    .bank_full        (bank_full),
    .misaligned_event (misaligned_event)
  );

  // knot banks
  logic [BANKS-1:0]    rd_en;
  logic [8:0]          rd_addr;
  logic [BANKS*48-1:0] rd_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    dm_bank u_bank (
      .clk        (clk),
      .rst_n      (clk_rst_n),
      .scan_en    (scan_en),
      .rd_en      (rd_en[b]),
      .rd_addr    (rd_addr),
      .rd_data    (rd_data[b*48 +: 48]),
      .wr_en      (wr_en[b]),
      .wr_addr    (wr_addr),
      .wr_data    (wr_data),
      .wr_pending (wr_pending),
      .wr_ready   (wr_ready[b])
    );
  end

  // interpolation datapath
  dm_interp #(
    .PLANES (PLANES)
  ) u_interp (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .pix_in_data   (pix_in_data),
    .pix_in_de     (pix_in_de),
    .pix_in_hsync  (pix_in_hsync),
    .pix_in_vsync  (pix_in_vsync),
    .pix_out_data  (pix_out_data),
    .pix_out_de    (pix_out_de),
    .pix_out_hsync (pix_out_hsync),
    .pix_out_vsync (pix_out_vsync),
    .cfg_enable    (cfg_enable),
    .cfg_bypass    (cfg_bypass),
    .cfg_levels    (cfg_levels),
    .cfg_gaps      (cfg_gaps),
    .primed        (primed),
    .frame_start   (frame_start),
    .interval      (interval),
    .bank_row      (bank_row),
    .bank_full     (bank_full),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .late_event    (late_event)
  );

endmodule
