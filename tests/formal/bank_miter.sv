// The bank against its mutated copy at the macro pins, behind the clk reset synchronizer
module bank_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        rd_en,
  input logic [8:0]  rd_addr,
  input logic        wr_en,
  input logic [8:0]  wr_addr,
  input logic [47:0] wr_data,
  input logic        wr_pending
);

  logic bank_rst_n;

  dm_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (bank_rst_n)
  );

  logic        gold_wr_ready;
  logic [47:0] gold_rd_data;

  dm_bank u_gold (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (1'b0),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (gold_rd_data),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_pending (wr_pending),
    .wr_ready   (gold_wr_ready)
  );

  logic        gate_wr_ready;
  logic [47:0] gate_rd_data;

  dm_bank_mutant u_gate (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (1'b0),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (gate_rd_data),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_pending (wr_pending),
    .wr_ready   (gate_wr_ready)
  );

  // Both ports come from registers of the clk reset domain, which hold them
  // low in reset (proved in bank_read.sv).
  always_comb begin
    if (!bank_rst_n) begin
      assume (!rd_en && !wr_en);
    end
  end

  // Out of reset the macros see the same pins. In reset the mutant may only
  // write zero into word 0, which bank_read.sv shows is written again before
  // any read.
  always_comb begin
    if (bank_rst_n) begin
      assert (gold_wr_ready == gate_wr_ready);
      assert (u_gold.mem_enable == u_gate.mem_enable);
      assert (u_gold.write_now == u_gate.write_now);
      assert (!u_gold.mem_enable || u_gold.mem_addr == u_gate.mem_addr);
      assert (!u_gold.write_now || u_gold.write_data == u_gate.write_data);
    end else begin
      assert (!u_gold.mem_enable);
      assert (!u_gate.mem_enable || (u_gate.write_now && u_gate.mem_addr == 9'd0 && u_gate.write_data == '0));
    end
  end

endmodule
