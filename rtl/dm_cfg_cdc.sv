// Configuration and status crossing, clk side
//
// When the synchronized commit request rises we copy the committed set into a
// staging register, and keep the copy only if the request is still high at the
// next three edges, so a copy taken while an APB reset clears the committed set
// is dropped. A kept copy moves to the holding register, is acknowledged and
// loads the shadow registers at the next frame restart. Status clears use the
// same check, and a reload request after our own reset asks the APB side for
// its committed set again.
module dm_cfg_cdc #(
  parameter int PLANES = 5
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // commit handshake
  input  logic                                          commit_req,
  output logic                                          commit_ack,
  output logic                                          reload_req,
  input  logic                                          cmt_enable,
  input  logic                                          cmt_bypass,
  input  logic [PLANES*demura_pkg::LEVEL_BITS-1:0]      cmt_levels,
  input  logic [(PLANES-1)*demura_pkg::GAP_BITS-1:0]    cmt_gaps,

  // status clear handshake
  input  logic                                          clear_req,
  output logic                                          clear_ack,
  input  logic [1:0]                                    clear_bits,

  // sticky status
  output logic                                          status_refill_late,
  output logic                                          status_misaligned,
  output logic                                          status_primed,

  // events
  input  logic                                          frame_start,
  input  logic                                          late_event,
  input  logic                                          misaligned_event,

  // shadow configuration
  output logic                                          cfg_enable,
  output logic                                          cfg_bypass,
  output logic [PLANES*demura_pkg::LEVEL_BITS-1:0]      cfg_levels,
  output logic [(PLANES-1)*demura_pkg::GAP_BITS-1:0]    cfg_gaps,
  output logic                                          primed
);

  localparam int LEVELS_W = PLANES * demura_pkg::LEVEL_BITS;
  localparam int GAPS_W = (PLANES - 1) * demura_pkg::GAP_BITS;
  localparam int SET_W = 2 + LEVELS_W + GAPS_W;

  // configuration set, packed as {enable, bypass, levels, gaps}
  localparam logic [SET_W-1:0] SET_RESET = {1'b0, 1'b1, {(LEVELS_W + GAPS_W){1'b0}}};

  // request synchronizers
  logic commit_sync;
  logic clear_sync;

  dm_sync u_commit_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (commit_sync)
  );

  dm_sync u_clear_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_req),
    .q     (clear_sync)
  );

  // commit receiver
  logic [1:0] commit_count;
  logic       commit_copy;
  logic       commit_keep;

  assign commit_copy = commit_sync && !commit_ack && commit_count == 2'd0;
  assign commit_keep = commit_sync && commit_count == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_count <= 2'd0;
      commit_ack <= 1'b0;
    end else if (commit_ack) begin
      if (!commit_sync) begin
        commit_ack <= 1'b0;
      end
    end else if (commit_count == 2'd0) begin
      if (commit_sync) begin
        commit_count <= 2'd1;
      end
    end else if (!commit_sync) begin
      commit_count <= 2'd0;
    end else if (commit_count == 2'd3) begin
      commit_count <= 2'd0;
      commit_ack <= 1'b1;
    end else begin
      commit_count <= commit_count + 2'd1;
    end
  end

  // staging, holding and shadow sets
  logic [SET_W-1:0] staging;
  logic [SET_W-1:0] holding;
  logic [SET_W-1:0] shadow;
  logic             load_pending;

  // Each set is clocked only when it loads, through a gate of its own
  logic clk_staging;
  logic clk_holding;
  logic clk_shadow;
  logic shadow_load;

  assign shadow_load = frame_start && load_pending;

  dm_clock_gate u_gate_staging (
    .clk         (clk),
    .enable      (commit_copy),
    .test_enable (scan_en),
    .gclk        (clk_staging)
  );

  dm_clock_gate u_gate_holding (
    .clk         (clk),
    .enable      (commit_keep),
    .test_enable (scan_en),
    .gclk        (clk_holding)
  );

  dm_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gclk        (clk_shadow)
  );

  always_ff @(posedge clk_staging or negedge rst_n) begin
    if (!rst_n) begin
      staging <= SET_RESET;
    end else begin
      staging <= {cmt_enable, cmt_bypass, cmt_levels, cmt_gaps};
    end
  end

  always_ff @(posedge clk_holding or negedge rst_n) begin
    if (!rst_n) begin
      holding <= SET_RESET;
    end else begin
      holding <= staging;
    end
  end

  // a commit kept at the restart edge itself waits for the next frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else if (commit_keep) begin
      load_pending <= 1'b1;
    end else if (frame_start) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_shadow or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= SET_RESET;
    end else begin
      shadow <= holding;
    end
  end

  assign cfg_enable = shadow[SET_W-1];
  assign cfg_bypass = shadow[SET_W-2];
  assign cfg_levels = shadow[GAPS_W +: LEVELS_W];
  assign cfg_gaps = shadow[0 +: GAPS_W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (frame_start) begin
      primed <= 1'b1;
    end
  end

  assign status_primed = primed;

  // reload after reset, held until a commit is kept
  logic reset_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
      reload_req <= 1'b0;
    end else begin
      reset_done <= 1'b1;
      if (!reset_done) begin
        reload_req <= 1'b1;
      end else if (commit_keep) begin
        reload_req <= 1'b0;
      end
    end
  end

  // clear receiver
  logic [1:0] clear_count;
  logic [1:0] clear_staging;
  logic       clear_copy;
  logic       clear_keep;
  logic [1:0] clear_now;

  assign clear_copy = clear_sync && !clear_ack && clear_count == 2'd0;
  assign clear_keep = clear_sync && clear_count == 2'd3;
  assign clear_now = clear_keep ? clear_staging : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= 2'd0;
      clear_ack <= 1'b0;
    end else if (clear_ack) begin
      if (!clear_sync) begin
        clear_ack <= 1'b0;
      end
    end else if (clear_count == 2'd0) begin
      if (clear_sync) begin
        clear_count <= 2'd1;
      end
    end else if (!clear_sync) begin
      clear_count <= 2'd0;
    end else if (clear_count == 2'd3) begin
      clear_count <= 2'd0;
      clear_ack <= 1'b1;
    end else begin
      clear_count <= clear_count + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_staging <= 2'b00;
    end else if (clear_copy) begin
      clear_staging <= clear_bits;
    end
  end

  // sticky status, an event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_refill_late <= 1'b0;
      status_misaligned <= 1'b0;
    end else begin
      status_refill_late <= late_event || (status_refill_late && !clear_now[0]);
      status_misaligned <= misaligned_event || (status_misaligned && !clear_now[1]);
    end
  end

endmodule
