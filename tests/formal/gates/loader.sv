// The knot loader of release 1.4 against release 2.0's at its ports, and the
// rule that bank_vstage.sv takes for wr_pending
module loader (
  input logic        clk,
  input logic        rst_n,
  input logic        frame_start,
  input logic [7:0]  interval,
  input logic        cfg_enable,
  input logic        knot_valid,
  input logic        knot_first,
  input logic [47:0] knot_data,
  input logic [4:0]  wr_ready
);

  typedef struct packed {
    logic        knot_ready;
    logic [4:0]  wr_en;
    logic [8:0]  wr_addr;
    logic [47:0] wr_data;
    logic [39:0] bank_row;
    logic [4:0]  bank_full;
    logic        misaligned_event;
  } ports_t;

  ports_t ref_out;
  ports_t new_out;
  logic   wr_pending;

  dm_loader_ref u_ref (
    .clk              (clk),
    .rst_n            (rst_n),
    .frame_start      (frame_start),
    .interval         (interval),
    .cfg_enable       (cfg_enable),
    .knot_valid       (knot_valid),
    .knot_first       (knot_first),
    .knot_data        (knot_data),
    .knot_ready       (ref_out.knot_ready),
    .wr_en            (ref_out.wr_en),
    .wr_addr          (ref_out.wr_addr),
    .wr_data          (ref_out.wr_data),
    .wr_ready         (wr_ready),
    .bank_row         (ref_out.bank_row),
    .bank_full        (ref_out.bank_full),
    .misaligned_event (ref_out.misaligned_event)
  );

  dm_loader u_new (
    .clk              (clk),
    .rst_n            (rst_n),
    .frame_start      (frame_start),
    .interval         (interval),
    .cfg_enable       (cfg_enable),
    .knot_valid       (knot_valid),
    .knot_first       (knot_first),
    .knot_data        (knot_data),
    .knot_ready       (new_out.knot_ready),
    .wr_en            (new_out.wr_en),
    .wr_addr          (new_out.wr_addr),
    .wr_data          (new_out.wr_data),
    .wr_pending       (wr_pending),
    .wr_ready         (wr_ready),
    .bank_row         (new_out.bank_row),
    .bank_full        (new_out.bank_full),
    .misaligned_event (new_out.misaligned_event)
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
    assert (new_out == ref_out);
    assert (new_out.wr_en == '0 || wr_pending);
  end

  // Invariants for the induction, left out by the control runs so that a
  // planted fault shows at the compared outputs. Every register keeps its
  // name. A bank number above 4 is never reached and would index past the
  // tags, where each side reads its own free value.
`ifndef PORTS_ONLY
  always_comb begin
    assert (u_ref.current.bank < 3'd5);
    assert (u_ref.head_bank < 3'd5);
    assert (u_ref.tail_bank < 3'd5);
    assert (u_new.current == u_ref.current);
    assert (u_new.head_valid == u_ref.head_valid);
    assert (u_new.head_bank == u_ref.head_bank);
    assert (u_new.head_addr == u_ref.head_addr);
    assert (u_new.head_data == u_ref.head_data);
    assert (u_new.tail_valid == u_ref.tail_valid);
    assert (u_new.tail_bank == u_ref.tail_bank);
    assert (u_new.tail_addr == u_ref.tail_addr);
    assert (u_new.tail_data == u_ref.tail_data);
  end
`endif

endmodule
