// Self-checking top-level testbench of the demura interpolator
`timescale 1ns/1ps

module demura_tb;

  localparam int PLANES = 5;
  localparam int KNOT_COLS = 321;
  localparam int KNOT_ROWS = 181;
  localparam int LATENCY = 10;
  localparam int MAX_CAND = 4;
  localparam int HIST = 16;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_LEVEL = 12'h010;
  localparam logic [11:0] ADDR_GAP = 12'h030;

  // The reload after a reset of clk alone goes through two synchronizers and a
  // whole commit handshake. We allow it this many clk cycles before a VSYNC
  // must see the reloaded configuration.
  localparam int RELOAD_BOUND = 100;

  // A commit is polled until STATUS shows commit_pending low again.
  localparam int COMMIT_POLL_LIMIT = 60;

  typedef struct packed {
    logic enable;
    logic bypass;
    logic [PLANES-1:0][9:0] level;
    logic [PLANES-2:0][15:0] gap;
  } config_t;

  localparam config_t RESET_CONFIG = '{enable: 1'b0, bypass: 1'b1, level: '0, gap: '0};

  typedef struct {
    int len;
    int hs_len;
    int de_start;
    int de_pairs;
    int vs_off;
    int vs_len;
    int data_ver;
  } line_t;

  typedef struct {
    int len;
    int hs_len;
    int de_start;
    int de_pairs;
    int vblank;
    int active;
    int front;
    int vs_off;
    int vs_len;
    int data_ver;
  } frame_t;

  typedef enum int {K_WORD, K_RATE} knot_kind_t;
  typedef enum int {G_NONE, G_EDGE, G_VS, G_HS} gate_kind_t;

  typedef struct {
    knot_kind_t kind;
    logic [47:0] data;
    logic first;
    gate_kind_t gate;
    int gate_index;
    int gate_delay;
    int rate_num;
    int rate_den;
    int stall_pct;
    int uid;
  } knot_item_t;

  typedef enum int {L_IDLE, L_SEEK, L_LOAD, L_DONE} loader_state_t;

  // Clocks, resets and ports

  real clk_period_ns;
  real apb_period_ns;
  logic clk;
  logic apb_pclk;
  logic rst_n;
  logic apb_presetn;

  logic [59:0] pix_in_data = '0;
  logic pix_in_de = '0;
  logic pix_in_hsync = '0;
  logic pix_in_vsync = '0;
  logic [59:0] pix_out_data;
  logic pix_out_de;
  logic pix_out_hsync;
  logic pix_out_vsync;
  logic knot_valid = '0;
  logic knot_first = '0;
  logic [47:0] knot_data = '0;
  logic knot_ready;
  logic apb_psel = '0;
  logic apb_penable = '0;
  logic apb_pwrite = '0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = '0;
  logic test_mode = '0;
  logic [8:0] scan_in = '0;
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

  initial begin
    clk_period_ns = 8.2815;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
    end
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // APB clock starts 3 ns late so that its edges stay clear of clk's
  initial begin
    apb_period_ns = 20.0;
    apb_pclk = 1'b0;
    #3.0;
    forever begin
      #(apb_period_ns / 2.0);
      apb_pclk = ~apb_pclk;
    end
  end

  realtime clk_change_time = 0.0;
  realtime apb_change_time = 0.0;

  always @(posedge clk or negedge clk) clk_change_time = $realtime;
  always @(posedge apb_pclk or negedge apb_pclk) apb_change_time = $realtime;

  // apb_pclk falls at 23 ns + k * 20 ns
  function automatic bit at_apb_fall();
    longint ps;
    ps = longint'($realtime * 1000.0) - 3000;
    return ps > 0 && (ps % 20000) == 0;
  endfunction

  // Error reporting

  int errors = 0;
  bit finished = 0;
  int error_prints = 0;
  string test_name;
  int seed = 0;

  function automatic void fail(input string message);
    if (finished) begin
      return;
    end
    errors++;
    if (error_prints < 40) begin
      error_prints++;
      $display("ERROR %0t cycle %0d: %s", $time, cyc, message);
    end
  endfunction

  task automatic finish_bench();
    finished = 1'b1;
    $display("summary: test %s, %0d cycles, %0d errors, %0d pairs checked, %0d corrected, %0d left free, %0d knot words taken, %0d discarded, APB wait states %0d",
             test_name, cyc, errors, pairs_checked, pairs_corrected, pairs_free, words_accepted, words_discarded, apb_max_waits);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Random numbers from our own generator, so that a run repeats whatever $urandom does

  logic [31:0] rng_state = '0;

  function automatic int rand_int();
    logic [31:0] x;
    x = rng_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state = x;
    return int'(x & 32'h7fffffff);
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + (rand_int() % (high - low + 1));
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] a, input logic [31:0] b,
                                        input logic [31:0] c, input logic [31:0] d);
    logic [31:0] h;
    h = a * 32'h9e3779b1 + 32'h7f4a7c15;
    h = (h ^ (h >> 15)) * 32'h85ebca6b + b;
    h = (h ^ (h >> 13)) * 32'hc2b2ae35 + c;
    h = (h ^ (h >> 16)) * 32'h27d4eb2f + d;
    h = (h ^ (h >> 15)) * 32'h85ebca6b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Stimulus content

  // Pixels of version LEVEL_SWEEP lie within a few codes of the levels of sweep_config.
  localparam int LEVEL_SWEEP = -1;
  config_t sweep_config = RESET_CONFIG;

  // version 0 is the formula table of the model cross-check
  function automatic logic [47:0] knot_word(input int version, input int row, input int col);
    logic [47:0] word;
    logic [31:0] h;
    int value;
    for (int p = 0; p < 6; p++) begin
      if (version == 0) begin
        value = ((row * 37 + col * 11 + p * 59 + ((row ^ col) & 15) * 5) % 256) - 128;
      end else begin
        h = mix32(version, row, col, p);
        case (h[3:0])
          4'd0: value = -128;
          4'd1: value = 127;
          4'd2: value = -127;
          default: value = int'(h[15:8]) - 128;
        endcase
      end
      word[8*p +: 8] = value[7:0];
    end
    return word;
  endfunction

  function automatic logic [9:0] pixel_value(input int version, input int x, input int y, input int s);
    logic [31:0] h;
    int value;
    if (version == 0) begin
      return 10'((x * 5 + y * 3 + s * 341 + ((x * y) % 97)) % 1024);
    end
    if (version == LEVEL_SWEEP) begin
      value = int'(sweep_config.level[(x / 24 + y + s) % PLANES]) - 20 + (x + 7 * s + 3 * y) % 24;
      return 10'((value < 0) ? 0 : (value > 1023) ? 1023 : value);
    end
    h = mix32(version + 32'h1000, x, y, s);
    case (h[4:0])
      5'd0: return 10'd0;
      5'd1: return 10'd1023;
      5'd2: return 10'd1;
      5'd3: return 10'd1022;
      default: return h[19:10];
    endcase
  endfunction

  function automatic logic [29:0] pixel_word(input int version, input int x, input int y);
    return {pixel_value(version, x, y, 0), pixel_value(version, x, y, 1), pixel_value(version, x, y, 2)};
  endfunction

  function automatic int gap_for(input int low, input int high);
    int spacing;
    spacing = high - low;
    if (spacing <= 0) begin
      return 0;
    end
    return (32768 + spacing / 2) / spacing;
  endfunction

  function automatic config_t make_config(input logic enable, input logic bypass,
                                          input int l0, input int l1, input int l2, input int l3, input int l4);
    config_t cfg;
    int levels[PLANES];
    levels[0] = l0;
    levels[1] = l1;
    levels[2] = l2;
    levels[3] = l3;
    levels[4] = l4;
    cfg.enable = enable;
    cfg.bypass = bypass;
    for (int k = 0; k < PLANES; k++) begin
      cfg.level[k] = 10'(levels[k]);
    end
    for (int k = 0; k < PLANES - 1; k++) begin
      cfg.gap[k] = 16'(gap_for(levels[k], levels[k + 1]));
    end
    return cfg;
  endfunction

  // ascending levels with the matching gaps
  function automatic config_t random_config();
    config_t cfg;
    int levels[PLANES];
    int low;
    low = rand_range(0, 120);
    for (int k = 0; k < PLANES; k++) begin
      levels[k] = low;
      low = low + rand_range(40, 260);
      if (low > 1023 - (PLANES - 1 - k) * 10) begin
        low = 1023 - (PLANES - 1 - k) * 10;
      end
    end
    cfg.enable = 1'b1;
    cfg.bypass = 1'b0;
    for (int k = 0; k < PLANES; k++) begin
      cfg.level[k] = 10'(levels[k]);
    end
    for (int k = 0; k < PLANES - 1; k++) begin
      cfg.gap[k] = 16'(gap_for(levels[k], levels[k + 1]));
    end
    return cfg;
  endfunction

  // five distinct levels anywhere in the code range, ascending, with the matching gaps
  function automatic config_t spread_config();
    config_t cfg;
    int levels[PLANES];
    int swap;
    bit again;
    for (int k = 0; k < PLANES; k++) begin
      do begin
        levels[k] = rand_range(0, 1023);
        again = 1'b0;
        for (int q = 0; q < k; q++) begin
          if (levels[q] == levels[k]) begin
            again = 1'b1;
          end
        end
      end while (again);
    end
    for (int a = 0; a < PLANES; a++) begin
      for (int b = a + 1; b < PLANES; b++) begin
        if (levels[b] < levels[a]) begin
          swap = levels[a];
          levels[a] = levels[b];
          levels[b] = swap;
        end
      end
    end
    cfg.enable = 1'b1;
    cfg.bypass = 1'b0;
    for (int k = 0; k < PLANES; k++) begin
      cfg.level[k] = 10'(levels[k]);
    end
    for (int k = 0; k < PLANES - 1; k++) begin
      cfg.gap[k] = 16'(gap_for(levels[k], levels[k + 1]));
    end
    return cfg;
  endfunction

  // ascending levels 2 to 15 codes apart, so that a subpixel can lie above
  // one level and within 16 codes of the one after it
  function automatic config_t tight_config();
    int levels[PLANES];
    levels[0] = rand_range(0, 900);
    for (int k = 1; k < PLANES; k++) begin
      levels[k] = levels[k - 1] + rand_range(2, 15);
    end
    return make_config(1'b1, 1'b0, levels[0], levels[1], levels[2], levels[3], levels[4]);
  endfunction

  // The hardware does not check the order of the levels, so the bracket
  // rule also holds for levels and gaps in any order.
  function automatic config_t unordered_config();
    config_t cfg;
    int value;
    cfg.enable = 1'b1;
    cfg.bypass = 1'b0;
    for (int k = 0; k < PLANES; k++) begin
      value = rand_int();
      cfg.level[k] = value[9:0];
    end
    for (int k = 0; k < PLANES - 1; k++) begin
      value = rand_int();
      cfg.gap[k] = value[15:0];
    end
    return cfg;
  endfunction

  // Reference arithmetic

  function automatic int weight(input int phase, input int tap);
    int k;
    k = phase;
    case (tap)
      0: return -k * k * k + 16 * k * k - 64 * k;
      1: return 3 * k * k * k - 40 * k * k + 1024;
      2: return -3 * k * k * k + 32 * k * k + 64 * k;
      default: return k * k * k - 8 * k * k;
    endcase
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int knot_byte(input logic [47:0] word, input int plane);
    logic signed [7:0] b;
    b = word[8*plane +: 8];
    return int'(b);
  endfunction

  // vertical results of the line being decided, one per column and plane
  int vtab [KNOT_COLS][PLANES];
  int pix_off [2][PLANES];

  function automatic void build_vtab(input int y, input logic [47:0] rows [4][KNOT_COLS], input bit valid [4]);
    int ky;
    int sum;
    ky = y & 7;
    for (int c = 0; c < KNOT_COLS; c++) begin
      for (int p = 0; p < PLANES; p++) begin
        sum = 0;
        for (int t = 0; t < 4; t++) begin
          if (valid[t]) begin
            sum += weight(ky, t) * knot_byte(rows[t][c], p);
          end
        end
        vtab[c][p] = (sum + 32) >>> 6;
      end
    end
  endfunction

  function automatic void plane_offsets(input int x, input int px);
    int i;
    int kx;
    int sum;
    i = x >> 3;
    kx = x & 7;
    for (int p = 0; p < PLANES; p++) begin
      sum = 0;
      for (int t = 0; t < 4; t++) begin
        sum += weight(kx, t) * vtab[clamp(i - 1 + t, 0, KNOT_COLS - 1)][p];
      end
      pix_off[px][p] = (sum + 2048) >>> 12;
    end
  endfunction

  function automatic int correct_value(input int v, input config_t cfg, input int px);
    int n;
    int k;
    int d;
    int t;
    int off;
    int result;
    n = 0;
    for (int q = 0; q < PLANES; q++) begin
      if (v >= int'(cfg.level[q])) begin
        n++;
      end
    end
    k = clamp(n - 1, 0, PLANES - 2);
    d = v - int'(cfg.level[k]);
    if (d <= 0) begin
      t = 0;
    end else begin
      t = ((d & 1023) * int'(cfg.gap[k])) >> 5;
      if (t > 1024) begin
        t = 1024;
      end
    end
    off = (pix_off[px][k] * 1024 + (pix_off[px][k + 1] - pix_off[px][k]) * t + 512) >>> 10;
    result = v + ((off + 8) >>> 4);
    return clamp(result, 0, 1023);
  endfunction

  function automatic logic [29:0] correct_pixel(input logic [29:0] pixel, input config_t cfg, input int px);
    logic [29:0] result;
    for (int s = 0; s < 3; s++) begin
      result[10*s +: 10] = 10'(correct_value(int'(pixel[10*s +: 10]), cfg, px));
    end
    return result;
  endfunction

  // Video source

  line_t video_queue[$];
  line_t video_line;
  bit video_busy = 0;
  int video_pos = 0;
  int video_vs_left = 0;
  int video_y = 0;
  int video_pair = 0;
  int lines_queued = 0;
  int vs_queued = 0;
  int lines_started = 0;
  int vs_started = 0;
  int hs_edge [int];
  int vs_edge [int];
  bit blank_data_random = 0;

  function automatic void queue_line(input line_t line);
    video_queue.push_back(line);
    lines_queued++;
  endfunction

  function automatic frame_t frame_geometry(input int de_pairs, input int vblank, input int active, input int front);
    frame_t f;
    f.hs_len = 16;
    f.de_start = 56;
    f.de_pairs = de_pairs;
    f.len = 56 + de_pairs + 24;
    f.vblank = vblank;
    f.active = active;
    f.front = front;
    f.vs_off = 30;
    f.vs_len = 3;
    f.data_ver = 1;
    return f;
  endfunction

  // Queues one frame: the first line carries the VSYNC leading edge, then
  // vblank - 1 more lines without DE, the active lines and the front porch.
  function automatic void queue_frame(input frame_t f, output int vs_index, output int first_active);
    line_t line;
    vs_index = vs_queued;
    if (f.vs_off >= 0) begin
      vs_queued++;
    end
    first_active = lines_queued + f.vblank;
    for (int l = 0; l < f.vblank + f.active + f.front; l++) begin
      line.len = f.len;
      line.hs_len = f.hs_len;
      line.de_start = f.de_start;
      line.de_pairs = (l >= f.vblank && l < f.vblank + f.active) ? f.de_pairs : 0;
      line.vs_off = (l == 0) ? f.vs_off : -1;
      line.vs_len = f.vs_len;
      line.data_ver = f.data_ver;
      queue_line(line);
    end
  endfunction

  // video inputs for the coming edge
  function automatic void video_step(input int at_edge);
    logic [31:0] junk_high;
    logic [31:0] junk_low;
    logic hs;
    logic de;
    logic [59:0] data;
    hs = 1'b0;
    de = 1'b0;
    data = '0;
    if (!video_busy && video_queue.size() > 0) begin
      video_line = video_queue.pop_front();
      video_busy = 1'b1;
      video_pos = 0;
      video_pair = 0;
      hs_edge[lines_started] = at_edge;
      lines_started++;
    end
    if (video_busy) begin
      hs = (video_pos < video_line.hs_len);
      de = (video_line.de_pairs > 0 && video_pos >= video_line.de_start
            && video_pos < video_line.de_start + video_line.de_pairs);
      if (video_line.vs_off == video_pos) begin
        if (video_vs_left > 0) begin
          fail("bench: VSYNC leading edge requested while VSYNC is high");
        end
        video_vs_left = video_line.vs_len;
        vs_edge[vs_started] = at_edge;
        vs_started++;
        video_y = 0;
      end
      if (de) begin
        data = {pixel_word(video_line.data_ver, 2 * video_pair + 1, video_y),
                pixel_word(video_line.data_ver, 2 * video_pair, video_y)};
        video_pair++;
      end
      video_pos++;
      if (video_pos == video_line.len) begin
        video_busy = 1'b0;
        if (video_pair > 0) begin
          video_y++;
        end
      end
    end
    if (!de && blank_data_random) begin
      junk_high = rand_int();
      junk_low = rand_int();
      data = {junk_high[27:0], junk_low};
    end
    pix_in_hsync = hs;
    pix_in_de = de;
    pix_in_data = data;
    pix_in_vsync = (video_vs_left > 0);
    if (video_vs_left > 0) begin
      video_vs_left--;
    end
  endfunction

  // Knot-stream driver

  knot_item_t knot_queue[$];
  int knot_uid = 0;
  int knot_rate_num = 0;
  int knot_rate_den = 0;
  int knot_stall_pct = 0;
  int knot_credit = 0;
  bit knot_offer = 0;
  int knot_offer_uid = 0;
  bit knot_junk_idle = 0;

  function automatic void knot_rate(input int num, input int den, input int stall_pct);
    knot_item_t item;
    item = '{kind: K_RATE, data: '0, first: 1'b0, gate: G_NONE, gate_index: 0, gate_delay: 0,
             rate_num: num, rate_den: den, stall_pct: stall_pct, uid: 0};
    knot_queue.push_back(item);
  endfunction

  // drops every queued word and rate change, and the word on offer
  function automatic void knot_flush();
    knot_queue.delete();
    knot_offer = 1'b0;
  endfunction

  function automatic void knot_push(input logic [47:0] data, input logic first, input gate_kind_t gate,
                                    input int gate_index, input int gate_delay);
    knot_item_t item;
    knot_uid++;
    item = '{kind: K_WORD, data: data, first: first, gate: gate, gate_index: gate_index, gate_delay: gate_delay,
             rate_num: 0, rate_den: 0, stall_pct: 0, uid: knot_uid};
    knot_queue.push_back(item);
  endfunction

  // Words from (row_from, col_from) to (row_to, col_to) in table order. The
  // gate holds back the first of them.
  function automatic void knot_rows(input int version, input int row_from, input int col_from,
                                    input int row_to, input int col_to, input gate_kind_t gate,
                                    input int gate_index, input int gate_delay);
    int r;
    int c;
    bit first_item;
    r = row_from;
    c = col_from;
    first_item = 1'b1;
    while (r < row_to || (r == row_to && c <= col_to)) begin
      if (first_item) begin
        knot_push(knot_word(version, r, c), (r == 0 && c == 0), gate, gate_index, gate_delay);
      end else begin
        knot_push(knot_word(version, r, c), (r == 0 && c == 0), G_NONE, 0, 0);
      end
      first_item = 1'b0;
      c++;
      if (c == KNOT_COLS) begin
        c = 0;
        r++;
      end
    end
  endfunction

  function automatic bit knot_gate_open(input knot_item_t item, input int at_edge);
    case (item.gate)
      G_EDGE: return at_edge >= item.gate_index;
      G_VS: return vs_edge.exists(item.gate_index) && at_edge >= vs_edge[item.gate_index] + item.gate_delay;
      G_HS: return hs_edge.exists(item.gate_index) && at_edge >= hs_edge[item.gate_index] + item.gate_delay;
      default: return 1'b1;
    endcase
  endfunction

  // knot inputs for the coming edge
  function automatic void knot_step(input int at_edge);
    logic [31:0] junk_high;
    logic [31:0] junk_low;
    bit drive;
    while (knot_queue.size() > 0 && knot_queue[0].kind == K_RATE) begin
      knot_rate_num = knot_queue[0].rate_num;
      knot_rate_den = knot_queue[0].rate_den;
      knot_stall_pct = knot_queue[0].stall_pct;
      knot_credit = 0;
      void'(knot_queue.pop_front());
    end
    drive = 1'b0;
    if (knot_queue.size() > 0) begin
      if (knot_offer && knot_offer_uid != knot_queue[0].uid) begin
        knot_offer = 1'b0;
      end
      if (knot_gate_open(knot_queue[0], at_edge)) begin
        if (!knot_offer) begin
          knot_credit += knot_rate_num;
          if (knot_credit >= knot_rate_den) begin
            knot_credit -= knot_rate_den;
            knot_offer = 1'b1;
            knot_offer_uid = knot_queue[0].uid;
          end
        end
        drive = knot_offer;
        if (drive && knot_stall_pct > 0 && rand_range(0, 99) < knot_stall_pct) begin
          drive = 1'b0;
        end
      end
    end else begin
      knot_offer = 1'b0;
    end
    knot_valid = drive;
    if (drive) begin
      knot_first = knot_queue[0].first;
      knot_data = knot_queue[0].data;
    end else if (knot_junk_idle) begin
      junk_high = rand_int();
      junk_low = rand_int();
      knot_first = junk_high[31:28] == 4'd0;
      knot_data = {junk_high[15:0], junk_low};
    end else begin
      knot_first = 1'b0;
      knot_data = '0;
    end
  endfunction

  // Reference model state

  int cyc = 0;
  int watchdog_cycles = 0;

  // stimulus as driven for the next edge, and knot_ready as seen then
  logic [59:0] next_data = '0;
  logic next_de = '0;
  logic next_hs = '0;
  logic next_vs = '0;
  logic next_kvalid = '0;
  logic next_kfirst = '0;
  logic [47:0] next_kdata = '0;
  int next_kuid = 0;
  logic next_ready = '0;

  // two-flop reset synchronizer of the clk domain
  logic rst_sync1;
  logic rst_sync2;
  logic rst_n_at_edge;
  logic rst_sync_before = '0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_sync1 <= 1'b0;
      rst_sync2 <= 1'b0;
    end else begin
      rst_sync1 <= 1'b1;
      rst_sync2 <= rst_sync1;
    end
  end

  always @(posedge clk) begin
    rst_n_at_edge <= rst_n;
  end

  bit rst_fell = 0;
  always @(negedge rst_n) rst_fell = 1'b1;

  // bank tags and contents
  logic [47:0] bank_word [5][KNOT_COLS];
  int bank_row [5];
  bit bank_has [5];
  bit bank_full [5];

  loader_state_t loader_state = L_IDLE;
  int loader_row = 0;
  int loader_col = 0;
  int loader_wait_since = 0;
  int loader_done_edge = 0;
  int interval = 0;
  int restart_edge = 0;
  int last_restart_edge = 0;
  int restart_slot [int];
  int row_done_edge [int];
  int first_accept_edge = 0;

  // line state
  bit prev_vs = 0;
  bit prev_hs = 0;
  int de_lines = 0;
  int line_y = 0;
  int line_pairs = 0;
  bit line_seen_de = 0;
  bit line_valid [4];
  int line_rows [4];
  bit line_decided = 0;
  int line_missing = 0;

  // configuration model
  config_t shadow_cand [$];
  config_t hold_alt [$];
  bit hold_maybe_none = 0;
  config_t committed_alt [$];
  bit primed = 0;
  int reload_deadline = 0;
  bit reload_open = 0;
  bit commit_open = 0;
  bit allow_commit_race = 0;

  // frame slots hold the candidate configurations of each frame
  config_t slot_cand [4][MAX_CAND];
  int slot_ncand [4];
  bit [MAX_CAND-1:0] slot_mask [4];
  bit slot_primed [4];
  int slot = 0;

  // pipeline history
  bit hist_bubble [HIST];
  logic [59:0] hist_din [HIST];
  logic hist_de [HIST];
  logic hist_hs [HIST];
  logic hist_vs [HIST];
  int hist_slot [HIST];
  logic [59:0] hist_exp [HIST][MAX_CAND];
  int hist_x [HIST];
  int hist_y [HIST];
  int hist_edge [HIST];
  bit hist_free [HIST];
  int hist_line [HIST];
  int hist_missing [HIST];

  // pairs after a mark inside a table, up to the next HSYNC, may take either table's knots
  bit line_free = 0;

  // status model
  int mark_late = 0;
  int mark_late_maybe = 0;
  int mark_misaligned = 0;
  int late_events = 0;
  int late_maybe_events = 0;
  int misaligned_events = 0;
  int late_lines_expected = 0;

  // checks and figures
  bit expect_rows_valid = 0;
  int pairs_checked = 0;
  int pairs_free = 0;
  int pairs_corrected = 0;
  int out_de_pairs = 0;
  int out_de_first = 0;
  int out_de_last = 0;
  int out_de_span = 0;
  bit out_prev_de = 0;
  bit figure_window = 0;
  int words_accepted = 0;
  int words_discarded = 0;

  // each line at the output, by the source's line index
  int missing_by_line [int];
  int pairs_by_line [int];
  int changed_by_line [int];

  // model cross-check frame
  int sample_r [int];
  int sample_g [int];
  int sample_b [int];
  bit sample_seen [int];
  bit model_frame_on = 0;
  logic [31:0] model_checksum = '0;
  int model_checksum_pixels = 0;
  int model_sample_hits = 0;

  // Power window of whole lines, from the prefetch of one line to the prefetch of a later one.
  // Each valid row's bank is read 325 times in a line of 1280 pairs: columns 0, 0 and 1 to 320,
  // and three more of column 320 that fill the window's run-ahead. These counts feed the power
  // figures only, and the macro power check compares them with the netlist's activity.
  localparam int LINE_READS = 325;
  int window_from_line = -1;
  int window_to_line = -1;
  bit window_open = 0;
  int window_first_edge = 0;
  int window_end_edge = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;
  int window_words = 0;
  int window_reads [5];
  int window_writes [5];
  int refill_start [int];
  int prefetch_edge [int];

  function automatic bit config_in(input config_t cfg, input config_t list [$]);
    foreach (list[i]) begin
      if (list[i] == cfg) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void add_config(ref config_t list [$], input config_t cfg);
    if (!config_in(cfg, list)) begin
      list.push_back(cfg);
    end
  endfunction

  function automatic void open_slot(input config_t list [$]);
    slot = (slot + 1) % 4;
    slot_ncand[slot] = list.size();
    if (list.size() == 0) begin
      fail("bench: no candidate configuration");
    end
    if (list.size() > MAX_CAND) begin
      fail("bench: too many candidate configurations");
      slot_ncand[slot] = MAX_CAND;
    end
    for (int i = 0; i < slot_ncand[slot]; i++) begin
      slot_cand[slot][i] = list[i];
    end
    slot_mask[slot] = '0;
    for (int i = 0; i < slot_ncand[slot]; i++) begin
      slot_mask[slot][i] = 1'b1;
    end
    slot_primed[slot] = primed;
  endfunction

  // candidates of the current frame that still match the output
  function automatic void surviving_shadow(ref config_t list [$]);
    list.delete();
    for (int i = 0; i < slot_ncand[slot]; i++) begin
      if (slot_mask[slot][i]) begin
        list.push_back(slot_cand[slot][i]);
      end
    end
    if (list.size() == 0) begin
      for (int i = 0; i < slot_ncand[slot]; i++) begin
        list.push_back(slot_cand[slot][i]);
      end
    end
  endfunction

  function automatic bit all_enabled();
    for (int i = 0; i < slot_ncand[slot]; i++) begin
      if (slot_mask[slot][i] && !slot_cand[slot][i].enable) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit none_enabled();
    for (int i = 0; i < slot_ncand[slot]; i++) begin
      if (slot_mask[slot][i] && slot_cand[slot][i].enable) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void model_reset();
    config_t list [$];
    for (int b = 0; b < 5; b++) begin
      bank_has[b] = 1'b0;
      bank_full[b] = 1'b0;
      bank_row[b] = -1;
    end
    loader_state = L_IDLE;
    loader_row = 0;
    loader_col = 0;
    ready_low_run = 0;
    interval = 0;
    restart_edge = -1;
    prev_vs = 1'b0;
    prev_hs = 1'b0;
    de_lines = 0;
    line_seen_de = 1'b0;
    line_decided = 1'b0;
    for (int t = 0; t < 4; t++) begin
      line_valid[t] = 1'b0;
    end
    primed = 1'b0;
    hold_alt.delete();
    hold_maybe_none = 1'b1;
    reload_open = 1'b0;
    late_events = 0;
    late_maybe_events = 0;
    misaligned_events = 0;
    mark_late = 0;
    mark_late_maybe = 0;
    mark_misaligned = 0;
    list.push_back(RESET_CONFIG);
    if (slot_ncand[slot] != 1 || slot_cand[slot][0] != RESET_CONFIG || slot_primed[slot]) begin
      open_slot(list);
    end
    line_free = 1'b0;
    for (int h = 0; h < HIST; h++) begin
      hist_bubble[h] = 1'b1;
    end
  endfunction

  function automatic void model_restart(input int at_edge);
    config_t list [$];
    config_t old [$];
    surviving_shadow(old);
    if (hold_maybe_none) begin
      foreach (old[i]) begin
        add_config(list, old[i]);
      end
    end
    foreach (hold_alt[i]) begin
      add_config(list, hold_alt[i]);
    end
    if (commit_open && !allow_commit_race) begin
      fail("bench: VSYNC while a commit was in flight");
    end
    if (reload_open) begin
      // the reload may land before or after this frame start
      foreach (old[i]) begin
        add_config(list, old[i]);
      end
    end else begin
      hold_alt.delete();
      hold_maybe_none = 1'b1;
    end
    primed = 1'b1;
    open_slot(list);
    for (int b = 0; b < 5; b++) begin
      bank_has[b] = 1'b0;
      bank_full[b] = 1'b0;
    end
    loader_state = L_SEEK;
    row_done_edge.delete();
    interval = 0;
    de_lines = 0;
    last_restart_edge = at_edge;
    restart_slot[vs_started - 1] = slot;
    prefetch_edge.delete();
  endfunction

  function automatic bit bank_free(input int row);
    int b;
    b = row % 5;
    return !bank_has[b] || bank_row[b] < interval - 1;
  endfunction

  function automatic bit row_valid(input int row);
    int b;
    b = row % 5;
    return bank_has[b] && bank_full[b] && bank_row[b] == row;
  endfunction

  function automatic void write_word(input int row, input int col, input logic [47:0] word, input int at_edge);
    int b;
    b = row % 5;
    if (window_open) begin
      window_writes[b]++;
      if (col == 0) begin
        refill_start[row] = at_edge;
      end
    end
    if (col == 0) begin
      bank_row[b] = row;
      bank_has[b] = 1'b1;
      bank_full[b] = 1'b0;
    end
    bank_word[b][col] = word;
    if (col == KNOT_COLS - 1 && bank_row[b] == row) begin
      bank_full[b] = 1'b1;
      row_done_edge[row] = at_edge;
    end
    loader_col = col + 1;
    loader_row = row;
    if (loader_col == KNOT_COLS) begin
      loader_col = 0;
      loader_row = row + 1;
      loader_wait_since = at_edge;
      if (row == KNOT_ROWS - 1) begin
        loader_state = L_DONE;
        loader_done_edge = at_edge;
      end
    end
  endfunction

  function automatic void accept_word(input logic [47:0] word, input logic first, input int at_edge);
    words_accepted++;
    if (window_open) begin
      window_words++;
    end
    case (loader_state)
      L_IDLE: begin
        fail("knot word accepted before the first VSYNC after reset");
      end
      L_SEEK: begin
        if (first) begin
          loader_state = L_LOAD;
          first_accept_edge = at_edge;
          write_word(0, 0, word, at_edge);
        end else begin
          words_discarded++;
        end
      end
      L_LOAD: begin
        if (first) begin
          misaligned_events++;
          for (int b = 0; b < 5; b++) begin
            bank_has[b] = 1'b0;
            bank_full[b] = 1'b0;
          end
          row_done_edge.delete();
          line_free = 1'b1;
          // pairs still in the pipeline may also have read a new word
          for (int i = 0; i < 4; i++) begin
            hist_free[(at_edge - i + HIST) % HIST] = 1'b1;
          end
          write_word(0, 0, word, at_edge);
        end else begin
          write_word(loader_row, loader_col, word, at_edge);
        end
      end
      default: begin
        words_discarded++;
        if (at_edge > loader_done_edge + 1) begin
          fail("knot word accepted after row 180 was complete");
        end
      end
    endcase
  endfunction

  // Reads hold a write back by a few cycles at most, so a loader that can
  // take a word must raise knot_ready within this many cycles.
  localparam int READY_LOW_LIMIT = 24;
  int ready_low_run = 0;

  function automatic void check_ready(input logic ready, input int at_edge);
    if (!ready) begin
      if ((loader_state == L_SEEK || (loader_state == L_LOAD && (loader_col != 0 || bank_free(loader_row))))
          && all_enabled() && at_edge > last_restart_edge + 2) begin
        ready_low_run++;
        if (ready_low_run == READY_LOW_LIMIT) begin
          fail($sformatf("knot_ready low for %0d cycles while the loader can take row %0d column %0d (interval %0d)",
                         READY_LOW_LIMIT, loader_row, loader_col, interval));
        end
      end else begin
        ready_low_run = 0;
      end
      return;
    end
    ready_low_run = 0;

    // After a misplaced mark a bank can hold the very row that is loaded
    // again. Whether it is free then is left open, so that case is not judged.
    if (loader_state == L_IDLE) begin
      fail("knot_ready high before the first VSYNC after reset");
    end else if (none_enabled() && at_edge > last_restart_edge + 1) begin
      fail("knot_ready high while the shadow enable is 0");
    end else if (loader_state == L_DONE && at_edge > loader_done_edge + 1) begin
      fail("knot_ready high after row 180 was complete");
    end else if (loader_state == L_LOAD && loader_col == 0 && loader_row > 0
                 && at_edge > loader_wait_since + 1 && !bank_free(loader_row)
                 && bank_row[loader_row % 5] != loader_row) begin
      fail($sformatf("knot_ready high while the bank of row %0d holds row %0d (interval %0d)",
                     loader_row, bank_row[loader_row % 5], interval));
    end
  endfunction

  // decides the four rows of the line whose prefetch starts at this HSYNC
  function automatic void decide_line(input bit vs_same, input int at_edge);
    logic [47:0] rows [4][KNOT_COLS];
    int y;
    y = vs_same ? 0 : de_lines;
    interval = y >> 3;
    line_missing = 0;
    for (int t = 0; t < 4; t++) begin
      line_rows[t] = clamp((y >> 3) - 1 + t, 0, KNOT_ROWS - 1);
      line_valid[t] = !vs_same && row_valid(line_rows[t]);
      if (!line_valid[t]) begin
        line_missing++;
      end
      for (int c = 0; c < KNOT_COLS; c++) begin
        rows[t][c] = bank_word[line_rows[t] % 5][c];
      end
    end
    build_vtab(y, rows, line_valid);
    line_decided = 1'b1;
    missing_by_line[lines_started - 1] = line_missing;
  endfunction

  function automatic void first_de_of_line(input int at_edge);
    bit any_invalid;
    any_invalid = 1'b0;
    for (int t = 0; t < 4; t++) begin
      if (!line_valid[t]) begin
        any_invalid = 1'b1;
      end
    end
    if (any_invalid && primed) begin
      if (all_enabled()) begin
        late_events++;
      end else if (!none_enabled()) begin
        late_maybe_events++;
      end
    end
    if (any_invalid && expect_rows_valid && primed && !none_enabled()) begin
      fail($sformatf("line %0d: rows %0d..%0d not all complete at its HSYNC (valid %0d%0d%0d%0d) in a run with a legal knot rate",
                     de_lines, line_rows[0], line_rows[3], line_valid[0], line_valid[1], line_valid[2], line_valid[3]));
    end
  endfunction

  // The window opens and closes half a clock before the edge that samples the HSYNC leading edge,
  // so that it spans whole clock periods.
  function automatic void window_edge(input int at_edge, input int line);
    prefetch_edge[line] = at_edge;
    if (window_open && line == window_to_line) begin
      window_open = 1'b0;
      figure_window = 1'b0;
      window_end_edge = at_edge;
      window_end_ns = $realtime - clk_period_ns;
    end else if (!window_open && window_first_edge == 0 && line == window_from_line) begin
      window_open = 1'b1;
      figure_window = 1'b1;
      window_first_edge = at_edge;
      window_start_ns = $realtime - clk_period_ns;
    end
  endfunction

  function automatic void count_line_reads();
    bit used [5];
    for (int b = 0; b < 5; b++) begin
      used[b] = 1'b0;
    end
    for (int t = 0; t < 4; t++) begin
      if (line_valid[t]) begin
        used[line_rows[t] % 5] = 1'b1;
      end
    end
    for (int b = 0; b < 5; b++) begin
      if (used[b]) begin
        window_reads[b] += LINE_READS;
      end
    end
  endfunction

  // one clk edge of the model, with the stimulus that the DUT sampled there
  function automatic void model_edge(input int at_edge, input bit active);
    int h;
    bit vs_rise;
    bit hs_rise;
    logic [29:0] p0;
    logic [29:0] p1;
    config_t cfg;
    h = at_edge % HIST;
    hist_edge[h] = at_edge;
    if (!active) begin
      hist_bubble[h] = 1'b1;
      return;
    end
    if (restart_edge == at_edge) begin
      model_restart(at_edge);
    end
    if (next_hs && !prev_hs) begin
      window_edge(at_edge, (next_vs && !prev_vs) ? 0 : de_lines);
    end
    check_ready(next_ready, at_edge);
    if (next_kvalid && next_ready) begin
      accept_word(next_kdata, next_kfirst, at_edge);
    end
    vs_rise = next_vs && !prev_vs;
    hs_rise = next_hs && !prev_hs;
    if (hs_rise) begin
      line_free = 1'b0;
      decide_line(vs_rise, at_edge);
      line_pairs = 0;
      line_seen_de = 1'b0;
    end
    if (vs_rise) begin
      restart_edge = at_edge + 1;
    end
    hist_bubble[h] = 1'b0;
    hist_din[h] = next_data;
    hist_de[h] = next_de;
    hist_hs[h] = next_hs;
    hist_vs[h] = next_vs;
    hist_slot[h] = slot;
    hist_free[h] = line_free;
    hist_x[h] = -1;
    hist_y[h] = -1;
    hist_line[h] = lines_started - 1;
    hist_missing[h] = line_decided ? line_missing : 0;
    for (int i = 0; i < MAX_CAND; i++) begin
      hist_exp[h][i] = next_data;
    end
    if (next_de) begin
      if (!line_seen_de) begin
        line_seen_de = 1'b1;
        line_y = de_lines;
        de_lines++;
        first_de_of_line(at_edge);
        if (window_open) begin
          count_line_reads();
        end
      end
      hist_x[h] = 2 * line_pairs;
      hist_y[h] = line_y;
      if (primed && line_decided) begin
        plane_offsets(2 * line_pairs, 0);
        plane_offsets(2 * line_pairs + 1, 1);
        for (int i = 0; i < slot_ncand[slot]; i++) begin
          cfg = slot_cand[slot][i];
          if (cfg.enable && !cfg.bypass && line_missing == 0) begin
            p0 = correct_pixel(next_data[29:0], cfg, 0);
            p1 = correct_pixel(next_data[59:30], cfg, 1);
            hist_exp[h][i] = {p1, p0};
          end
        end
      end
      line_pairs++;
    end
    prev_vs = next_vs;
    prev_hs = next_hs;
  endfunction

  function automatic void check_model_sample(input int x, input int y, input logic [29:0] pixel);
    int key;
    key = y * 4096 + x;
    if (sample_r.exists(key)) begin
      sample_seen[key] = 1'b1;
      if (int'(pixel[29:20]) != sample_r[key] || int'(pixel[19:10]) != sample_g[key]
          || int'(pixel[9:0]) != sample_b[key]) begin
        fail($sformatf("model frame pixel y %0d x %0d: out %0d %0d %0d, file %0d %0d %0d", y, x,
                       pixel[29:20], pixel[19:10], pixel[9:0], sample_r[key], sample_g[key], sample_b[key]));
      end else begin
        model_sample_hits++;
      end
    end
  endfunction

  // outputs after this edge against the pair sampled LATENCY - 1 edges before
  function automatic void check_outputs(input int at_edge);
    int h;
    int s;
    bit [MAX_CAND-1:0] match;
    bit corrected;
    logic [59:0] exp_data;
    if (!rst_sync2) begin
      if (pix_out_data !== '0 || pix_out_de !== 1'b0 || pix_out_hsync !== 1'b0 || pix_out_vsync !== 1'b0) begin
        fail("pixel outputs not 0 in reset");
      end
      if (knot_ready !== 1'b0) begin
        fail("knot_ready high in reset");
      end
      out_prev_de = 1'b0;
      return;
    end
    h = (at_edge - (LATENCY - 1)) % HIST;
    if (at_edge < LATENCY - 1 || hist_edge[h] != at_edge - (LATENCY - 1) || hist_bubble[h]) begin
      // a stage left by the reset holds no pair; its data is free but the syncs must be low
      if (pix_out_de !== 1'b0 || pix_out_hsync !== 1'b0 || pix_out_vsync !== 1'b0) begin
        fail("DE or sync high at the output for a cycle that entered in reset");
      end
      out_prev_de = 1'b0;
      return;
    end
    if (pix_out_de !== hist_de[h] || pix_out_hsync !== hist_hs[h] || pix_out_vsync !== hist_vs[h]) begin
      fail($sformatf("syncs out de %b hs %b vs %b, expected %b %b %b (10 clocks after input)",
                     pix_out_de, pix_out_hsync, pix_out_vsync, hist_de[h], hist_hs[h], hist_vs[h]));
    end
    if (hist_free[h] && hist_de[h]) begin
      pairs_free++;
      out_prev_de = pix_out_de;
      return;
    end
    if (hist_de[h]) begin
      pairs_by_line[hist_line[h]]++;
      if (pix_out_data !== hist_din[h]) begin
        changed_by_line[hist_line[h]]++;
        if (hist_missing[h] > 0) begin
          fail($sformatf("pair x %0d y %0d: out %h_%h, input %h_%h, on a line with %0d rows not valid",
                         hist_x[h], hist_y[h], pix_out_data[59:30], pix_out_data[29:0],
                         hist_din[h][59:30], hist_din[h][29:0], hist_missing[h]));
        end
      end
    end
    s = hist_slot[h];
    match = '0;
    corrected = 1'b0;
    for (int i = 0; i < slot_ncand[s]; i++) begin
      if (slot_mask[s][i] && pix_out_data === hist_exp[h][i]) begin
        match[i] = 1'b1;
      end
      if (hist_exp[h][i] !== hist_din[h]) begin
        corrected = 1'b1;
      end
    end
    if (match == '0) begin
      exp_data = hist_exp[h][0];
      for (int i = 0; i < slot_ncand[s]; i++) begin
        if (slot_mask[s][i]) begin
          exp_data = hist_exp[h][i];
          break;
        end
      end
      fail($sformatf("pair x %0d y %0d de %b: out %h_%h, expected %h_%h, input %h_%h (%0d candidate configs)",
                     hist_x[h], hist_y[h], hist_de[h], pix_out_data[59:30], pix_out_data[29:0],
                     exp_data[59:30], exp_data[29:0], hist_din[h][59:30], hist_din[h][29:0], slot_ncand[s]));
    end else begin
      slot_mask[s] = slot_mask[s] & match;
    end
    pairs_checked++;
    if (corrected) begin
      pairs_corrected++;
    end
    if (model_frame_on && hist_de[h] && slot_primed[s] && hist_y[h] >= 0 && hist_y[h] < 24) begin
      check_model_sample(hist_x[h], hist_y[h], pix_out_data[29:0]);
      check_model_sample(hist_x[h] + 1, hist_y[h], pix_out_data[59:30]);
      for (int p = 0; p < 2; p++) begin
        model_checksum = model_checksum * 31 + {2'b00, pix_out_data[30*p +: 30]};
        model_checksum_pixels++;
      end
    end
    if (figure_window) begin
      if (pix_out_de) begin
        out_de_pairs++;
        if (!out_prev_de) begin
          out_de_first = at_edge;
        end
        out_de_last = at_edge;
      end else if (out_prev_de) begin
        out_de_span += out_de_last - out_de_first + 1;
      end
    end
    out_prev_de = pix_out_de;
  endfunction

  // clk-domain loop: every falling edge checks the outputs of the rising edge
  // just passed, runs the model for it and drives the next stimulus

  bit loop_started = 0;
  bit count_stalls = 0;
  int mark_stalls = 0;
  bit edge_active = 0;
  bit was_active = 0;
  int release_edge = 0;
  bit release_de = 0;

  initial begin
    errors = 0;
    error_prints = 0;
    cyc = 0;
    slot = 0;
    slot_ncand[0] = 1;
    slot_cand[0][0] = RESET_CONFIG;
    slot_mask[0] = 1;
    slot_primed[0] = 1'b0;
    hold_maybe_none = 1'b1;
    committed_alt.push_back(RESET_CONFIG);
    for (int h = 0; h < HIST; h++) begin
      hist_bubble[h] = 1'b1;
      hist_free[h] = 1'b0;
      hist_edge[h] = -100;
    end
    for (int b = 0; b < 5; b++) begin
      for (int c = 0; c < KNOT_COLS; c++) begin
        bank_word[b][c] = '0;
      end
    end
    model_reset();
    next_kvalid = 1'b0;
    next_ready = 1'b0;
    next_de = 1'b0;
    next_hs = 1'b0;
    next_vs = 1'b0;
    next_data = '0;
    rst_sync_before = 1'b0;
    rst_fell = 1'b0;
    @(negedge clk);
    loop_started = 1'b1;
    forever begin
      @(negedge clk);
      cyc++;
      check_outputs(cyc);
      edge_active = rst_sync_before && rst_n_at_edge;
      if (edge_active && !was_active) begin
        release_edge = cyc;
        release_de = next_de;
      end
      was_active = edge_active;
      model_edge(cyc, edge_active);
      if (count_stalls && next_kvalid && !next_ready && line_seen_de) begin
        mark_stalls++;
      end
      if (rst_fell || !rst_n) begin
        model_reset();
        rst_fell = 1'b0;
      end
      if (rst_sync2 && !rst_sync_before) begin
        // the clk side asks for a reload of the committed set
        hold_alt.delete();
        foreach (committed_alt[i]) begin
          add_config(hold_alt, committed_alt[i]);
        end
        hold_maybe_none = 1'b1;
        reload_open = 1'b1;
        reload_deadline = cyc + RELOAD_BOUND;
      end
      if (reload_open && cyc >= reload_deadline) begin
        reload_open = 1'b0;
        if (last_restart_edge < reload_deadline - RELOAD_BOUND) begin
          hold_maybe_none = 1'b0;
        end
      end
      rst_sync_before = rst_sync2;
      video_step(cyc + 1);
      knot_step(cyc + 1);
      next_data = pix_in_data;
      next_de = pix_in_de;
      next_hs = pix_in_hsync;
      next_vs = pix_in_vsync;
      next_kvalid = knot_valid;
      next_kfirst = knot_first;
      next_kdata = knot_data;
      next_ready = knot_ready;
      if (knot_valid && knot_ready && rst_n && knot_queue.size() > 0 && knot_queue[0].uid == knot_offer_uid) begin
        // accepted at the coming edge unless a reset falls before it
        void'(knot_queue.pop_front());
        knot_offer = 1'b0;
      end
      if (cyc > watchdog_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d clk cycles", watchdog_cycles));
        finish_bench();
      end
    end
  end

  // APB master

  config_t working;
  realtime apb_write_end = 0.0;
  bit apb_reset_seen = 1'b0;
  int apb_max_waits = 0;
  int apb_transfers = 0;

  logic apb_sync1;
  logic apb_sync2;

  always @(posedge apb_pclk or negedge apb_presetn) begin
    if (!apb_presetn) begin
      apb_sync1 <= 1'b0;
      apb_sync2 <= 1'b0;
    end else begin
      apb_sync1 <= 1'b1;
      apb_sync2 <= apb_sync1;
    end
  end

  always @(negedge apb_pclk) begin
    if (loop_started && !apb_sync2 && apb_pready !== 1'b0) begin
      fail("apb_pready high in reset");
    end
  end

  // every APB output is 0 from an APB reset until the first setup phase after it
  bit apb_quiet = 1'b1;

  always @(negedge apb_presetn) begin
    apb_quiet = 1'b1;
    #0.5;
    if (loop_started && apb_presetn === 1'b0
        && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)) begin
      fail($sformatf("APB outputs not 0 at once in reset: pready %b pslverr %b prdata %h",
                     apb_pready, apb_pslverr, apb_prdata));
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_presetn && apb_sync2 && apb_psel) begin
      apb_quiet = 1'b0;
    end
  end

  always @(negedge apb_pclk) begin
    if (loop_started && apb_quiet && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)) begin
      fail($sformatf("APB outputs not 0 between a reset and the first transfer: pready %b pslverr %b prdata %h",
                     apb_pready, apb_pslverr, apb_prdata));
    end
  end

  // apb_pready only in the cycle after a sampled setup phase
  bit apb_setup_sampled = 1'b0;

  always @(posedge apb_pclk) begin
    apb_setup_sampled = apb_psel && !apb_penable;
    #1.0;
    if (loop_started && apb_pready === 1'b1 && !apb_setup_sampled) begin
      fail("apb_pready high outside an access phase");
    end
  end

  // APB reset: registers and committed set clear, the shadows stay
  always @(negedge apb_presetn) begin
    apb_reset_seen = 1'b1;
    working = RESET_CONFIG;
    committed_alt.delete();
    committed_alt.push_back(RESET_CONFIG);
    if (reload_open) begin
      add_config(hold_alt, RESET_CONFIG);
    end
  end

  task automatic apb_bus_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'h0;
  endtask

  // One transfer from a falling edge of apb_pclk; returns at the falling edge
  // after the transfer ended, with the bus idle.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, output logic [31:0] rdata, output bit err,
                              output bit done);
    int waits;
    logic [31:0] prot;
    done = 1'b0;
    err = 1'b0;
    rdata = '0;
    if (!at_apb_fall()) begin
      @(negedge apb_pclk);
    end
    if (!apb_presetn) begin
      return;
    end
    prot = rand_int();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? strb : 4'h0;
    apb_pprot = prot[2:0];
    @(negedge apb_pclk);
    if (!apb_presetn) begin
      apb_bus_idle();
      return;
    end
    apb_penable = 1'b1;
    #0.01;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge apb_pclk);
      if (!apb_presetn) begin
        apb_bus_idle();
        return;
      end
      waits++;
      if (waits > 8) begin
        fail($sformatf("apb_pready stays low in the access phase (address %h)", addr));
        apb_bus_idle();
        return;
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    apb_max_waits = (waits > apb_max_waits) ? waits : apb_max_waits;
    apb_reset_seen = 1'b0;
    @(posedge apb_pclk);
    if (apb_reset_seen || !apb_presetn) begin
      @(negedge apb_pclk);
      apb_bus_idle();
      return;
    end
    apb_write_end = $realtime;
    apb_transfers++;
    @(negedge apb_pclk);
    apb_bus_idle();
    done = 1'b1;
  endtask

  task automatic apb_wait(input int cycles);
    repeat (cycles) @(negedge apb_pclk);
  endtask

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strb[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return result;
  endfunction

  function automatic logic [31:0] expected_read(input logic [11:0] addr);
    if (addr == ADDR_CTRL) begin
      return {30'd0, working.bypass, working.enable};
    end
    for (int k = 0; k < PLANES; k++) begin
      if (addr == ADDR_LEVEL + 12'(4 * k)) begin
        return {22'd0, working.level[k]};
      end
    end
    for (int k = 0; k < PLANES - 1; k++) begin
      if (addr == ADDR_GAP + 12'(4 * k)) begin
        return {16'd0, working.gap[k]};
      end
    end
    return 32'd0;
  endfunction

  // A write as software does it, with exp_err 0, 1 or -1 (either). The
  // working-register model follows the write when no error comes back.
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int exp_err, output bit err);
    logic [31:0] rdata;
    logic [31:0] merged;
    bit done;
    apb_transfer(1'b1, addr, data, strb, rdata, err, done);
    if (!done) begin
      return;
    end
    if (exp_err >= 0 && err != exp_err[0]) begin
      fail($sformatf("write %h to %h (strobes %b): PSLVERR %b, expected %0d", data, addr, strb, err, exp_err));
    end
    if (err) begin
      return;
    end
    if (apb_reset_seen) begin
      // an APB reset right after the write has cleared what it wrote
      return;
    end
    if (addr == ADDR_CTRL) begin
      if (strb[0]) begin
        working.enable = data[0];
        working.bypass = data[1];
        if (data[2]) begin
          committed_alt.delete();
          committed_alt.push_back(working);
          commit_open = 1'b1;
        end
      end
    end
    for (int k = 0; k < PLANES; k++) begin
      if (addr == ADDR_LEVEL + 12'(4 * k)) begin
        merged = merge_bytes({22'd0, working.level[k]}, data, strb);
        working.level[k] = merged[9:0];
      end
    end
    for (int k = 0; k < PLANES - 1; k++) begin
      if (addr == ADDR_GAP + 12'(4 * k)) begin
        merged = merge_bytes({16'd0, working.gap[k]}, data, strb);
        working.gap[k] = merged[15:0];
      end
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    bit done;
    apb_transfer(1'b0, addr, 32'd0, 4'h0, data, err, done);
    if (done && err) begin
      fail($sformatf("read of %h: PSLVERR high", addr));
    end
  endtask

  task automatic apb_check(input logic [11:0] addr);
    logic [31:0] data;
    logic [31:0] expected;
    apb_read(addr, data);
    expected = expected_read(addr);
    if (data !== expected) begin
      fail($sformatf("read of %h: %h, expected %h", addr, data, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  // polls STATUS until commit_pending is low
  task automatic wait_commit_idle(input string what);
    logic [31:0] status;
    for (int i = 0; i < COMMIT_POLL_LIMIT; i++) begin
      read_status(status);
      if (!status[2]) begin
        return;
      end
    end
    fail($sformatf("commit_pending still high after %0d polls (%s)", COMMIT_POLL_LIMIT, what));
  endtask

  task automatic write_config_registers(input config_t cfg);
    bit err;
    for (int k = 0; k < PLANES; k++) begin
      apb_write(ADDR_LEVEL + 12'(4 * k), {22'd0, cfg.level[k]}, 4'hf, 0, err);
    end
    for (int k = 0; k < PLANES - 1; k++) begin
      apb_write(ADDR_GAP + 12'(4 * k), {16'd0, cfg.gap[k]}, 4'hf, 0, err);
    end
  endtask

  // writes and commits a whole configuration, then waits for the handshake
  task automatic commit_config(input config_t cfg);
    bit err;
    wait_commit_idle("before a commit");
    write_config_registers(cfg);
    apb_write(ADDR_CTRL, {29'd0, 1'b1, cfg.bypass, cfg.enable}, 4'hf, 0, err);
    wait_commit_idle("after a commit");
    commit_open = 1'b0;
    hold_alt.delete();
    hold_alt.push_back(working);
    hold_maybe_none = 1'b0;
  endtask

  // STATUS bits against the model's events since the last clear or reset

  task automatic status_mark();
    mark_late = late_events;
    mark_late_maybe = late_maybe_events;
    mark_misaligned = misaligned_events;
  endtask

  task automatic check_status(input int exp_primed, input string where);
    logic [31:0] status;
    int exp_late;
    int exp_misaligned;
    exp_late = (late_events > mark_late) ? 1 : 0;
    if (late_maybe_events > mark_late_maybe && exp_late == 0) begin
      exp_late = -1;
    end
    exp_misaligned = (misaligned_events > mark_misaligned) ? 1 : 0;
    read_status(status);
    if (exp_late >= 0 && status[0] != exp_late[0]) begin
      fail($sformatf("%s: STATUS.refill_late %b, expected %0d", where, status[0], exp_late));
    end
    if (status[1] != exp_misaligned[0]) begin
      fail($sformatf("%s: STATUS.knot_misaligned %b, expected %0d", where, status[1], exp_misaligned));
    end
    if (status[2]) begin
      fail($sformatf("%s: STATUS.commit_pending high with no commit", where));
    end
    if (exp_primed >= 0 && status[3] != exp_primed[0]) begin
      fail($sformatf("%s: STATUS.primed %b, expected %0d", where, status[3], exp_primed));
    end
    if (status[31:4] != 0) begin
      fail($sformatf("%s: STATUS reads %h, unused bits set", where, status));
    end
  endtask

  // clears both sticky bits and waits for the clear handshake to finish
  task automatic clear_status();
    bit err;
    apb_write(ADDR_STATUS, 32'h3, 4'hf, 0, err);
    apb_wait(20);
    status_mark();
  endtask

  // Resets

  // steps to a time at least 0.4 ns away from every edge of both clocks
  task automatic clear_of_edges();
    realtime now;
    realtime clk_half;
    for (int i = 0; i < 100; i++) begin
      now = $realtime;
      clk_half = clk_period_ns / 2.0;
      if (now - clk_change_time > 0.4 && clk_change_time + clk_half - now > 0.4
          && now - apb_change_time > 0.4 && apb_change_time + apb_period_ns / 2.0 - now > 0.4) begin
        return;
      end
      #0.3;
    end
  endtask

  function automatic real rst_min_ns();
    real a;
    real b;
    a = 4.0 * clk_period_ns;
    b = 3.0 * apb_period_ns;
    return ((a > b) ? a : b) + 0.2;
  endfunction

  function automatic real apb_rst_min_ns();
    real a;
    real b;
    a = 4.0 * clk_period_ns;
    b = 4.0 * apb_period_ns;
    return ((a > b) ? a : b) + 0.2;
  endfunction

  task automatic pulse_rst_n(input real low_ns);
    clear_of_edges();
    rst_n = 1'b0;
    #(low_ns);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_presetn(input real low_ns);
    clear_of_edges();
    apb_presetn = 1'b0;
    #(low_ns);
    clear_of_edges();
    apb_presetn = 1'b1;
  endtask

  // waits for the synchronized APB release and one more edge
  task automatic wait_apb_ready();
    while (!apb_sync2) @(posedge apb_pclk);
    @(negedge apb_pclk);
  endtask

  task automatic wait_clk(input int cycles);
    int target;
    target = cyc + cycles;
    while (cyc < target) @(negedge clk);
  endtask

  task automatic wait_video_idle();
    while (video_busy || video_queue.size() > 0) @(negedge clk);
    wait_clk(LATENCY + 2);
  endtask

  task automatic wait_line(input int index);
    while (lines_started <= index) @(negedge clk);
  endtask

  task automatic wait_knot_idle();
    while (knot_queue.size() > 0) @(negedge clk);
  endtask

  task automatic bench_start(input int cycles);
    watchdog_cycles = cycles;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    apb_bus_idle();
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pprot = '0;
    pix_in_data = '0;
    pix_in_de = 1'b0;
    pix_in_hsync = 1'b0;
    pix_in_vsync = 1'b0;
    knot_valid = 1'b0;
    knot_first = 1'b0;
    knot_data = '0;
    knot_rate_num = 1;
    knot_rate_den = 1;
    working = RESET_CONFIG;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #1.0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #100.0;
    clear_of_edges();
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    wait_apb_ready();
    // the release of rst_n sends a reload, which the APB side runs as a commit
    wait_clk(RELOAD_BOUND);
    wait_commit_idle("reload after reset");
    status_mark();
  endtask

  // frame slot outcome: index of the only candidate left, or -1
  function automatic int slot_outcome(input int s);
    int found;
    found = -1;
    for (int i = 0; i < slot_ncand[s]; i++) begin
      if (slot_mask[s][i]) begin
        if (found >= 0) begin
          return -1;
        end
        found = i;
      end
    end
    return found;
  endfunction

  // short frame: rows 0..2 loaded in the vertical blanking, then one active line of 32 pairs
  function automatic frame_t short_frame(input int version);
    frame_t f;
    f = frame_geometry(32, 11, 1, 1);
    f.data_ver = version;
    return f;
  endfunction

  // small frame: rows 0..2 loaded in the vertical blanking, then some lines
  function automatic frame_t small_frame(input int version, input int active);
    frame_t f;
    f = frame_geometry(32, 11, active, 1);
    f.data_ver = version;
    return f;
  endfunction

  task automatic run_frame(input frame_t f, input int knot_version, input int last_row, output int vs_index,
                           output int first_active);
    queue_frame(f, vs_index, first_active);
    if (knot_version > 0) begin
      knot_rows(knot_version, 0, 0, last_row, KNOT_COLS - 1, G_VS, vs_index, 4);
    end
  endtask

  // Runs

  // The workload's nominal knot stream comes from a quad SPI flash read at half the pixel clock,
  // one 48-bit word every 24 clocks, sent as soon as the block is ready. Rows 0 to 4 load at full
  // rate in the vertical blanking, which lies outside the power window.
  localparam int KNOT_NOMINAL_CLOCKS = 24;

  task automatic test_workload();
    frame_t f;
    config_t cfg;
    int vs_index;
    int first_active;
    int line_clocks;
    int lines;
    int rows_refilled;
    int need_line;
    bit stream_held;
    string fault;
    real ratio;
    int s;

    // The 125 MHz revisions serve a panel with longer horizontal blanking and the same line rate.
    line_clocks = int'(1360.0 * 8.2815 / clk_period_ns);
    void'($value$plusargs("line_clocks=%d", line_clocks));
    stream_held = $test$plusargs("stream_held");
    if (!$value$plusargs("workload_fault=%s", fault)) begin
      fault = "";
    end
    if (fault != "" && fault != "short_row") begin
      fail($sformatf("workload: unknown fault %s", fault));
    end
    if (line_clocks < 1360) begin
      fail($sformatf("workload: line of %0d clocks, shorter than the base panel's 1360", line_clocks));
    end
    bench_start(200000);
    cfg = random_config();
    commit_config(cfg);

    // One frame whose last active line ends the window. Rows 5 and 6 stream in at the nominal rate
    // from the prefetch of line 16 on. With the stream held the window ends at line 24, the last
    // prefetch that finds its rows without a refill.
    window_from_line = 16;
    window_to_line = stream_held ? 24 : 32;
    f = frame_geometry(1280, 2, window_to_line, 1);
    f.len = line_clocks;
    f.data_ver = seed;
    expect_rows_valid = 1'b1;
    knot_rate(1, 1, 0);
    run_frame(f, seed + 7, 4, vs_index, first_active);
    if (!stream_held) begin
      knot_rate(1, KNOT_NOMINAL_CLOCKS, 0);
      knot_rows(seed + 7, 5, 0, 6, (fault == "short_row") ? KNOT_COLS - 2 : KNOT_COLS - 1, G_NONE, 0, 0);
    end
    wait_video_idle();
    if (window_end_edge == 0) begin
      fail("workload: the window did not close");
    end
    if (out_prev_de) begin
      out_de_span += out_de_last - out_de_first + 1;
    end
    lines = window_to_line - window_from_line;
    if (out_de_pairs != lines * 1280) begin
      fail($sformatf("workload: %0d output pairs with DE, expected %0d", out_de_pairs, lines * 1280));
    end
    check_status(1, "workload");

    // The window's premise: whole rows streamed in, each in time for its prefetch
    rows_refilled = refill_start.size();
    if (window_words != rows_refilled * KNOT_COLS) begin
      fail($sformatf("workload: %0d knot words accepted in the window, expected %0d for %0d refilled rows",
                     window_words, rows_refilled * KNOT_COLS, rows_refilled));
    end
    foreach (refill_start[row]) begin
      need_line = 8 * ((row > 2) ? row - 2 : 0);
      if (!row_done_edge.exists(row)) begin
        fail($sformatf("workload: refilled row %0d not complete at the prefetch of line %0d", row, need_line));
      end else if (prefetch_edge.exists(need_line) && row_done_edge[row] > prefetch_edge[need_line]) begin
        fail($sformatf("workload: refilled row %0d complete at edge %0d, after the prefetch of line %0d at edge %0d",
                       row, row_done_edge[row], need_line, prefetch_edge[need_line]));
      end
    end
    if (rows_refilled != (stream_held ? 0 : 2)) begin
      fail($sformatf("workload: %0d rows refilled in the window, expected %0d", rows_refilled, stream_held ? 0 : 2));
    end

    ratio = (out_de_span > 0) ? 2.0 * out_de_pairs / out_de_span : 0.0;
    $display("FIGURE pixels_per_clock %0.4f", ratio);
    $display("FIGURE workload_start_ns %0.3f", window_start_ns);
    $display("FIGURE workload_end_ns %0.3f", window_end_ns);
    $display("FIGURE workload_clocks %0d", window_end_edge - window_first_edge);
    $display("FIGURE workload_line_clocks %0d", line_clocks);
    $display("FIGURE workload_words %0d", window_words);
    $display("FIGURE workload_rows %0d", rows_refilled);
    for (int b = 0; b < 5; b++) begin
      $display("FIGURE workload_bank%0d_reads %0d", b, window_reads[b]);
      $display("FIGURE workload_bank%0d_writes %0d", b, window_writes[b]);
    end

    // The frames after the window load their rows at full rate from an empty queue
    knot_flush();
    knot_rate(1, 1, 0);

    // gray stage with levels and gaps that set every bit, one configuration a frame
    f = frame_geometry(128, 11, 8, 1);
    for (int k = 0; k < 8; k++) begin
      cfg = (k < 5) ? spread_config() : unordered_config();
      commit_config(cfg);
      f.data_ver = seed * 100 + 20 + k;
      run_frame(f, seed * 100 + 40 + k, 2, vs_index, first_active);
      wait_video_idle();
      s = restart_slot[vs_index];
      if (slot_ncand[s] != 1 || slot_cand[s][0] != cfg || slot_outcome(s) != 0) begin
        fail($sformatf("workload: level set %0d not in effect", k));
      end
    end

    // levels a few codes apart, every subpixel near one of them
    for (int k = 0; k < 3; k++) begin
      cfg = (k == 0) ? make_config(1'b1, 1'b0, 592, 600, 608, 616, 624) : tight_config();
      commit_config(cfg);
      sweep_config = cfg;
      f.data_ver = LEVEL_SWEEP;
      run_frame(f, seed * 100 + 50 + k, 2, vs_index, first_active);
      wait_video_idle();
      s = restart_slot[vs_index];
      if (slot_ncand[s] != 1 || slot_cand[s][0] != cfg || slot_outcome(s) != 0) begin
        fail($sformatf("workload: close level set %0d not in effect", k));
      end
    end
    check_status(1, "workload level sets");
  endtask

  // The model cross-check frame of the reference model's vector file
  task automatic read_model_file(output logic [31:0] checksum, output int count);
    int fd;
    int n;
    int y;
    int x;
    int r;
    int g;
    int b;
    string line;
    string word;
    checksum = '0;
    count = 0;
    fd = $fopen("tests/cases/model_expected.txt", "r");
    if (fd == 0) begin
      fail("cannot open tests/cases/model_expected.txt");
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      n = $fgets(line, fd);
      if (n <= 0) begin
        continue;
      end
      if (line.substr(0, 0) == "#") begin
        for (int i = 0; i + 8 < line.len(); i++) begin
          if (line.substr(i, i + 9) == "pixels: 0x") begin
            word = line.substr(i + 10, i + 17);
            checksum = word.atohex();
          end
        end
        continue;
      end
      if ($sscanf(line, "%d %d %d %d %d", y, x, r, g, b) == 5) begin
        sample_r[y * 4096 + x] = r;
        sample_g[y * 4096 + x] = g;
        sample_b[y * 4096 + x] = b;
        sample_seen[y * 4096 + x] = 1'b0;
        count++;
      end
    end
    $fclose(fd);
  endtask

  // the bench's own model against the file, before any simulation
  task automatic model_self_check(input config_t cfg);
    logic [47:0] rows [4][KNOT_COLS];
    bit valid [4];
    logic [29:0] expected;
    int key;
    int mismatches;
    mismatches = 0;
    for (int y = 0; y < 24; y++) begin
      for (int t = 0; t < 4; t++) begin
        valid[t] = 1'b1;
        for (int c = 0; c < KNOT_COLS; c++) begin
          rows[t][c] = knot_word(0, clamp((y >> 3) - 1 + t, 0, KNOT_ROWS - 1), c);
        end
      end
      build_vtab(y, rows, valid);
      for (int x = 0; x < 2560; x++) begin
        key = y * 4096 + x;
        if (sample_r.exists(key)) begin
          plane_offsets(x, 0);
          expected = correct_pixel(pixel_word(0, x, y), cfg, 0);
          if (int'(expected[29:20]) != sample_r[key] || int'(expected[19:10]) != sample_g[key]
              || int'(expected[9:0]) != sample_b[key]) begin
            mismatches++;
            if (mismatches < 5) begin
              fail($sformatf("bench model differs from the vector file at y %0d x %0d: %0d %0d %0d, file %0d %0d %0d",
                             y, x, expected[29:20], expected[19:10], expected[9:0],
                             sample_r[key], sample_g[key], sample_b[key]));
            end
          end
        end
      end
    end
    $display("bench model against the vector file: %0d mismatches", mismatches);
    if (mismatches > 0) begin
      fail("bench model and reference model disagree");
    end
  endtask

  task automatic test_model();
    frame_t f;
    config_t cfg;
    int vs_index;
    int first_active;
    logic [31:0] file_checksum;
    int samples;
    int seen;
    bench_start(60000);
    cfg.enable = 1'b1;
    cfg.bypass = 1'b0;
    cfg.level[0] = 10'd64;
    cfg.level[1] = 10'd300;
    cfg.level[2] = 10'd512;
    cfg.level[3] = 10'd700;
    cfg.level[4] = 10'd960;
    cfg.gap[0] = 16'd139;
    cfg.gap[1] = 16'd155;
    cfg.gap[2] = 16'd174;
    cfg.gap[3] = 16'd126;
    read_model_file(file_checksum, samples);
    if (samples != 24 * 128) begin
      fail($sformatf("vector file holds %0d samples, expected %0d", samples, 24 * 128));
    end
    model_self_check(cfg);
    commit_config(cfg);
    f = frame_geometry(1280, 2, 24, 1);
    f.data_ver = 0;
    expect_rows_valid = 1'b1;
    model_frame_on = 1'b1;
    model_checksum = '0;
    knot_rate(1, 1, 0);
    run_frame(f, 0, 4, vs_index, first_active);
    knot_queue.delete();
    knot_rows(0, 0, 0, 4, KNOT_COLS - 1, G_VS, vs_index, 4);
    wait_video_idle();
    seen = 0;
    foreach (sample_seen[key]) begin
      if (sample_seen[key]) begin
        seen++;
      end
    end
    if (seen != samples) begin
      fail($sformatf("model frame: %0d of %0d sampled pixels seen", seen, samples));
    end
    if (model_checksum_pixels != 24 * 2560) begin
      fail($sformatf("model frame: %0d corrected pixels, expected %0d", model_checksum_pixels, 24 * 2560));
    end
    if (model_checksum !== file_checksum) begin
      fail($sformatf("model frame checksum %h, vector file %h", model_checksum, file_checksum));
    end
    $display("model frame: %0d samples match, checksum %h (file %h)", model_sample_hits, model_checksum, file_checksum);
  endtask

  task automatic test_vblank_load();
    frame_t f;
    int vs_index;
    int first_active;
    bench_start(30000);
    commit_config(random_config());
    f = frame_geometry(320, 8, 16, 1);
    f.data_ver = seed;
    blank_data_random = 1'b1;
    expect_rows_valid = 1'b1;
    queue_frame(f, vs_index, first_active);
    // rows 0..2 spread over the whole vertical blanking, then 321 words in every 8 lines
    knot_rate(5, 16, 0);
    knot_rows(seed + 3, 0, 0, 2, KNOT_COLS - 1, G_VS, vs_index, 4);
    knot_rate(1, 10, 0);
    knot_rows(seed + 3, 3, 0, 4, KNOT_COLS - 1, G_NONE, 0, 0);
    wait_video_idle();
    if (!row_done_edge.exists(2) || !row_done_edge.exists(3)) begin
      fail("vblank_load: rows 2 and 3 did not complete");
    end else if (row_done_edge[2] < hs_edge[first_active] - 400) begin
      fail($sformatf("row 2 completed %0d clocks before the first active HSYNC; the rate is not the slowest",
                     hs_edge[first_active] - row_done_edge[2]));
    end
    $display("vblank_load: row 2 complete %0d clocks before the first active HSYNC, row 3 %0d before line 8",
             hs_edge[first_active] - row_done_edge[2], hs_edge[first_active + 8] - row_done_edge[3]);
    check_status(1, "vblank_load");
  endtask

  // Lines at the output: a line with a row that is not valid must pass
  // unchanged, and with correction on every other line must change. The
  // result has bit n set for each line with n rows not valid.
  function automatic int check_lines(input int first, input int count, input bit correct, input string where);
    int seen;
    int changed;
    string counts;
    seen = 0;
    counts = "";
    for (int l = first; l < first + count; l++) begin
      if (!missing_by_line.exists(l) || !pairs_by_line.exists(l)) begin
        fail($sformatf("%s: line %0d not seen at the output", where, l - first));
        continue;
      end
      seen |= 1 << missing_by_line[l];
      counts = {counts, $sformatf("%0d", missing_by_line[l])};
      changed = changed_by_line.exists(l) ? changed_by_line[l] : 0;
      if ((missing_by_line[l] > 0 || !correct) && changed != 0) begin
        fail($sformatf("%s: line %0d with %0d rows not valid changed %0d of %0d pairs", where, l - first,
                       missing_by_line[l], changed, pairs_by_line[l]));
      end else if (missing_by_line[l] == 0 && correct && changed == 0) begin
        fail($sformatf("%s: line %0d with every row valid passed unchanged", where, l - first));
      end
    end
    $display("%s: rows not valid in lines %0d to %0d: %s", where, first, first + count - 1, counts);
    return seen;
  endfunction

  task automatic test_late_row();
    int late_before;
    int seen;
    config_t cfg;
    frame_t f;
    int vs_index;
    int first_active;
    bench_start(40000);
    commit_config(random_config());
    blank_data_random = 1'b1;
    knot_rate(1, 1, 0);

    // table 1 fills bank 2, so that a stale read of its column 320 shows
    f = frame_geometry(128, 6, 3, 1);
    f.data_ver = 11;
    run_frame(f, 21, 2, vs_index, first_active);
    wait_video_idle();
    check_status(1, "late_row frame 1");

    // row 2 completes at the very edge that samples the HSYNC of line 2: valid there
    f = frame_geometry(1280, 2, 3, 1);
    f.data_ver = 12;
    queue_frame(f, vs_index, first_active);
    knot_rows(22, 0, 0, 2, KNOT_COLS - 2, G_VS, vs_index, 4);
    knot_rows(22, 2, KNOT_COLS - 1, 2, KNOT_COLS - 1, G_HS, first_active + 2, 0);
    wait_video_idle();
    if (!row_done_edge.exists(2) || row_done_edge[2] != hs_edge[first_active + 2]) begin
      fail("late_row: the last word of row 2 was not accepted at the HSYNC edge of line 2");
    end
    if (check_lines(first_active, 3, 1'b1, "late_row frame 2") != 'b11 || missing_by_line[first_active + 2] != 0) begin
      fail("late_row: line 2 of frame 2 had a row that is not valid");
    end
    check_status(1, "late_row frame 2");
    clear_status();

    // row 2 completes one edge later: line 2 reads it as zero, line 3 uses it
    f = frame_geometry(128, 6, 4, 1);
    f.data_ver = 13;
    queue_frame(f, vs_index, first_active);
    knot_rows(23, 0, 0, 2, KNOT_COLS - 2, G_VS, vs_index, 4);
    knot_rows(23, 2, KNOT_COLS - 1, 2, KNOT_COLS - 1, G_HS, first_active + 2, 1);
    wait_video_idle();
    if (!row_done_edge.exists(2) || row_done_edge[2] != hs_edge[first_active + 2] + 1) begin
      fail("late_row: the last word of row 2 was not accepted one edge after the HSYNC of line 2");
    end
    if (check_lines(first_active, 4, 1'b1, "late_row frame 3") != 'b11 || missing_by_line[first_active + 2] != 1) begin
      fail("late_row: line 2 of frame 3 did not have one row not valid");
    end
    check_status(1, "late_row frame 3");
    clear_status();

    // row 3 completes between HSYNC and DE of line 8
    f = frame_geometry(128, 6, 10, 1);
    f.data_ver = 14;
    queue_frame(f, vs_index, first_active);
    knot_rows(24, 0, 0, 3, KNOT_COLS - 2, G_VS, vs_index, 4);
    knot_rows(24, 3, KNOT_COLS - 1, 3, KNOT_COLS - 1, G_HS, first_active + 8, 20);
    late_before = late_events;
    wait_video_idle();
    if (!row_done_edge.exists(3) || row_done_edge[3] != hs_edge[first_active + 8] + 20) begin
      fail("late_row: the last word of row 3 was not accepted 20 clocks after the HSYNC of line 8");
    end
    if (late_events - late_before != 1) begin
      fail($sformatf("late_row: %0d late lines in frame 4, expected 1 (line 8)", late_events - late_before));
    end
    if (check_lines(first_active, 10, 1'b1, "late_row frame 4") != 'b11 || missing_by_line[first_active + 8] != 1) begin
      fail("late_row: line 8 of frame 4 was not the only line with one row not valid");
    end
    check_status(1, "late_row frame 4");
    clear_status();

    // Rows 0 to 3 start in line 2 at full rate: lines with all four rows not
    // valid, then two at the frame start, then three, two and one in mid-frame.
    f = frame_geometry(32, 6, 16, 1);
    f.data_ver = 15;
    queue_frame(f, vs_index, first_active);
    knot_rows(25, 0, 0, 3, KNOT_COLS - 1, G_HS, first_active + 2, 60);
    wait_video_idle();
    seen = check_lines(first_active, 8, 1'b1, "late_row frame 5");
    if ((seen & 'b10100) != 'b10100) begin
      fail($sformatf("late_row: lines 0 to 7 of frame 5 had rows not valid in the counts %b, expected 4 and 2", seen));
    end
    seen = check_lines(first_active + 8, 8, 1'b1, "late_row frame 5");
    if ((seen & 'b01111) != 'b01111) begin
      fail($sformatf("late_row: lines 8 to 15 of frame 5 had rows not valid in the counts %b, expected 3 to 0", seen));
    end
    check_status(1, "late_row frame 5");
    clear_status();

    // the same with bypass 1, so every line passes and refill_late is still set
    cfg = random_config();
    cfg.bypass = 1'b1;
    commit_config(cfg);
    f.data_ver = 16;
    queue_frame(f, vs_index, first_active);
    knot_rows(26, 0, 0, 3, KNOT_COLS - 1, G_HS, first_active + 2, 60);
    wait_video_idle();
    if (check_lines(first_active, 16, 1'b0, "late_row frame 6") != 'b11111) begin
      fail("late_row: frame 6 did not have lines with every count of rows not valid");
    end
    check_status(1, "late_row frame 6");
    clear_status();

    // enable 0 loads nothing, so every line passes with all four rows not valid and refill_late stays clear
    cfg.enable = 1'b0;
    commit_config(cfg);
    f.data_ver = 17;
    queue_frame(f, vs_index, first_active);
    wait_video_idle();
    if (check_lines(first_active, 16, 1'b0, "late_row frame 7") != 'b10000) begin
      fail("late_row: a line of frame 7 had a valid row with enable 0");
    end
    check_status(1, "late_row frame 7");
  endtask

  // a reset of clk alone at each point of a commit, then the next frame
  task automatic test_clk_reset();
    frame_t f;
    config_t cfg;
    config_t pending;
    int vs_index;
    int first_active;
    int s;
    bit err;
    real delay_ns;
    bench_start(80000);
    blank_data_random = 1'b1;
    expect_rows_valid = 1'b1;
    // the stream drops valid in one cycle of ten
    knot_rate(1, 1, 10);
    cfg = random_config();
    commit_config(cfg);
    f = small_frame(31, 3);
    run_frame(f, 41, 2, vs_index, first_active);
    wait_line(first_active + 1);

    // mid-frame, in the middle of a line and of the table load
    wait_clk(40);
    pulse_rst_n(rst_min_ns());
    knot_queue.delete();
    wait_video_idle();
    wait_clk(RELOAD_BOUND);
    run_frame(short_frame(32), 42, 2, vs_index, first_active);
    wait_video_idle();
    s = restart_slot[vs_index];
    if (slot_ncand[s] != 1 || slot_cand[s][0] != cfg || slot_outcome(s) != 0) begin
      fail("clk_reset: the committed configuration did not return after a mid-frame reset");
    end

    // during a write that is not committed: the reload restores the committed set
    if (!at_apb_fall()) begin
      @(negedge apb_pclk);
    end
    fork
      apb_write(ADDR_LEVEL + 12'd8, 32'h155, 4'hf, -1, err);
      begin
        #25.0;
        pulse_rst_n(rst_min_ns());
      end
    join
    wait_clk(RELOAD_BOUND);
    run_frame(short_frame(33), 43, 2, vs_index, first_active);
    wait_video_idle();
    s = restart_slot[vs_index];
    if (slot_ncand[s] != 1 || slot_cand[s][0] != cfg) begin
      fail("clk_reset: an uncommitted write reached the shadows through the reload");
    end

    // uncommitted values in every level, gap and CTRL: the reload carries the committed set alone
    wait_commit_idle("before the uncommitted writes");
    pending = spread_config();
    pending.bypass = 1'b1;
    write_config_registers(pending);
    apb_write(ADDR_CTRL, {29'd0, 1'b0, pending.bypass, pending.enable}, 4'hf, 0, err);
    if (working != pending) begin
      fail("bench: working registers do not hold the uncommitted values");
    end
    pulse_rst_n(rst_min_ns());
    wait_clk(RELOAD_BOUND);
    run_frame(small_frame(34, 4), 44, 2, vs_index, first_active);
    wait_video_idle();
    s = restart_slot[vs_index];
    if (slot_ncand[s] != 1 || slot_cand[s][0] != cfg || slot_outcome(s) != 0) begin
      fail("clk_reset: the reload did not restore the committed set exactly");
    end

    // a commit of CTRL alone now takes the levels and gaps written before the reset
    apb_write(ADDR_CTRL, {29'd0, 1'b1, 1'b0, 1'b1}, 4'hf, 0, err);
    wait_commit_idle("commit after the reload");
    commit_open = 1'b0;
    hold_alt.delete();
    hold_alt.push_back(working);
    hold_maybe_none = 1'b0;
    pending.bypass = 1'b0;
    if (working != pending) begin
      fail("bench: working registers changed by the reload");
    end
    run_frame(small_frame(35, 4), 45, 2, vs_index, first_active);
    wait_video_idle();
    s = restart_slot[vs_index];
    if (slot_ncand[s] != 1 || slot_cand[s][0] != pending || slot_outcome(s) != 0) begin
      fail("clk_reset: the values written before the reset did not take effect at their commit");
    end
    cfg = pending;

    // each clk cycle of a commit handshake
    for (int k = 0; k < 28; k++) begin
      cfg = random_config();
      wait_commit_idle("sweep");
      write_config_registers(cfg);
      if (!at_apb_fall()) begin
        @(negedge apb_pclk);
      end
      // from the access phase of the commit write to after its handshake
      delay_ns = 10.0 + k * clk_period_ns;
      fork
        apb_write(ADDR_CTRL, {29'd0, 1'b1, cfg.bypass, cfg.enable}, 4'hf, 0, err);
        begin
          #(delay_ns);
          pulse_rst_n(rst_min_ns());
        end
      join
      wait_commit_idle("after a reset in a commit");
      commit_open = 1'b0;
      wait_clk(RELOAD_BOUND + 4);
      run_frame(short_frame(50 + k), 60 + k, 2, vs_index, first_active);
      wait_video_idle();
      s = restart_slot[vs_index];
      if (slot_ncand[s] != 1 || slot_cand[s][0] != cfg || slot_outcome(s) != 0) begin
        fail($sformatf("clk_reset: reset %0d ns after the commit: configuration not restored", int'(delay_ns)));
      end
    end
    clear_status();
    run_frame(small_frame(90, 4), 91, 2, vs_index, first_active);
    wait_video_idle();
    check_status(1, "clk_reset end");
  endtask

  task automatic test_knot_first();
    bit err;
    frame_t f;
    line_t line;
    int vs_index;
    int first_active;
    int next_vs;
    int stale_before;
    bench_start(75000);
    commit_config(random_config());
    blank_data_random = 1'b1;
    knot_junk_idle = 1'b1;

    // frame 1 loads normally, then row 3 of its table runs on slowly past the next VSYNC
    f = frame_geometry(32, 12, 8, 1);
    f.data_ver = 101;
    expect_rows_valid = 1'b1;
    queue_frame(f, vs_index, first_active);
    knot_rate(1, 1, 0);
    knot_rows(201, 0, 0, 2, KNOT_COLS - 1, G_VS, vs_index, 4);
    knot_rate(1, 4, 0);
    knot_rows(201, 3, 0, 3, KNOT_COLS - 1, G_NONE, 0, 0);

    // frame 2: stale words after its VSYNC are discarded until the marked word
    f.data_ver = 102;
    queue_frame(f, next_vs, first_active);
    knot_rate(1, 1, 0);
    knot_rows(201, 4, 0, 4, 29, G_VS, next_vs, 1);
    knot_rows(202, 0, 0, 2, KNOT_COLS - 1, G_NONE, 0, 0);
    while (!vs_edge.exists(next_vs)) @(negedge clk);
    stale_before = words_discarded;
    wait_video_idle();
    if (words_discarded == stale_before) begin
      fail("knot_first: no stale word was accepted and discarded after the VSYNC");
    end
    expect_rows_valid = 1'b0;
    check_status(1, "knot_first frame 2");

    // frame 3: a mark in row 2 restarts the count at row 0
    f = frame_geometry(32, 16, 8, 1);
    f.data_ver = 103;
    queue_frame(f, vs_index, first_active);
    knot_rows(203, 0, 0, 2, 99, G_VS, vs_index, 4);
    knot_rows(203, 0, 0, 2, KNOT_COLS - 1, G_NONE, 0, 0);
    wait_video_idle();
    $display("knot_first frame 3: %0d words left unsent after the mark, rows 0 to 2 complete %b%b%b",
             knot_queue.size(), 1'(row_done_edge.exists(0)), 1'(row_done_edge.exists(1)), 1'(row_done_edge.exists(2)));
    knot_queue.delete();
    if (misaligned_events != mark_misaligned + 1) begin
      fail("knot_first: the mark in row 2 was not accepted");
    end
    check_status(1, "knot_first frame 3");
    apb_write(ADDR_STATUS, 32'h1, 4'h1, 0, err);
    apb_wait(20);
    mark_late = late_events;
    mark_late_maybe = late_maybe_events;
    check_status(1, "knot_first after clearing refill_late alone");
    clear_status();

    // frame 4: a mark in row 0 column 150, then the table, then a slow tail
    f.data_ver = 104;
    queue_frame(f, vs_index, first_active);
    knot_rate(1, 1, 0);
    knot_rows(204, 0, 0, 0, 149, G_VS, vs_index, 4);
    knot_rows(204, 0, 0, 2, KNOT_COLS - 1, G_NONE, 0, 0);
    knot_rate(1, 2, 0);
    knot_rows(204, 3, 0, 3, 200, G_NONE, 0, 0);

    // frame 5: an old word at the VSYNC edge, the mark at the next edge
    f = frame_geometry(32, 12, 8, 1);
    f.data_ver = 105;
    queue_frame(f, next_vs, first_active);
    knot_rate(1, 1, 0);
    knot_rows(204, 3, 201, 3, 201, G_VS, next_vs, 0);
    knot_rows(205, 0, 0, 2, KNOT_COLS - 1, G_VS, next_vs, 1);
    while (!vs_edge.exists(next_vs)) @(negedge clk);
    if (misaligned_events != mark_misaligned + 1) begin
      fail("knot_first: the mark in row 0 column 150 was not accepted");
    end
    if (!knot_ready) begin
      fail("knot_first: knot_ready low at the VSYNC, the earliest mark is not exercised");
    end
    expect_rows_valid = 1'b1;
    wait_line(first_active);
    clear_status();
    wait_video_idle();
    if (first_accept_edge != vs_edge[next_vs] + 1) begin
      fail($sformatf("knot_first: the marked word was accepted %0d edges after the VSYNC, expected 1",
                     first_accept_edge - vs_edge[next_vs]));
    end
    check_status(1, "knot_first frame 5");

    // Frame 6: marks inside a loading table while lines read the banks, each
    // followed by a new table at full rate, so that its rows 0 to 3 are
    // written into banks that the line in progress reads.
    clear_status();
    expect_rows_valid = 1'b0;
    f = frame_geometry(1280, 3, 16, 1);
    f.data_ver = 106;
    queue_frame(f, vs_index, first_active);
    knot_rate(1, 1, 0);
    // Each table stops inside a row, so that knot_ready stays high for the next mark.
    knot_rows(206, 0, 0, 4, 99, G_VS, vs_index, 4);
    // early in the DE of line 1
    knot_rows(207, 0, 0, 4, 99, G_HS, first_active + 1, f.de_start + 2);
    // in the middle of line 3
    knot_rows(208, 0, 0, 3, 50, G_HS, first_active + 3, f.de_start + 640);
    // in the prefetch of line 5, while it reads the first columns
    knot_rows(209, 0, 0, 4, 99, G_HS, first_active + 5, 2);
    // in the prefetch of line 9, interval 1, which reads banks 0 to 3
    knot_rows(210, 0, 0, 4, KNOT_COLS - 1, G_HS, first_active + 9, 2);
    mark_stalls = 0;
    count_stalls = 1'b1;
    wait_video_idle();
    count_stalls = 1'b0;
    $display("knot_first frame 6: %0d cycles of knot_valid without knot_ready in the active lines, %0d pairs left free",
             mark_stalls, pairs_free);
    if (misaligned_events != mark_misaligned + 4) begin
      fail($sformatf("knot_first: %0d of 4 marks inside the table accepted in frame 6",
                     misaligned_events - mark_misaligned));
    end
    if (knot_queue.size() != 0) begin
      fail($sformatf("knot_first: %0d words of frame 6 not taken", knot_queue.size()));
    end
    check_status(1, "knot_first frame 6");

    // Frame 7: a mark in the prefetch of line 16, which reads banks 1 to 4.
    // That line runs on past 1280 pairs, so its reads of column 320 last
    // until the new table's row 4 is written into bank 4. The later lines
    // of interval 2 then use that row.
    clear_status();
    f = frame_geometry(32, 12, 16, 0);
    f.data_ver = 107;
    queue_frame(f, vs_index, first_active);
    line.len = 56 + 1700 + 24;
    line.hs_len = 16;
    line.de_start = 56;
    line.de_pairs = 1700;
    line.vs_off = -1;
    line.vs_len = 3;
    line.data_ver = 107;
    queue_line(line);
    line.len = f.len;
    line.de_pairs = 32;
    for (int l = 0; l < 10; l++) begin
      queue_line(line);
    end
    line.de_pairs = 0;
    queue_line(line);
    knot_rate(1, 1, 0);
    knot_rows(211, 0, 0, 4, KNOT_COLS - 1, G_VS, vs_index, 4);
    knot_rows(212, 0, 0, 4, KNOT_COLS - 1, G_HS, first_active + 16, 2);
    wait_video_idle();
    if (misaligned_events != mark_misaligned + 1) begin
      fail("knot_first: the mark in the prefetch of line 16 was not accepted");
    end
    if (!row_done_edge.exists(4) || row_done_edge[4] > hs_edge[first_active + 20]) begin
      fail("knot_first: row 4 of the new table was not complete at the HSYNC of line 20");
    end
    check_status(1, "knot_first frame 7");
  endtask

  // an APB reset at each point of a commit: the old or the new set, never a mix
  task automatic test_apb_reset();
    realtime reset_time;
    realtime ctrl_end;
    int transfers_before;
    real since_write;
    int expect_kept;
    bit kept;
    config_t first_cfg;
    config_t second_cfg;
    int vs_index;
    int first_active;
    int s;
    int outcome;
    int kept_first;
    int took_second;
    bit err;
    real delay_ns;
    bench_start(60000);
    blank_data_random = 1'b1;
    knot_rate(1, 1, 10);
    kept_first = 0;
    took_second = 0;
    for (int k = 0; k < 26; k++) begin
      first_cfg = random_config();
      second_cfg = random_config();
      commit_config(first_cfg);
      write_config_registers(second_cfg);
      if (!at_apb_fall()) begin
        @(negedge apb_pclk);
      end
      delay_ns = k * clk_period_ns / 2.0;
      ctrl_end = -1.0;
      fork
        begin
          transfers_before = apb_transfers;
          apb_write(ADDR_CTRL, {29'd0, 1'b1, second_cfg.bypass, second_cfg.enable}, 4'hf, 0, err);
          if (apb_transfers != transfers_before) begin
            ctrl_end = apb_write_end;
          end
        end
        begin
          #(1.4 * apb_period_ns + delay_ns);
          reset_time = $realtime;
          pulse_apb_presetn(apb_rst_min_ns());
        end
      join
      commit_open = 1'b0;
      add_config(hold_alt, second_cfg);
      wait_apb_ready();
      apb_wait(4);
      check_status(k > 0 ? 1 : -1, "after an APB reset in a commit");
      if (working != RESET_CONFIG) begin
        fail("bench: working registers not reset");
      end
      apb_check(ADDR_CTRL);
      apb_check(ADDR_LEVEL);
      apb_check(ADDR_GAP + 12'd12);
      run_frame(short_frame(300 + k), 400 + k, 2, vs_index, first_active);
      wait_video_idle();
      s = restart_slot[vs_index];
      outcome = slot_outcome(s);
      if (outcome < 0) begin
        fail($sformatf("apb_reset point %0d: frame did not tell the two configurations apart", k));
      end else if (slot_cand[s][outcome] == first_cfg) begin
        kept_first++;
      end else begin
        took_second++;
      end
      // The clk side keeps a copy only if its synchronized request is high at
      // four edges in a row, which takes more than 3 clk periods of request.
      if (ctrl_end < 0.0) begin
        since_write = -1.0;
        expect_kept = 1;
      end else begin
        since_write = reset_time - ctrl_end;
        expect_kept = (since_write < 3.0 * clk_period_ns - 1.0) ? 1 : ((since_write > 4.0 * clk_period_ns + 1.0) ? 0 : -1);
      end
      kept = (outcome >= 0 && slot_cand[s][outcome] == first_cfg);
      $display("apb_reset point %0d: reset %0.1f ns after the commit write ended, %s commit in effect", k,
               since_write, kept ? "earlier" : "later");
      if (outcome >= 0 && expect_kept >= 0 && kept != expect_kept[0]) begin
        fail($sformatf("apb_reset point %0d: reset %0.1f ns after the commit write ended, so the %s commit must be in effect",
                       k, since_write, expect_kept ? "earlier" : "later"));
      end
      hold_alt.delete();
      hold_maybe_none = 1'b1;
      clear_status();
    end
    $display("apb_reset: earlier commit kept %0d times, later commit taken %0d times", kept_first, took_second);
    if (kept_first == 0 || took_second == 0) begin
      fail("apb_reset: the sweep did not reach both outcomes");
    end
  endtask

  task automatic test_commit_no_vsync();
    int next_vs;
    frame_t f;
    config_t cfg0;
    config_t cfg1;
    config_t cfg2;
    int vs_index;
    int first_active;
    int s;
    line_t line;
    bench_start(20000);
    blank_data_random = 1'b1;
    knot_rate(1, 1, 0);
    cfg0 = random_config();
    cfg1 = random_config();
    cfg2 = random_config();
    commit_config(cfg0);
    run_frame(small_frame(501, 2), 601, 3, vs_index, first_active);
    wait_video_idle();
    s = restart_slot[vs_index];
    if (slot_ncand[s] != 1 || slot_cand[s][0] != cfg0) begin
      fail("commit_no_vsync: first configuration not in effect");
    end

    // lines keep coming without VSYNC while two commits complete
    line.len = 112;
    line.hs_len = 16;
    line.de_start = 56;
    line.de_pairs = 32;
    line.vs_off = -1;
    line.vs_len = 3;
    line.data_ver = 502;
    for (int l = 0; l < 12; l++) begin
      queue_line(line);
    end

    // then the VSYNC comes one clock after the last DE of a line
    line.vs_off = line.de_start + line.de_pairs + 1;
    queue_line(line);
    vs_index = vs_queued;
    vs_queued++;
    commit_config(cfg1);
    commit_config(cfg2);
    f = small_frame(503, 2);
    f.vblank = 10;
    f.vs_off = -1;
    queue_frame(f, next_vs, first_active);
    knot_rows(603, 0, 0, 2, KNOT_COLS - 1, G_VS, vs_index, 4);
    wait_video_idle();
    s = restart_slot[vs_index];
    if (slot_ncand[s] != 1 || slot_cand[s][0] != cfg2 || slot_outcome(s) != 0) begin
      fail("commit_no_vsync: the second commit is not the one in effect");
    end
    check_status(1, "commit_no_vsync");
  endtask

  task automatic test_late_start();
    frame_t f;
    int vs_index;
    int first_active;
    bench_start(30000);
    blank_data_random = 1'b1;
    knot_rate(1, 1, 0);
    commit_config(random_config());
    run_frame(small_frame(701, 3), 801, 2, vs_index, first_active);
    wait_video_idle();
    check_status(1, "late_start frame 1");

    // a reset of clk alone: the banks keep table 801 but their tags are gone
    pulse_rst_n(rst_min_ns());
    wait_clk(RELOAD_BOUND + 10);
    check_status(0, "late_start after reset");

    f = frame_geometry(32, 4, 14, 1);
    f.data_ver = 702;
    queue_frame(f, vs_index, first_active);
    knot_rows(802, 0, 0, 2, KNOT_COLS - 1, G_HS, first_active + 2, 30);
    wait_video_idle();
    if (late_events - mark_late < 3) begin
      fail($sformatf("late_start: only %0d late lines", late_events - mark_late));
    end
    check_status(1, "late_start frame 2");
    clear_status();

    expect_rows_valid = 1'b1;
    run_frame(small_frame(703, 3), 803, 2, vs_index, first_active);
    wait_video_idle();
    check_status(1, "late_start frame 3");
  endtask

  task automatic test_narrow_frame();
    frame_t f;
    int vs_index;
    int first_active;
    bench_start(90000);
    commit_config(random_config());
    blank_data_random = 1'b1;
    expect_rows_valid = 1'b1;
    knot_rate(1, 1, 0);
    f.hs_len = 1;
    f.de_start = 32;
    f.de_pairs = 12;
    f.len = 32 + 12 + 8;
    f.vblank = 22;
    f.active = 1440;
    f.front = 1;
    f.vs_off = 5;
    f.vs_len = 2;
    f.data_ver = 901;
    run_frame(f, 911, KNOT_ROWS - 1, vs_index, first_active);

    // the next frame starts with VSYNC and HSYNC in one cycle
    f.active = 16;
    f.vs_off = 0;
    f.data_ver = 902;
    run_frame(f, 912, 4, vs_index, first_active);
    wait_video_idle();
    if (!row_done_edge.exists(4)) begin
      fail("narrow_frame: the next frame's table did not load");
    end
    check_status(1, "narrow_frame");
  endtask

  // resets alone and together, in traffic, with an access right after each
  task automatic test_resets();
    frame_t f;
    config_t cfg;
    int vs_index;
    int first_active;
    int s;
    int choice;
    bit err;
    logic [31:0] rdata;
    bit done;
    line_t line;
    bench_start(60000);
    blank_data_random = 1'b1;
    knot_junk_idle = 1'b1;
    knot_rate(1, 1, 10);
    cfg = random_config();
    commit_config(cfg);
    run_frame(small_frame(1001, 3), 1101, 2, vs_index, first_active);
    wait_video_idle();

    // rst_n alone inside a long DE run: the first pair after the release must come out
    line.len = 400;
    line.hs_len = 16;
    line.de_start = 56;
    line.de_pairs = 300;
    line.vs_off = -1;
    line.vs_len = 3;
    line.data_ver = 1002;
    queue_line(line);
    wait_line(lines_queued - 1);
    wait_clk(120);
    knot_rows(1102, 0, 0, 0, 20, G_NONE, 0, 0);
    pulse_rst_n(rst_min_ns());
    wait_clk(4);
    if (!release_de) begin
      fail("resets: no pair in the first clk cycle after the reset");
    end
    wait_video_idle();
    knot_queue.delete();

    // apb_presetn alone during a transfer, then a write in the first cycle allowed
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          apb_transfer(1'b0, ADDR_LEVEL, 32'd0, 4'h0, rdata, err, done);
        end
      end
      begin
        apb_wait(5);
        #3.0;
        pulse_apb_presetn(apb_rst_min_ns());
      end
    join
    while (apb_presetn !== 1'b1) @(negedge apb_pclk);
    @(posedge apb_pclk);
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_write(ADDR_LEVEL + 12'd4, 32'h2a5, 4'hf, 0, err);
    apb_check(ADDR_LEVEL + 12'd4);
    apb_check(ADDR_LEVEL);
    apb_check(ADDR_CTRL);

    // rst_n inside apb_presetn: the reload waits for the APB release and starts
    // at its 5th apb_pclk edge at the earliest, so a CTRL write sampled at the
    // 4th is not refused
    clear_of_edges();
    apb_presetn = 1'b0;
    wait_clk(2);
    pulse_rst_n(rst_min_ns());
    wait_clk(6);
    #(apb_rst_min_ns());
    clear_of_edges();
    apb_presetn = 1'b1;
    repeat (3) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_write(ADDR_CTRL, 32'h3, 4'hf, 0, err);
    apb_check(ADDR_CTRL);
    wait_commit_idle("reload after both resets");

    // random resets, alone and together, while frames run
    wait_clk(RELOAD_BOUND);
    commit_config(cfg);
    for (int i = 0; i < 6; i++) begin
      run_frame(small_frame(1010 + i, 3), 1110 + i, 2, vs_index, first_active);
    end
    for (int i = 0; i < 8; i++) begin
      wait_clk(rand_range(100, 1200));
      choice = rand_range(0, 2);
      if (choice == 0) begin
        pulse_rst_n(rst_min_ns());
      end else if (choice == 1) begin
        pulse_apb_presetn(apb_rst_min_ns());
      end else begin
        fork
          pulse_rst_n(rst_min_ns());
          begin
            #(rand_range(0, 80) * 1.0);
            pulse_apb_presetn(apb_rst_min_ns());
          end
        join
      end
    end
    wait_video_idle();
    knot_queue.delete();

    // everything back to normal from a fresh commit
    wait_apb_ready();
    wait_clk(RELOAD_BOUND);
    clear_status();
    commit_config(cfg);
    run_frame(small_frame(1020, 3), 1120, 2, vs_index, first_active);
    expect_rows_valid = 1'b1;
    wait_video_idle();
    s = restart_slot[vs_index];
    if (slot_ncand[s] != 1 || slot_cand[s][0] != cfg || slot_outcome(s) != 0) begin
      fail("resets: configuration not in effect after the final commit");
    end
    check_status(1, "resets end");
  endtask

  task automatic test_apb_regs();
    frame_t f;
    config_t cfg;
    config_t cfg2;
    int vs_index;
    int first_active;
    int s;
    bit err;
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] unmapped [8];
    bench_start(40000);
    blank_data_random = 1'b1;

    // reset values and unmapped addresses
    apb_check(ADDR_CTRL);
    check_status(0, "after reset");
    for (int k = 0; k < PLANES; k++) begin
      apb_check(ADDR_LEVEL + 12'(4 * k));
    end
    for (int k = 0; k < PLANES - 1; k++) begin
      apb_check(ADDR_GAP + 12'(4 * k));
    end
    unmapped[0] = 12'h008;
    unmapped[1] = 12'h00c;
    unmapped[2] = 12'h024;
    unmapped[3] = 12'h02c;
    unmapped[4] = 12'h040;
    unmapped[5] = 12'h100;
    unmapped[6] = 12'h810;
    unmapped[7] = 12'hffc;
    for (int i = 0; i < 8; i++) begin
      apb_write(unmapped[i], 32'hffff_ffff, 4'hf, 0, err);
      apb_check(unmapped[i]);
    end
    apb_check(ADDR_LEVEL);

    // every register with random data and strobes
    for (int i = 0; i < 40; i++) begin
      data = rand_int() ^ (rand_int() << 7);
      apb_write(ADDR_LEVEL + 12'(4 * (i % PLANES)), data, 4'(rand_int()), 0, err);
      apb_write(ADDR_GAP + 12'(4 * (i % (PLANES - 1))), data ^ 32'h5a5a, 4'(rand_int()), 0, err);
      apb_check(ADDR_LEVEL + 12'(4 * (i % PLANES)));
      apb_check(ADDR_GAP + 12'(4 * (i % (PLANES - 1))));
    end
    apb_write(ADDR_CTRL, 32'h3, 4'h0, 0, err);
    apb_check(ADDR_CTRL);
    apb_write(ADDR_CTRL, 32'h7, 4'h2, 0, err);
    read_status(status);
    if (status[2]) begin
      fail("apb_regs: a CTRL write without strobe 0 started a commit");
    end
    apb_check(ADDR_CTRL);

    // refused writes while a commit is pending
    cfg = random_config();
    write_config_registers(cfg);
    apb_write(ADDR_CTRL, 32'h5, 4'h1, 0, err);
    apb_write(ADDR_LEVEL + 12'd4, 32'h3ff, 4'hf, 1, err);
    apb_write(ADDR_GAP, 32'h1, 4'hf, -1, err);
    apb_write(ADDR_CTRL, 32'h2, 4'hf, -1, err);
    apb_check(ADDR_LEVEL + 12'd4);
    apb_check(ADDR_GAP);
    apb_check(ADDR_CTRL);
    wait_commit_idle("apb_regs");
    commit_open = 1'b0;
    if (working.enable != 1'b1 || working.bypass != 1'b0) begin
      // a late CTRL write was not refused, so commit once more
      apb_write(ADDR_CTRL, 32'h5, 4'h1, 0, err);
      wait_commit_idle("apb_regs again");
      commit_open = 1'b0;
    end
    hold_alt.delete();
    hold_alt.push_back(working);
    hold_maybe_none = 1'b0;
    cfg = working;

    // correction starts at the frame after the commit, primed from the first VSYNC
    knot_rate(1, 1, 0);
    expect_rows_valid = 1'b1;
    f = small_frame(1201, 8);
    run_frame(f, 1301, 2, vs_index, first_active);
    wait_line(first_active + 2);
    cfg2 = cfg;
    cfg2.bypass = 1'b1;
    commit_config(cfg2);
    wait_video_idle();
    s = restart_slot[vs_index];
    if (slot_cand[s][0] != cfg || slot_ncand[s] != 1) begin
      fail("apb_regs: bypass took effect before the frame start");
    end
    check_status(1, "apb_regs frame 1");

    // the table still loads while bypassed, and enable 0 stops the loader from the next frame
    f.data_ver = 1202;
    run_frame(f, 1302, 2, vs_index, first_active);
    wait_line(first_active + 2);
    cfg2.enable = 1'b0;
    commit_config(cfg2);
    wait_video_idle();
    if (!row_done_edge.exists(2)) begin
      fail("apb_regs: the table did not load while bypassed");
    end
    expect_rows_valid = 1'b0;
    f.data_ver = 1203;
    run_frame(f, 1303, 2, vs_index, first_active);
    wait_line(first_active + 2);
    commit_config(cfg);
    wait_video_idle();
    if (row_done_edge.exists(0)) begin
      fail("apb_regs: the table loaded while enable was 0");
    end
    knot_queue.delete();

    // the frame boundary comes 8 clocks after the last DE, with VSYNC and HSYNC together
    expect_rows_valid = 1'b1;
    f = frame_geometry(32, 11, 4, 0);
    f.len = 56 + 32 + 8;
    f.data_ver = 1204;
    run_frame(f, 1304, 2, vs_index, first_active);
    wait_line(first_active + 1);
    cfg2 = random_config();
    commit_config(cfg2);
    f.vs_off = 0;
    f.data_ver = 1205;
    run_frame(f, 1305, 2, vs_index, first_active);
    wait_video_idle();
    s = restart_slot[vs_index];
    if (slot_cand[s][0] != cfg2) begin
      fail("apb_regs: new configuration not in effect at the next frame");
    end
    check_status(1, "apb_regs frames 4 and 5");

    // STATUS clears while bypassed: refused while one is in flight, and a new event sets the bit again
    cfg2.bypass = 1'b1;
    commit_config(cfg2);
    clear_status();
    check_status(1, "apb_regs before the late frame");
    expect_rows_valid = 1'b0;
    f = frame_geometry(32, 2, 24, 1);
    f.data_ver = 1206;
    queue_frame(f, vs_index, first_active);
    wait_line(first_active + 1);
    apb_write(ADDR_STATUS, 32'h1, 4'hf, 0, err);
    apb_write(ADDR_STATUS, 32'h1, 4'hf, 1, err);
    for (int i = 0; i < 12; i++) begin
      apb_wait(rand_range(1, 40));
      apb_write(ADDR_STATUS, 32'h1, 4'hf, -1, err);
      apb_wait(30);
    end
    wait_line(first_active + 22);
    apb_wait(4);
    read_status(status);
    if (!status[0]) begin
      fail("apb_regs: refill_late not set again by a late line after a clear");
    end
    wait_video_idle();
    clear_status();
    apb_wait(10);
    check_status(1, "apb_regs end");

    // APB reset in the access phase of a refused write and of a read: every output drops at once
    cfg = random_config();
    write_config_registers(cfg);
    apb_write(ADDR_CTRL, {29'd0, 1'b1, cfg.bypass, cfg.enable}, 4'hf, 0, err);
    if (!at_apb_fall()) begin
      @(negedge apb_pclk);
    end
    fork
      apb_write(ADDR_LEVEL + 12'd4, 32'h3ff, 4'hf, 1, err);
      begin
        @(negedge apb_pclk);
        #3.0;
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b1) begin
          fail($sformatf("apb_regs: refused write in its access phase shows pready %b pslverr %b", apb_pready, apb_pslverr));
        end
        pulse_apb_presetn(apb_rst_min_ns());
      end
    join
    commit_open = 1'b0;
    wait_apb_ready();
    apb_wait(3);
    if (!at_apb_fall()) begin
      @(negedge apb_pclk);
    end
    fork
      apb_read(ADDR_STATUS, data);
      begin
        @(negedge apb_pclk);
        #3.0;
        if (apb_pready !== 1'b1 || apb_prdata[3] !== 1'b1) begin
          fail($sformatf("apb_regs: STATUS read in its access phase shows pready %b prdata %h", apb_pready, apb_prdata));
        end
        pulse_apb_presetn(apb_rst_min_ns());
      end
    join
    wait_apb_ready();
    apb_wait(5);
    apb_check(ADDR_CTRL);
    apb_check(ADDR_LEVEL + 12'd4);
    apb_check(ADDR_GAP);
    check_status(1, "apb_regs after APB resets in access phases");
  endtask

  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 32'h1234_5677 ^ (seed * 32'h9e37_79b9);
    if (rng_state == 0) begin
      rng_state = 1;
    end
    watchdog_cycles = 100000;
    expect_rows_valid = 1'b0;
    blank_data_random = 1'b0;
    knot_junk_idle = 1'b0;
    figure_window = 1'b0;
    model_frame_on = 1'b0;
    allow_commit_race = 1'b0;
    commit_open = 1'b0;
    $display("demura_tb: test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period_ns);
    case (test_name)
      "workload": test_workload();
      "model": test_model();
      "vblank_load": test_vblank_load();
      "late_row": test_late_row();
      "clk_reset": test_clk_reset();
      "knot_first": test_knot_first();
      "apb_reset": test_apb_reset();
      "commit_no_vsync": test_commit_no_vsync();
      "late_start": test_late_start();
      "narrow_frame": test_narrow_frame();
      "resets": test_resets();
      "apb_regs": test_apb_regs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(LATENCY + 4);
    finish_bench();
  end

endmodule
