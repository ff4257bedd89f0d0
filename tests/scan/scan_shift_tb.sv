// Scan shift through all nine chains of the demura netlist
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA = 16;
  localparam int GUARD = 8;
  localparam int PERIOD_NS = 40;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs idle, resets high and the synchronizers bypassed
  demura dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pix_in_data  (60'd0),
    .pix_in_de    (1'b0),
    .pix_in_hsync (1'b0),
    .pix_in_vsync (1'b0),
    .pix_out_data (),
    .pix_out_de   (),
    .pix_out_hsync(),
    .pix_out_vsync(),
    .knot_valid   (1'b0),
    .knot_first   (1'b0),
    .knot_data    (48'd0),
    .knot_ready   (),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_pstrb    (4'd0),
    .apb_pprot    (3'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int expected_length [CHAINS];
  int inversion [CHAINS];
  int marker_cycle [CHAINS];
  int last_one [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int longest;
  int flush_cycles;
  int total_cycles;

  // 0011 repeated, then zeros with one marker bit, shifted by chain so that no two chains match
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < 0) begin
      return 1'b0;
    end
    if (cycle < flush_cycles) begin
      return 1'(((cycle + chain) >> 1) & 1);
    end
    return 1'(cycle == marker_cycle[chain]);
  endfunction

  initial begin
    int passed;
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("inversion%0d=%%d", chain), inversion[chain])) begin
        inversion[chain] = 0;
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end

    flush_cycles = longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      marker_cycle[chain] = flush_cycles + GUARD + 4 * chain;
      last_one[chain] = -1;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    total_cycles = flush_cycles + GUARD + 4 * CHAINS + longest + EXTRA;

    // Each cycle: read scan_out, then apply scan_in, then a rising edge on both clocks
    #(PERIOD_NS / 4);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        logic wanted;
        observed = scan_out[chain] ^ 1'(inversion[chain]);
        if (observed === 1'b1 && cycle > marker_cycle[chain]) begin
          last_one[chain] = cycle;
        end
        if (cycle >= expected_length[chain]) begin
          wanted = pattern_bit(chain, cycle - expected_length[chain]);
          if (observed !== wanted) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(PERIOD_NS / 4);
      clk = 1'b1;
      apb_pclk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      apb_pclk = 1'b0;
      #(PERIOD_NS / 4);
    end

    // Measured length is the delay of the marker bit
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      measured = last_one[chain] < 0 ? -1 : last_one[chain] - marker_cycle[chain];
      if (errors[chain] == 0 && measured == expected_length[chain]) begin
        passed++;
        $display("chain %0d: PASS, length %0d, %0d bits checked", chain, measured,
                 total_cycles - expected_length[chain]);
      end else begin
        failed++;
        $display("chain %0d: FAIL, length %0d expected, %s, %0d of %0d bits wrong, first at cycle %0d",
                 chain, expected_length[chain],
                 measured < 0 ? "marker not seen" : $sformatf("marker after %0d cycles", measured),
                 errors[chain], total_cycles - expected_length[chain], first_error[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
