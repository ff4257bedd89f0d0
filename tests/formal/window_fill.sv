// Where the horizontal array loads the window, it has been filled cleanly since the line start
module window_fill (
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

  // The script cuts the register file and the column from the vertical
  // stage, so both are free.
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

  // source timing, counted in edges of clk at the ports
  logic       hsync_last = 1'b0;
  logic       vsync_last = 1'b0;
  logic       de_last = 1'b0;
  logic [5:0] since_hsync = 6'd63;
  logic [5:0] since_de = 6'd63;
  logic       de_ended = 1'b0;
  logic       vsync_in_line = 1'b0;
  logic       hsync_rise;
  logic       vsync_rise;

  assign hsync_rise = pix_in_hsync && !hsync_last;
  assign vsync_rise = pix_in_vsync && !vsync_last;

  always_ff @(posedge clk) begin
    hsync_last <= pix_in_hsync;
    vsync_last <= pix_in_vsync;
    de_last <= pix_in_de;
    since_hsync <= hsync_rise ? 6'd1 : (since_hsync == 6'd63) ? since_hsync : since_hsync + 6'd1;
    since_de <= pix_in_de ? 6'd1 : (since_de == 6'd63) ? since_de : since_de + 6'd1;
    if (hsync_rise) begin
      de_ended <= 1'b0;
      vsync_in_line <= 1'b0;
    end else begin
      if (de_last && !pix_in_de) begin
        de_ended <= 1'b1;
      end
      if (vsync_rise) begin
        vsync_in_line <= 1'b1;
      end
    end
  end

  // DE comes 32 clocks or more after the HSYNC leading edge, in one run a
  // line, and not after a VSYNC leading edge of the same line; HSYNC rises 8
  // clocks or more after the last DE; VSYNC never rises during DE
  always_comb begin
    if (pix_in_de) begin
      assume (!hsync_rise && since_hsync >= 6'd32);
      assume (!de_ended);
      assume (!vsync_in_line);
      assume (!vsync_rise);
    end
    if (hsync_rise) begin
      assume (since_de >= 6'd8);
    end
  end

  // state of the window since the last line start or reset
  logic clean;
  logic fresh;

  always_ff @(posedge clk or negedge dut.clk_rst_n) begin
    if (!dut.clk_rst_n) begin
      clean <= 1'b1;
      fresh <= 1'b1;
    end else if (dut.u_interp.line_start) begin
      clean <= 1'b1;
      fresh <= 1'b1;
    end else begin
      if (dut.u_interp.advance && !dut.u_interp.running) begin
        clean <= 1'b0;
      end
      if ((dut.u_interp.u_window.shift && dut.u_interp.u_window.ahead_count == 3'd0)
          || (dut.u_interp.u_window.push && !dut.u_interp.u_window.shift && dut.u_interp.u_window.ahead_count == 3'd2)) begin
        fresh <= 1'b0;
      end
    end
  end

  always_comb begin
    if (dut.u_interp.stage_valid[1]) begin
      assert (clean && fresh && dut.u_interp.u_window.window_count == 3'd4);
    end
  end

endmodule
