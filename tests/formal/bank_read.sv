// Word 0 of bank 0 is never read before it has been written since the last clk reset
module bank_read (
  input logic        clk,
  input logic        rst_n,
  input logic [59:0] pix_in_data,
  input logic        pix_in_de,
  input logic        pix_in_hsync,
  input logic        pix_in_vsync,
  input logic        knot_valid,
  input logic        knot_first,
  input logic [47:0] knot_data
);

  // The register file is cut out by the script, so its outputs to the clk
  // side are free and the APB inputs do not matter.
  demura dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_data   (pix_in_data),
    .pix_in_de     (pix_in_de),
    .pix_in_hsync  (pix_in_hsync),
    .pix_in_vsync  (pix_in_vsync),
    .pix_out_data  (),
    .pix_out_de    (),
    .pix_out_hsync (),
    .pix_out_vsync (),
    .knot_valid    (knot_valid),
    .knot_first    (knot_first),
    .knot_data     (knot_data),
    .knot_ready    (),
    .apb_pclk      (1'b0),
    .apb_presetn   (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_pprot     (3'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      ()
  );

  logic written;

  always_ff @(posedge clk or negedge dut.clk_rst_n) begin
    if (!dut.clk_rst_n) begin
      written <= 1'b0;
    end else if (dut.gen_bank[0].u_bank.write_now && dut.gen_bank[0].u_bank.mem_addr == 9'd0) begin
      written <= 1'b1;
    end
  end

  always_comb begin
    if (dut.gen_bank[0].u_bank.rd_en && dut.gen_bank[0].u_bank.rd_addr == 9'd0) begin
      assert (written);
    end
    if (!dut.clk_rst_n) begin
      assert (dut.rd_en == '0 && dut.wr_en == '0);
    end
  end

endmodule
