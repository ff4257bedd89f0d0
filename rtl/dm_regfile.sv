// APB4 register file, apb_pclk side
//
// A zero-wait APB4 slave whose PREADY, PRDATA and PSLVERR are registered in
// the setup phase. A commit copies the working registers into the committed
// set and raises a four-phase request towards clk, and a reload request from
// clk runs the same handshake with the committed set unchanged. STATUS writes
// send their clear through a second handshake.
module dm_regfile #(
  parameter int PLANES = 5
) (
  input  logic                                          pclk,
  input  logic                                          rst_n,

  // APB4 slave
  input  logic                                          psel,
  input  logic                                          penable,
  input  logic                                          pwrite,
  input  logic [11:0]                                   paddr,
  input  logic [31:0]                                   pwdata,
  input  logic [3:0]                                    pstrb,
  input  logic [2:0]                                    pprot,
  output logic [31:0]                                   prdata,
  output logic                                          pready,
  output logic                                          pslverr,

  // commit handshake
  output logic                                          commit_req,
  input  logic                                          commit_ack,
  input  logic                                          reload_req,
  output logic                                          cmt_enable,
  output logic                                          cmt_bypass,
  output logic [PLANES*demura_pkg::LEVEL_BITS-1:0]      cmt_levels,
  output logic [(PLANES-1)*demura_pkg::GAP_BITS-1:0]    cmt_gaps,

  // status clear handshake
  output logic                                          clear_req,
  input  logic                                          clear_ack,
  output logic [1:0]                                    clear_bits,

  // sticky status from clk
  input  logic                                          status_refill_late,
  input  logic                                          status_misaligned,
  input  logic                                          status_primed
);

  localparam int LEVEL_BITS = demura_pkg::LEVEL_BITS;
  localparam int GAP_BITS = demura_pkg::GAP_BITS;

  // word addresses
  localparam logic [9:0] CTRL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] LEVEL_WORD = 10'h004;
  localparam logic [9:0] GAP_WORD = 10'h00c;

  // synchronizers
  logic commit_ack_sync;
  logic reload_sync;
  logic clear_ack_sync;
  logic refill_late_sync;
  logic misaligned_sync;
  logic primed_sync;

  dm_sync u_commit_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  dm_sync u_reload_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (reload_req),
    .q     (reload_sync)
  );

  dm_sync u_clear_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (clear_ack),
    .q     (clear_ack_sync)
  );

  dm_sync u_refill_late_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (status_refill_late),
    .q     (refill_late_sync)
  );

  dm_sync u_misaligned_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (status_misaligned),
    .q     (misaligned_sync)
  );

  dm_sync u_primed_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (status_primed),
    .q     (primed_sync)
  );

  // address decode
  logic [9:0]        word;
  logic              ctrl_hit;
  logic              status_hit;
  logic [PLANES-1:0] level_hit;
  logic [PLANES-2:0] gap_hit;
  logic              config_hit;

  assign word = paddr[11:2];
  assign ctrl_hit = word == CTRL_WORD;
  assign status_hit = word == STATUS_WORD;

  for (genvar k = 0; k < PLANES; k++) begin : gen_level_hit
    assign level_hit[k] = word == LEVEL_WORD + 10'(k);
  end

  for (genvar k = 0; k < PLANES - 1; k++) begin : gen_gap_hit
    assign gap_hit[k] = word == GAP_WORD + 10'(k);
  end

  assign config_hit = ctrl_hit || (|level_hit) || (|gap_hit);

  // PPROT, the byte offset and the upper bytes carry nothing for us
  logic unused;

  assign unused = ^{pprot, paddr[1:0], pstrb[3:2], pwdata[31:16]};

  // working registers
  logic                  ctrl_enable;
  logic                  ctrl_bypass;
  logic [LEVEL_BITS-1:0] level [PLANES];
  logic [GAP_BITS-1:0]   gap [PLANES-1];

  // transfer phases
  logic setup;
  logic complete;
  logic write_done;

  // an access phase without PREADY only follows a reset, and gets one wait state
  assign setup = psel && (!penable || !pready);
  assign complete = psel && penable && pready;
  assign write_done = complete && pwrite && !pslverr;

  // handshake state
  logic commit_pending;
  logic clear_busy;
  logic reload_start;
  logic refuse;

  assign commit_pending = commit_req || commit_ack_sync;
  assign clear_busy = clear_req || clear_ack_sync;

  // a reload never starts at the edge that completes a transfer, because a
  // commit written there would change the committed set under the request
  assign reload_start = reload_sync && !commit_pending && !complete;

  assign refuse = pwrite && ((config_hit && (commit_pending || reload_start)) || (status_hit && clear_busy));

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (ctrl_hit) begin
      read_data[1:0] = {ctrl_bypass, ctrl_enable};
    end
    if (status_hit) begin
      read_data[3:0] = {primed_sync, commit_pending, misaligned_sync, refill_late_sync};
    end
    for (int k = 0; k < PLANES; k++) begin
      if (level_hit[k]) begin
        read_data[LEVEL_BITS-1:0] = level[k];
      end
    end
    for (int k = 0; k < PLANES - 1; k++) begin
      if (gap_hit[k]) begin
        read_data[GAP_BITS-1:0] = gap[k];
      end
    end
  end

  // response registers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= setup;
      pslverr <= setup && refuse;
      prdata <= (setup && !pwrite) ? read_data : '0;
    end
  end

  // CTRL
  logic ctrl_write;
  logic new_enable;
  logic new_bypass;
  logic software_commit;

  assign ctrl_write = write_done && ctrl_hit && pstrb[0];
  assign new_enable = pwdata[0];
  assign new_bypass = pwdata[1];
  assign software_commit = ctrl_write && pwdata[2];

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_bypass <= 1'b1;
    end else if (ctrl_write) begin
      ctrl_enable <= new_enable;
      ctrl_bypass <= new_bypass;
    end
  end

  // LEVEL and GAP
  for (genvar k = 0; k < PLANES; k++) begin : gen_level
    always_ff @(posedge pclk or negedge rst_n) begin
      if (!rst_n) begin
        level[k] <= '0;
      end else if (write_done && level_hit[k]) begin
        if (pstrb[0]) begin
          level[k][7:0] <= pwdata[7:0];
        end
        if (pstrb[1]) begin
          level[k][LEVEL_BITS-1:8] <= pwdata[LEVEL_BITS-1:8];
        end
      end
    end
  end

  for (genvar k = 0; k < PLANES - 1; k++) begin : gen_gap
    always_ff @(posedge pclk or negedge rst_n) begin
      if (!rst_n) begin
        gap[k] <= '0;
      end else if (write_done && gap_hit[k]) begin
        if (pstrb[0]) begin
          gap[k][7:0] <= pwdata[7:0];
        end
        if (pstrb[1]) begin
          gap[k][GAP_BITS-1:8] <= pwdata[GAP_BITS-1:8];
        end
      end
    end
  end

  // committed set, changed only by a software commit
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      cmt_enable <= 1'b0;
      cmt_bypass <= 1'b1;
      cmt_levels <= '0;
      cmt_gaps <= '0;
    end else if (software_commit) begin
      cmt_enable <= new_enable;
      cmt_bypass <= new_bypass;
      for (int k = 0; k < PLANES; k++) begin
        cmt_levels[k*LEVEL_BITS +: LEVEL_BITS] <= level[k];
      end
      for (int k = 0; k < PLANES - 1; k++) begin
        cmt_gaps[k*GAP_BITS +: GAP_BITS] <= gap[k];
      end
    end
  end

  // commit request, held until the acknowledge arrives
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
    end else if (commit_req) begin
      if (commit_ack_sync) begin
        commit_req <= 1'b0;
      end
    end else if (software_commit || reload_start) begin
      commit_req <= 1'b1;
    end
  end

  // status clear request
  logic status_clear;

  assign status_clear = write_done && status_hit && pstrb[0] && (|pwdata[1:0]);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      clear_req <= 1'b0;
      clear_bits <= 2'b00;
    end else if (clear_req) begin
      if (clear_ack_sync) begin
        clear_req <= 1'b0;
      end
    end else if (status_clear) begin
      clear_req <= 1'b1;
      clear_bits <= pwdata[1:0];
    end
  end

endmodule
