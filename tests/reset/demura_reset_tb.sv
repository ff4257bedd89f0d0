// Reset of clk alone during a bank read, gated RTL against the ungated reference cycle by cycle
`timescale 1ns/1ps

module demura_reset_tb;

  localparam int KNOT_COLS = 321;
  localparam int LATENCY = 10;
  localparam real CLK_PERIOD = 8.2815;
  localparam real APB_PERIOD = 20.0;

  // base panel lines with a short vertical blanking
  localparam int LINE_CLOCKS = 1360;
  localparam int HSYNC_CLOCKS = 16;
  localparam int DE_START = 56;
  localparam int DE_PAIRS = 1280;
  localparam int VSYNC_OFFSET = 30;
  localparam int VSYNC_CLOCKS = 3;
  localparam int VBLANK_LINES = 2;
  localparam int ACTIVE_LINES = 40;
  localparam int FRAME_LINES = VBLANK_LINES + ACTIVE_LINES + 1;
  localparam int FRAMES = 4;

  // Rows 0 to 6 cover lines 0 to 39. Rows 5 and 6 refill banks 0 and 1
  // while the other banks are read.
  localparam int STREAM_ROWS = 7;
  localparam int STREAM_WORDS = STREAM_ROWS * KNOT_COLS;
  localparam int STREAM_DELAY = 4;

  // minimum low time of rst_n, 4 clk and 3 apb_pclk cycles
  localparam real RESET_LOW_NS = 60.2;
  localparam int RESETS = 2;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_LEVEL = 12'h010;
  localparam logic [11:0] ADDR_GAP = 12'h030;

  localparam int HISTORY = 16;
  localparam int CYCLE_LIMIT = (FRAMES * FRAME_LINES + 4) * LINE_CLOCKS + 20000;

  // clocks
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.0;
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  realtime clk_change = 0.0;
  realtime apb_change = 0.0;

  always @(posedge clk or negedge clk) clk_change = $realtime;
  always @(posedge apb_pclk or negedge apb_pclk) apb_change = $realtime;

  // shared inputs
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic [59:0] pix_in_data = '0;
  logic pix_in_de = 1'b0;
  logic pix_in_hsync = 1'b0;
  logic pix_in_vsync = 1'b0;
  logic knot_valid = 1'b0;
  logic knot_first = 1'b0;
  logic [47:0] knot_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;

  // outputs: pixel data, DE, HSYNC, VSYNC, knot_ready and scan_out, then the APB side
  logic [72:0] dut_out;
  logic [72:0] ref_out;
  logic [33:0] dut_apb;
  logic [33:0] ref_apb;

  demura dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_data   (pix_in_data),
    .pix_in_de     (pix_in_de),
    .pix_in_hsync  (pix_in_hsync),
    .pix_in_vsync  (pix_in_vsync),
    .pix_out_data  (dut_out[59:0]),
    .pix_out_de    (dut_out[60]),
    .pix_out_hsync (dut_out[61]),
    .pix_out_vsync (dut_out[62]),
    .knot_valid    (knot_valid),
    .knot_first    (knot_first),
    .knot_data     (knot_data),
    .knot_ready    (dut_out[63]),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (dut_apb[31:0]),
    .apb_pready    (dut_apb[32]),
    .apb_pslverr   (dut_apb[33]),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (dut_out[72:64])
  );

  ref_demura reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_data   (pix_in_data),
    .pix_in_de     (pix_in_de),
    .pix_in_hsync  (pix_in_hsync),
    .pix_in_vsync  (pix_in_vsync),
    .pix_out_data  (ref_out[59:0]),
    .pix_out_de    (ref_out[60]),
    .pix_out_hsync (ref_out[61]),
    .pix_out_vsync (ref_out[62]),
    .knot_valid    (knot_valid),
    .knot_first    (knot_first),
    .knot_data     (knot_data),
    .knot_ready    (ref_out[63]),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (ref_apb[31:0]),
    .apb_pready    (ref_apb[32]),
    .apb_pslverr   (ref_apb[33]),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (ref_out[72:64])
  );

  // probes of the banks and the vertical stage
  logic [4:0] dut_rd_en;
  logic [4:0] ref_rd_en;
  logic [239:0] dut_rd_data;
  logic [239:0] ref_rd_data;
  logic [4:0] dut_read_done;
  logic [4:0] dut_hold_load;
  logic dut_column_valid;
  logic ref_column_valid;
  logic [64:0] dut_column;
  logic [64:0] ref_column;
  logic dut_active;
  logic dut_line_missing;

  assign dut_rd_en = dut.rd_en;
  assign ref_rd_en = reference.rd_en;
  assign dut_rd_data = dut.rd_data;
  assign ref_rd_data = reference.rd_data;
  assign dut_column_valid = dut.u_interp.column_valid;
  assign ref_column_valid = reference.u_interp.column_valid;
  assign dut_column = dut.u_interp.column;
  assign ref_column = reference.u_interp.column;
  assign dut_active = dut.u_interp.active;
  assign dut_line_missing = dut.u_interp.u_timing.line_missing;

  for (genvar b = 0; b < 5; b++) begin : gen_probe
    assign dut_read_done[b] = dut.gen_bank[b].u_bank.read_done;
    assign dut_hold_load[b] = dut.gen_bank[b].u_bank.hold_load;
  end

  // reporting
  int cycle = 0;
  int errors = 0;
  int messages = 0;
  bit trace_printed = 0;

  int bank_reads = 0;
  int writes_held = 0;

  always @(posedge clk) begin
    cycle++;
    bank_reads += $countones(dut_rd_en);
    writes_held += $countones(dut_hold_load);
  end

  function automatic void fail(input string message);
    errors++;
    if (messages < 20) begin
      messages++;
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  // stimulus content
  logic [31:0] noise = 32'h2545f491;

  function automatic logic [31:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  function automatic logic [31:0] hash(input int a, input int b, input int c, input int d);
    logic [31:0] h;
    h = 32'(a) * 32'h01000193 ^ 32'h811c9dc5;
    h = (h ^ 32'(b)) * 32'h5bd1e995;
    h = (h ^ (h >> 13) ^ 32'(c)) * 32'h85ebca6b;
    h = (h ^ (h >> 16) ^ 32'(d)) * 32'hc2b2ae35;
    return h ^ (h >> 15);
  endfunction

  // signed knots with both extremes now and then
  function automatic logic [47:0] knot_word(input int version, input int row, input int col);
    logic [47:0] word;
    logic [31:0] h;
    for (int p = 0; p < 6; p++) begin
      h = hash(version, row, col, p);
      case (h[3:0])
        4'd0: word[8*p +: 8] = 8'h80;
        4'd1: word[8*p +: 8] = 8'h7f;
        default: word[8*p +: 8] = h[15:8];
      endcase
    end
    return word;
  endfunction

  function automatic logic [9:0] subpixel(input int version, input int x, input int y, input int s);
    logic [31:0] h;
    h = hash(version + 1000, x, y, s);
    case (h[4:0])
      5'd0: return 10'd0;
      5'd1: return 10'd1023;
      default: return h[19:10];
    endcase
  endfunction

  function automatic logic [29:0] pixel(input int version, input int x, input int y);
    return {subpixel(version, x, y, 0), subpixel(version, x, y, 1), subpixel(version, x, y, 2)};
  endfunction

  // video and knot stream, driven at the falling edge for the next rising edge
  bit video_on = 0;
  int video_frame = 0;
  int video_line = 0;
  int video_position = 0;
  int vsync_left = 0;

  bit stream_on = 0;
  int stream_start = 0;
  int stream_index = 0;
  int stream_frame = 0;
  bit offered = 0;
  bit ready_at_offer = 0;
  bit reset_seen = 0;
  int words_taken [FRAMES];

  // input of each cycle, by the rising edge that samples it
  logic [59:0] input_data [32];
  logic input_de [32];

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(negedge clk) begin
    logic de;
    logic hsync;
    logic [59:0] data;
    int y;
    int x;
    logic [31:0] junk_high;
    logic [31:0] junk_low;

    // knot stream: a word offered last time went in at the edge just passed
    // unless a reset came between
    if (offered && ready_at_offer && !reset_seen) begin
      stream_index++;
      words_taken[stream_frame]++;
    end
    if (reset_seen) begin
      stream_on = 1'b0;
      reset_seen = 1'b0;
    end

    // video
    de = 1'b0;
    hsync = 1'b0;
    data = '0;
    if (video_on && video_frame < FRAMES) begin
      y = video_line - VBLANK_LINES;
      hsync = video_position < HSYNC_CLOCKS;
      de = y >= 0 && y < ACTIVE_LINES && video_position >= DE_START && video_position < DE_START + DE_PAIRS;
      if (video_line == 0 && video_position == VSYNC_OFFSET) begin
        vsync_left = VSYNC_CLOCKS;
        stream_on = 1'b1;
        stream_start = cycle + STREAM_DELAY;
        stream_index = 0;
        stream_frame = video_frame;
        offered = 1'b0;
      end
      if (de) begin
        x = 2 * (video_position - DE_START);
        data = {pixel(video_frame + 20, x + 1, y), pixel(video_frame + 20, x, y)};
      end else begin
        junk_high = next_noise();
        junk_low = next_noise();
        data = {junk_high[27:0], junk_low};
      end
      video_position++;
      if (video_position == LINE_CLOCKS) begin
        video_position = 0;
        video_line++;
        if (video_line == FRAME_LINES) begin
          video_line = 0;
          video_frame++;
        end
      end
    end
    pix_in_hsync = hsync;
    pix_in_de = de;
    pix_in_data = data;
    pix_in_vsync = vsync_left > 0;
    if (vsync_left > 0) begin
      vsync_left--;
    end
    input_data[(cycle + 1) % 32] = data;
    input_de[(cycle + 1) % 32] = de;

    // knot stream
    offered = stream_on && cycle >= stream_start && stream_index < STREAM_WORDS;
    knot_valid = offered;
    if (offered) begin
      knot_first = stream_index == 0;
      knot_data = knot_word(stream_frame + 10, stream_index / KNOT_COLS, stream_index % KNOT_COLS);
    end else begin
      junk_high = next_noise();
      junk_low = next_noise();
      knot_first = 1'b0;
      knot_data = {junk_high[15:0], junk_low};
    end
    ready_at_offer = dut_out[63];
  end

  // resets and their outcome
  realtime reset_time [RESETS];
  realtime release_time [RESETS];
  int reset_cycle [RESETS];
  int release_cycle [RESETS];
  int reset_frame [RESETS];
  int reset_line [RESETS];
  int reset_position [RESETS];
  logic [4:0] reset_reads [RESETS];
  logic [4:0] reset_captures [RESETS];
  bit reset_checked [RESETS];
  int resets_done = 0;

  // cycles in which a bank's capture registers differ between the designs
  int apart_cycles [RESETS][5];

  // output lines and pairs after each reset: rest of its frame and the next frame
  int rest_lines [RESETS];
  int rest_pairs [RESETS];
  int rest_changed [RESETS];
  int next_lines [RESETS];
  int next_pairs [RESETS];
  int next_changed [RESETS];
  int first_pairs [RESETS];
  int first_changed [RESETS];
  int next_first_pairs [RESETS];
  int next_first_changed [RESETS];
  int rest_reads [RESETS][5];
  int next_reads [RESETS][5];

  // steps to a time at least 0.4 ns from every edge of both clocks
  task automatic clear_of_edges();
    for (int i = 0; i < 100; i++) begin
      if ($realtime - clk_change > 0.4 && clk_change + CLK_PERIOD / 2.0 - $realtime > 0.4
          && $realtime - apb_change > 0.4 && apb_change + APB_PERIOD / 2.0 - $realtime > 0.4) begin
        return;
      end
      #0.3;
    end
  endtask

  // The reset is asserted between two edges of a cycle in which the vertical
  // stage reads, so the read issued for the next edge never reaches the
  // macros. With pending set it also waits for a read at the edge before, so
  // that the capture of that word is cut as well.
  task automatic reset_during_read(input int index, input int frame, input int line, input int from_position,
                                   input bit pending);
    int tries;
    while (!(video_frame == frame && video_line == VBLANK_LINES + line && video_position >= from_position)) begin
      @(posedge clk);
    end
    tries = 0;
    forever begin
      @(posedge clk);
      #1.5;
      clear_of_edges();
      if (dut_rd_en != '0 && (!pending || dut_read_done != '0)) begin
        break;
      end
      tries++;
      if (tries > 400) begin
        fail($sformatf("reset %0d: no bank read within 400 cycles of frame %0d line %0d", index, frame, line));
        return;
      end
    end
    reset_time[index] = $realtime;
    reset_cycle[index] = cycle;
    reset_frame[index] = frame;
    reset_line[index] = line;
    reset_position[index] = video_position;
    reset_reads[index] = dut_rd_en;
    reset_captures[index] = dut_read_done;
    if (!dut_active || dut_line_missing || dut.u_interp.cfg_enable !== 1'b1) begin
      fail($sformatf("reset %0d: correction not active with four valid rows at the reset (active %b, missing %b)",
                     index, dut_active, dut_line_missing));
    end
    assert (dut_rd_en != '0 && rst_n);
    rst_n = 1'b0;
    #(RESET_LOW_NS);
    clear_of_edges();
    rst_n = 1'b1;
    release_time[index] = $realtime;
    release_cycle[index] = cycle;
    reset_checked[index] = 1'b1;
    resets_done = index + 1;
    $display("reset %0d: rst_n low from %0.3f to %0.3f ns (cycles %0d to %0d), frame %0d line %0d clock %0d of %0d, banks reading %b, captures pending %b",
             index, reset_time[index], release_time[index], reset_cycle[index], release_cycle[index], frame, line,
             reset_position[index], LINE_CLOCKS, reset_reads[index], reset_captures[index]);
  endtask

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hf : 4'h0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    #0.01;
    waits = 0;
    while (dut_apb[32] !== 1'b1) begin
      @(negedge apb_pclk);
      waits++;
      if (waits > 16) begin
        fail($sformatf("apb_pready low for 16 cycles at address %h", address));
        break;
      end
    end
    read_data = dut_apb[31:0];
    error = dut_apb[33];
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'h0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
    if (error) begin
      fail($sformatf("write of %h to %h refused", data, address));
    end
  endtask

  task automatic wait_commit_idle();
    logic [31:0] status;
    bit error;
    for (int i = 0; i < 60; i++) begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, status, error);
      if (!status[2]) begin
        return;
      end
    end
    fail("commit_pending still high after 60 reads");
  endtask

  function automatic int gap(input int low, input int high);
    return (32768 + (high - low) / 2) / (high - low);
  endfunction

  // comparison, cycle by cycle
  int compared_cycles = 0;
  int compared_apb_cycles = 0;
  int compared_columns = 0;
  int mismatches = 0;
  int first_mismatch = -1;
  int resets_before_mismatch = 0;
  int column_mismatches = 0;
  int misaligned = 0;
  int pairs_compared = 0;
  int lines_compared = 0;
  int pairs_changed_before = 0;
  int partial_pairs = 0;
  int output_frame = -1;
  bit previous_vsync = 0;
  bit previous_de = 0;
  int line_pairs = 0;
  int line_changed = 0;
  int output_line = 0;
  bit line_differs = 0;
  int bad_lines [FRAMES];
  int first_bad_line [FRAMES];
  int last_bad_line [FRAMES];
  int quiet_until = 0;

  int trace_cycle [HISTORY];
  logic [72:0] trace_dut [HISTORY];
  logic [72:0] trace_ref [HISTORY];
  logic [4:0] trace_reads [HISTORY];
  logic [4:0] trace_apart [HISTORY];
  logic trace_rst_n [HISTORY];

  function automatic logic [4:0] banks_apart();
    logic [4:0] apart;
    for (int b = 0; b < 5; b++) begin
      apart[b] = dut_rd_data[48*b +: 48] !== ref_rd_data[48*b +: 48];
    end
    return apart;
  endfunction

  function automatic void print_trace();
    int slot;
    $display("trace of the last %0d cycles (cycle, rst_n, banks reading, capture registers apart, gated outputs, ungated outputs):", HISTORY);
    for (int i = HISTORY - 1; i >= 0; i--) begin
      slot = (cycle - i) % HISTORY;
      if (slot < 0 || trace_cycle[slot] != cycle - i) begin
        continue;
      end
      $display("  %0d %b %b %b %h %h", trace_cycle[slot], trace_rst_n[slot], trace_reads[slot], trace_apart[slot],
               trace_dut[slot], trace_ref[slot]);
    end
    $display("  outputs as {scan_out, knot_ready, vsync, hsync, de, pixel pair}");
  endfunction

  function automatic void end_line();
    int r;
    r = resets_done - 1;
    if (line_differs && output_frame >= 0 && output_frame < FRAMES) begin
      if (bad_lines[output_frame] == 0) begin
        first_bad_line[output_frame] = output_line;
      end
      bad_lines[output_frame]++;
      last_bad_line[output_frame] = output_line;
    end
    output_line++;
    if (line_pairs != DE_PAIRS) begin
      partial_pairs += line_pairs;
      return;
    end
    lines_compared++;
    if (r < 0) begin
      return;
    end
    if (output_frame == reset_frame[r]) begin
      if (rest_lines[r] == 0) begin
        first_pairs[r] = line_pairs;
        first_changed[r] = line_changed;
      end
      rest_lines[r]++;
      rest_pairs[r] += line_pairs;
      rest_changed[r] += line_changed;
    end else if (output_frame == reset_frame[r] + 1) begin
      if (next_lines[r] == 0) begin
        next_first_pairs[r] = line_pairs;
        next_first_changed[r] = line_changed;
      end
      next_lines[r]++;
      next_pairs[r] += line_pairs;
      next_changed[r] += line_changed;
    end
  endfunction

  always @(negedge clk) begin
    int slot;
    int r;
    logic [4:0] apart;
    apart = banks_apart();
    slot = cycle % HISTORY;
    trace_cycle[slot] = cycle;
    trace_dut[slot] = dut_out;
    trace_ref[slot] = ref_out;
    trace_reads[slot] = dut_rd_en;
    trace_apart[slot] = apart;
    trace_rst_n[slot] = rst_n;

    compared_cycles++;
    if (dut_out !== ref_out) begin
      if (first_mismatch < 0) begin
        first_mismatch = cycle;
        resets_before_mismatch = resets_done;
      end
      mismatches++;
      line_differs = 1'b1;
      fail($sformatf("outputs differ: gated %h, ungated %h", dut_out, ref_out));
      if (!trace_printed) begin
        trace_printed = 1'b1;
        print_trace();
      end
    end
    if (dut_column_valid !== ref_column_valid || (dut_column_valid && dut_column !== ref_column)) begin
      column_mismatches++;
      fail($sformatf("vertical stage columns differ: gated %b %h, ungated %b %h",
                     dut_column_valid, dut_column, ref_column_valid, ref_column));
    end
    if (dut_column_valid) begin
      compared_columns++;
    end

    // capture registers apart from the reset until the next one
    r = resets_done - 1;
    if (r >= 0 && cycle >= release_cycle[r]) begin
      for (int b = 0; b < 5; b++) begin
        if (apart[b]) begin
          apart_cycles[r][b]++;
        end
      end
    end
    if (r >= 0) begin
      for (int b = 0; b < 5; b++) begin
        if (dut_rd_en[b] && video_frame == reset_frame[r]) begin
          rest_reads[r][b]++;
        end else if (dut_rd_en[b] && video_frame == reset_frame[r] + 1) begin
          next_reads[r][b]++;
        end
      end
    end

    // output frames and lines
    if (!rst_n) begin
      quiet_until = cycle + LATENCY + 3;
    end
    if (dut_out[62] && !previous_vsync) begin
      output_frame++;
      output_line = 0;
    end
    previous_vsync = dut_out[62];
    if (dut_out[60]) begin
      if (!previous_de) begin
        line_pairs = 0;
        line_changed = 0;
        line_differs = 1'b0;
      end
      line_pairs++;
      pairs_compared++;
      if (input_de[(cycle - LATENCY + 1 + 32) % 32] && cycle > quiet_until) begin
        if (dut_out[59:0] != input_data[(cycle - LATENCY + 1 + 32) % 32]) begin
          line_changed++;
          if (resets_done == 0) begin
            pairs_changed_before++;
          end
        end
      end
    end else if (previous_de) begin
      end_line();
    end
    if (cycle > quiet_until && rst_n && video_on
        && dut_out[60] !== input_de[(cycle - LATENCY + 1 + 32) % 32]) begin
      misaligned++;
      if (misaligned <= 3) begin
        fail("output DE is not the input DE of ten edges before");
      end
    end
    previous_de = dut_out[60];
  end

  always @(negedge apb_pclk) begin
    compared_apb_cycles++;
    if (dut_apb !== ref_apb) begin
      if (first_mismatch < 0) begin
        first_mismatch = cycle;
        resets_before_mismatch = resets_done;
      end
      mismatches++;
      fail($sformatf("APB outputs differ: gated %h, ungated %h", dut_apb, ref_apb));
    end
  end

  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  function automatic void finish_run();
    int next_frame_reads;
    $display("compared %0d clk cycles and %0d apb_pclk cycles, %0d vertical stage columns, %0d output lines, %0d pairs",
             compared_cycles, compared_apb_cycles, compared_columns, lines_compared, pairs_compared);
    $display("bank reads %0d, writes held behind a read %0d", bank_reads, writes_held);
    $display("pairs in lines cut by a reset: %0d", partial_pairs);
    $display("pairs changed by the correction before the first reset: %0d", pairs_changed_before);
    for (int f = 0; f < FRAMES; f++) begin
      $display("frame %0d: %0d knot words taken", f, words_taken[f]);
      if (bad_lines[f] > 0) begin
        $display("frame %0d: %0d lines with differing pairs, lines %0d to %0d", f, bad_lines[f], first_bad_line[f],
                 last_bad_line[f]);
      end
    end
    for (int r = 0; r < RESETS; r++) begin
      if (!reset_checked[r]) begin
        fail($sformatf("reset %0d never landed", r));
        continue;
      end
      $display("reset %0d at %0.3f ns: %0d banks reading (%b), captures pending %b",
               r, reset_time[r], $countones(reset_reads[r]), reset_reads[r], reset_captures[r]);
      $display("  capture registers apart after the release, cycles by bank 0 to 4: %0d %0d %0d %0d %0d",
               apart_cycles[r][0], apart_cycles[r][1], apart_cycles[r][2], apart_cycles[r][3], apart_cycles[r][4]);
      $display("  rest of frame %0d: %0d lines, %0d pairs compared, %0d changed, bank reads %0d %0d %0d %0d %0d",
               reset_frame[r], rest_lines[r], rest_pairs[r], rest_changed[r],
               rest_reads[r][0], rest_reads[r][1], rest_reads[r][2], rest_reads[r][3], rest_reads[r][4]);
      $display("  first line after the reset: %0d pairs, %0d changed", first_pairs[r], first_changed[r]);
      $display("  frame %0d: %0d lines, %0d pairs compared, %0d changed, bank reads %0d %0d %0d %0d %0d",
               reset_frame[r] + 1, next_lines[r], next_pairs[r], next_changed[r],
               next_reads[r][0], next_reads[r][1], next_reads[r][2], next_reads[r][3], next_reads[r][4]);
      $display("  its first line: %0d pairs, %0d changed", next_first_pairs[r], next_first_changed[r]);

      // the state of the review's counterexample must be reached, and the banks used after it
      if (apart_cycles[r][0] + apart_cycles[r][1] + apart_cycles[r][2] + apart_cycles[r][3] + apart_cycles[r][4] == 0) begin
        fail($sformatf("reset %0d: the capture registers of the two designs never differed after it", r));
      end
      if (rest_lines[r] == 0) begin
        fail($sformatf("reset %0d: no whole line compared after it in its own frame", r));
      end
      next_frame_reads = 0;
      for (int b = 0; b < 5; b++) begin
        next_frame_reads += next_reads[r][b];
      end
      if (next_lines[r] != ACTIVE_LINES || next_pairs[r] != ACTIVE_LINES * DE_PAIRS || next_changed[r] == 0
          || next_first_changed[r] == 0 || next_frame_reads == 0) begin
        fail($sformatf("reset %0d: the next frame did not run corrected from its first line on the banks", r));
      end
    end
    if (pairs_changed_before == 0) begin
      fail("no pair corrected before the first reset");
    end
    for (int f = 0; f < FRAMES; f++) begin
      if (words_taken[f] != STREAM_WORDS && !(reset_checked[0] && f == reset_frame[0])
          && !(reset_checked[1] && f == reset_frame[1])) begin
        fail($sformatf("frame %0d took %0d knot words, expected %0d", f, words_taken[f], STREAM_WORDS));
      end
    end
    if (first_mismatch >= 0) begin
      $display("first output mismatch at cycle %0d, after %0d of the %0d resets", first_mismatch,
               resets_before_mismatch, RESETS);
    end
    $display("%0d output mismatches, %0d column mismatches, %0d errors", mismatches, column_mismatches, errors);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  endfunction

  initial begin
    logic [31:0] status;
    bit error;
    int levels [5];

    // both resets from power-up
    #1.0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #100.0;
    clear_of_edges();
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (120) @(posedge clk);
    wait_commit_idle();

    // configuration, committed before the first VSYNC
    levels = '{40, 230, 470, 700, 930};
    for (int k = 0; k < 5; k++) begin
      apb_write(ADDR_LEVEL + 12'(4 * k), 32'(levels[k]));
    end
    for (int k = 0; k < 4; k++) begin
      apb_write(ADDR_GAP + 12'(4 * k), 32'(gap(levels[k], levels[k + 1])));
    end
    apb_write(ADDR_CTRL, 32'h5);
    wait_commit_idle();

    // reset in an active line of frame 0 while pixels flow, then in the
    // prefetch burst of a line of frame 2 before its DE
    video_on = 1'b1;
    reset_during_read(0, 0, 20, DE_START + 600, 1'b0);
    repeat (120) @(posedge clk);
    wait_commit_idle();
    reset_during_read(1, 2, 9, 2, 1'b1);
    repeat (120) @(posedge clk);
    wait_commit_idle();

    while (video_frame < FRAMES) begin
      @(posedge clk);
    end
    repeat (LATENCY + 4) @(posedge clk);
    apb_access(1'b0, ADDR_STATUS, 32'd0, status, error);
    $display("STATUS at the end: %h", status);
    finish_run();
  end

endmodule
