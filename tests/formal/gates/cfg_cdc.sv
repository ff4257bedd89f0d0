// The configuration crossing of release 1.4 against the gated one, at its ports
module cfg_cdc (
  input logic        clk,
  input logic        rst_n,
  input logic        commit_req,
  input logic        cmt_enable,
  input logic        cmt_bypass,
  input logic [49:0] cmt_levels,
  input logic [63:0] cmt_gaps,
  input logic        clear_req,
  input logic [1:0]  clear_bits,
  input logic        frame_start,
  input logic        late_event,
  input logic        misaligned_event
);

  typedef struct packed {
    logic        commit_ack;
    logic        reload_req;
    logic        clear_ack;
    logic        status_refill_late;
    logic        status_misaligned;
    logic        status_primed;
    logic        cfg_enable;
    logic        cfg_bypass;
    logic [49:0] cfg_levels;
    logic [63:0] cfg_gaps;
    logic        primed;
  } ports_t;

  ports_t ref_out;
  ports_t gated_out;

  dm_cfg_cdc_ref #(
    .PLANES (5)
  ) u_ref (
    .clk                (clk),
    .rst_n              (rst_n),
    .commit_req         (commit_req),
    .commit_ack         (ref_out.commit_ack),
    .reload_req         (ref_out.reload_req),
    .cmt_enable         (cmt_enable),
    .cmt_bypass         (cmt_bypass),
    .cmt_levels         (cmt_levels),
    .cmt_gaps           (cmt_gaps),
    .clear_req          (clear_req),
    .clear_ack          (ref_out.clear_ack),
    .clear_bits         (clear_bits),
    .status_refill_late (ref_out.status_refill_late),
    .status_misaligned  (ref_out.status_misaligned),
    .status_primed      (ref_out.status_primed),
    .frame_start        (frame_start),
    .late_event         (late_event),
    .misaligned_event   (misaligned_event),
    .cfg_enable         (ref_out.cfg_enable),
    .cfg_bypass         (ref_out.cfg_bypass),
    .cfg_levels         (ref_out.cfg_levels),
    .cfg_gaps           (ref_out.cfg_gaps),
    .primed             (ref_out.primed)
  );

  dm_cfg_cdc #(
    .PLANES (5)
  ) u_gated (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .commit_req         (commit_req),
    .commit_ack         (gated_out.commit_ack),
    .reload_req         (gated_out.reload_req),
    .cmt_enable         (cmt_enable),
    .cmt_bypass         (cmt_bypass),
    .cmt_levels         (cmt_levels),
    .cmt_gaps           (cmt_gaps),
    .clear_req          (clear_req),
    .clear_ack          (gated_out.clear_ack),
    .clear_bits         (clear_bits),
    .status_refill_late (gated_out.status_refill_late),
    .status_misaligned  (gated_out.status_misaligned),
    .status_primed      (gated_out.status_primed),
    .frame_start        (frame_start),
    .late_event         (late_event),
    .misaligned_event   (misaligned_event),
    .cfg_enable         (gated_out.cfg_enable),
    .cfg_bypass         (gated_out.cfg_bypass),
    .cfg_levels         (gated_out.cfg_levels),
    .cfg_gaps           (gated_out.cfg_gaps),
    .primed             (gated_out.primed)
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

  // Invariants for the induction, left out by the control runs so that a
  // planted fault shows at the compared outputs. Every register keeps its
  // name and its load condition.
`ifndef PORTS_ONLY
  always_comb begin
    assert (u_gated.staging == u_ref.staging);
    assert (u_gated.holding == u_ref.holding);
    assert (u_gated.shadow == u_ref.shadow);
    assert (u_gated.load_pending == u_ref.load_pending);
    assert (u_gated.commit_sync == u_ref.commit_sync);
    assert (u_gated.clear_sync == u_ref.clear_sync);
    assert (u_gated.u_commit_sync.stage1 == u_ref.u_commit_sync.stage1);
    assert (u_gated.u_clear_sync.stage1 == u_ref.u_clear_sync.stage1);
    assert (u_gated.commit_count == u_ref.commit_count);
    assert (u_gated.reset_done == u_ref.reset_done);
    assert (u_gated.clear_count == u_ref.clear_count);
    assert (u_gated.clear_staging == u_ref.clear_staging);
  end
`endif

endmodule
