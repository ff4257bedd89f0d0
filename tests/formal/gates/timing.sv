// Video timing of release 1.4 against the gated one at its ports, and the rule
// that bank_vstage.sv takes for row_select
module timing (
  input logic        clk,
  input logic        rst_n,
  input logic [59:0] pix_in_data,
  input logic        pix_in_de,
  input logic        pix_in_hsync,
  input logic        pix_in_vsync,
  input logic        active,
  input logic        cfg_enable,
  input logic        primed,
  input logic [39:0] bank_row,
  input logic [4:0]  bank_full
);

  typedef struct packed {
    logic [59:0] pixel_p0;
    logic        pix_out_de;
    logic        pix_out_hsync;
    logic        pix_out_vsync;
    logic        frame_start;
    logic [7:0]  interval;
    logic [2:0]  line_phase;
    logic        line_start;
    logic [19:0] row_select;
    logic        late_event;
    logic [1:0]  pair_phase;
    logic        advance;
    logic [8:0]  stage_valid;
  } ports_t;

  ports_t ref_out;
  ports_t gated_out;

  dm_timing_ref u_ref (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_data   (pix_in_data),
    .pix_in_de     (pix_in_de),
    .pix_in_hsync  (pix_in_hsync),
    .pix_in_vsync  (pix_in_vsync),
    .pixel_p0      (ref_out.pixel_p0),
    .pix_out_de    (ref_out.pix_out_de),
    .pix_out_hsync (ref_out.pix_out_hsync),
    .pix_out_vsync (ref_out.pix_out_vsync),
    .active        (active),
    .cfg_enable    (cfg_enable),
    .primed        (primed),
    .frame_start   (ref_out.frame_start),
    .interval      (ref_out.interval),
    .line_phase    (ref_out.line_phase),
    .line_start    (ref_out.line_start),
    .bank_row      (bank_row),
    .bank_full     (bank_full),
    .row_select    (ref_out.row_select),
    .late_event    (ref_out.late_event),
    .pair_phase    (ref_out.pair_phase),
    .advance       (ref_out.advance),
    .stage_valid   (ref_out.stage_valid)
  );

  dm_timing u_gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pix_in_data   (pix_in_data),
    .pix_in_de     (pix_in_de),
    .pix_in_hsync  (pix_in_hsync),
    .pix_in_vsync  (pix_in_vsync),
    .pixel_p0      (gated_out.pixel_p0),
    .pix_out_de    (gated_out.pix_out_de),
    .pix_out_hsync (gated_out.pix_out_hsync),
    .pix_out_vsync (gated_out.pix_out_vsync),
    .active        (active),
    .cfg_enable    (cfg_enable),
    .primed        (primed),
    .frame_start   (gated_out.frame_start),
    .interval      (gated_out.interval),
    .line_phase    (gated_out.line_phase),
    .line_start    (gated_out.line_start),
    .bank_row      (bank_row),
    .bank_full     (bank_full),
    .row_select    (gated_out.row_select),
    .late_event    (gated_out.late_event),
    .pair_phase    (gated_out.pair_phase),
    .advance       (gated_out.advance),
    .stage_valid   (gated_out.stage_valid)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    assert (gated_out == ref_out);
  end

  // row_select changes only where line_start is high, outside reset
  logic [19:0] row_select_last;
  logic        rst_n_last;

  always_ff @(posedge clk) begin
    row_select_last <= gated_out.row_select;
    rst_n_last <= rst_n;
  end

  always_comb begin
    if (rst_n && rst_n_last && gated_out.row_select != row_select_last) begin
      assert (gated_out.line_start);
    end
  end

  // Invariants for the induction, left out by the control runs so that a
  // planted fault shows at the compared outputs. Every register keeps its
  // name and its load condition.
`ifndef PORTS_ONLY
  always_comb begin
    assert (u_gated.de_p0 == u_ref.de_p0);
    assert (u_gated.hsync_p0 == u_ref.hsync_p0);
    assert (u_gated.vsync_p0 == u_ref.vsync_p0);
    assert (u_gated.de_delay == u_ref.de_delay);
    assert (u_gated.hsync_delay == u_ref.hsync_delay);
    assert (u_gated.vsync_delay == u_ref.vsync_delay);
    assert (u_gated.valid_delay == u_ref.valid_delay);
    assert (u_gated.line_count == u_ref.line_count);
    assert (u_gated.line_had_de == u_ref.line_had_de);
    assert (u_gated.line_missing == u_ref.line_missing);
    assert (u_gated.pair_started == u_ref.pair_started);
  end
`endif

endmodule
