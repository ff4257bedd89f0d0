// Four-state reset check of the block outputs in Icarus
`timescale 1ns/1ps

module demura_fourstate_tb;

  logic clk;
  logic apb_pclk;
  logic rst_n;
  logic apb_presetn;
  logic [59:0] pix_in_data;
  logic pix_in_de;
  logic pix_in_hsync;
  logic pix_in_vsync;
  logic [59:0] pix_out_data;
  logic pix_out_de;
  logic pix_out_hsync;
  logic pix_out_vsync;
  logic knot_valid;
  logic knot_first;
  logic [47:0] knot_data;
  logic knot_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  demura dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_in_data(pix_in_data),
    .pix_in_de(pix_in_de),
    .pix_in_hsync(pix_in_hsync),
    .pix_in_vsync(pix_in_vsync),
    .pix_out_data(pix_out_data),
    .pix_out_de(pix_out_de),
    .pix_out_hsync(pix_out_hsync),
    .pix_out_vsync(pix_out_vsync),
    .knot_valid(knot_valid),
    .knot_first(knot_first),
    .knot_data(knot_data),
    .knot_ready(knot_ready),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #4.141 clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #3.0;
    forever #10.0 apb_pclk = ~apb_pclk;
  end

  // checks
  integer unknown_clk;
  integer unknown_apb;
  integer samples;
  logic checking;

  initial begin
    unknown_clk = 0;
    unknown_apb = 0;
    samples = 0;
    checking = 1'b0;
  end

  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if ($isunknown(pix_out_data) || $isunknown(pix_out_de) || $isunknown(pix_out_hsync)
          || $isunknown(pix_out_vsync) || $isunknown(knot_ready)) begin
        unknown_clk = unknown_clk + 1;
        if (unknown_clk <= 10) begin
          $display("unknown at %0t: de %b hs %b vs %b ready %b data %h", $time, pix_out_de, pix_out_hsync,
                   pix_out_vsync, knot_ready, pix_out_data);
        end
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (checking) begin
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        unknown_apb = unknown_apb + 1;
        if (unknown_apb <= 10) begin
          $display("unknown at %0t: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
        end
      end
    end
  end

  // APB write from a falling edge of apb_pclk
  task apb_write(input [11:0] addr, input [31:0] data);
    begin
      @(negedge apb_pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = addr;
      apb_pwdata = data;
      apb_pstrb = 4'hf;
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      #0.01;
      while (apb_pready !== 1'b1) begin
        @(negedge apb_pclk);
        #0.01;
      end
      @(negedge apb_pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  // one line: HSYNC, then DE for "pairs" clocks after 56 clocks
  task video_line(input integer pairs, input logic vsync_edge);
    integer position;
    integer pair;
    begin
      pair = 0;
      for (position = 0; position < 56 + pairs + 24; position = position + 1) begin
        @(negedge clk);
        pix_in_hsync = (position < 16);
        pix_in_de = (position >= 56 && position < 56 + pairs);
        if (vsync_edge && position == 30) begin
          pix_in_vsync = 1'b1;
        end
        if (vsync_edge && position == 33) begin
          pix_in_vsync = 1'b0;
        end
        if (pix_in_de) begin
          pix_in_data = {pair[9:0] * 10'd7, pair[9:0] * 10'd5, pair[9:0] * 10'd3,
                         10'd1023 - pair[9:0], pair[9:0] * 10'd11, pair[9:0]};
          pair = pair + 1;
        end else begin
          pix_in_data = 60'd0;
        end
      end
    end
  endtask

  // row 0 of the table, from forty clocks after the VSYNC
  integer column;
  integer out_pairs;
  logic knot_go;

  initial begin
    column = 0;
    out_pairs = 0;
  end

  always @(posedge clk) begin
    if (knot_valid === 1'b1 && knot_ready === 1'b1) begin
      column = column + 1;
    end
    if (pix_out_de === 1'b1) begin
      out_pairs = out_pairs + 1;
    end
  end

  initial begin
    knot_go = 1'b0;
    wait (knot_go === 1'b1);
    while (column < 321) begin
      @(negedge clk);
      knot_valid = (column < 321);
      knot_first = (column == 0);
      knot_data = {8'd0, column[7:0] ^ 8'h5a, column[7:0], 8'd3, 8'hfd, column[7:0] + 8'd1, column[7:0]};
    end
    @(negedge clk);
    knot_valid = 1'b0;
  end

  initial begin
    // power-up: every input and flip-flop unknown
    #50.0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    pix_in_data = 60'd0;
    pix_in_de = 1'b0;
    pix_in_hsync = 1'b0;
    pix_in_vsync = 1'b0;
    knot_valid = 1'b0;
    knot_first = 1'b0;
    knot_data = 48'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    apb_pstrb = 4'd0;
    apb_pprot = 3'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'd0;
    repeat (2) @(posedge apb_pclk);
    #1.0;
    $display("resets applied at %0t", $time);
    checking = 1'b1;
    repeat (10) @(posedge clk);
    #2.0;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (200) @(posedge clk);

    // levels, gaps, then enable with commit
    apb_write(12'h010, 32'd64);
    apb_write(12'h014, 32'd300);
    apb_write(12'h018, 32'd512);
    apb_write(12'h01c, 32'd700);
    apb_write(12'h020, 32'd960);
    apb_write(12'h030, 32'd139);
    apb_write(12'h034, 32'd155);
    apb_write(12'h038, 32'd174);
    apb_write(12'h03c, 32'd126);
    apb_write(12'h000, 32'd5);
    repeat (100) @(posedge clk);

    // a frame: row 0 loads in the blanking, rows 1 and 2 never arrive
    fork
      video_line(0, 1'b1);
      begin
        repeat (40) @(posedge clk);
        knot_go = 1'b1;
      end
    join
    repeat (4) video_line(0, 1'b0);
    repeat (3) video_line(32, 1'b0);
    video_line(0, 1'b0);
    repeat (20) @(posedge clk);
    checking = 1'b0;

    $display("clk samples %0d, unknown clk-domain samples %0d, unknown APB samples %0d", samples, unknown_clk,
             unknown_apb);
    $display("knot words accepted %0d, output pairs with DE %0d", column, out_pairs);
    if (samples < 1000 || unknown_clk != 0 || unknown_apb != 0 || out_pairs != 96) begin
      $display("FOURSTATE FAIL");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
