// One bank of release 1.4 against the gated one at its own ports, which fails
// after a reset of clk alone: the gated capture register keeps 0 until the
// next read, where the ungated one reloads the macro's last word
module bank_alone (
  input logic        clk,
  input logic        rst_n,
  input logic        rd_en,
  input logic [8:0]  rd_addr,
  input logic        wr_en,
  input logic [8:0]  wr_addr,
  input logic [47:0] wr_data,
  input logic        wr_pending,
  input logic [47:0] read_word
);

  logic [47:0] ref_rd_data;
  logic        ref_wr_ready;

  dm_bank_ref u_ref (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_en    (rd_en),
    .rd_addr  (rd_addr),
    .rd_data  (ref_rd_data),
    .wr_en    (wr_en),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .wr_ready (ref_wr_ready)
  );

  logic [47:0] gated_rd_data;
  logic        gated_wr_ready;

  dm_bank u_gated (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (gated_rd_data),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_pending (wr_pending),
    .wr_ready   (gated_wr_ready)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // the read port is idle in reset, and a write comes with wr_pending
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (!rst_n) begin
      assume (!rd_en && !wr_en);
    end
    assume (!wr_en || wr_pending);
  end

  // the macro pair shows a free word after each read and holds it otherwise
  logic [47:0] macro_word;

  always_ff @(posedge clk) begin
    if (u_ref.mem_enable && u_ref.rd_en && !u_ref.write_now) begin
      macro_word <= read_word;
    end
  end

  always_comb begin
    assume ({u_ref.high_rdata, u_ref.low_rdata} == macro_word);
    assume ({u_gated.high_rdata, u_gated.low_rdata} == macro_word);
  end

  always_comb begin
    assert (gated_rd_data == ref_rd_data);
    assert (gated_wr_ready == ref_wr_ready);
    assert (u_gated.mem_enable == u_ref.mem_enable);
    assert (u_gated.write_now == u_ref.write_now);
    if (u_ref.mem_enable) begin
      assert (u_gated.mem_addr == u_ref.mem_addr);
    end
    if (u_ref.write_now) begin
      assert (u_gated.write_data == u_ref.write_data);
    end
  end

endmodule
