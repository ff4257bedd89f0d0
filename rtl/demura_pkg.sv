package demura_pkg;

  // knot grid
  localparam int KNOT_COLS = 321;
  localparam int KNOT_ROWS = 181;
  localparam int BANKS = 5;

  // widths
  localparam int KNOT_BITS = 8;
  localparam int WEIGHT_BITS = 12;
  localparam int VERT_BITS = 13;
  localparam int OFFSET_BITS = 11;
  localparam int LEVEL_BITS = 10;
  localparam int GAP_BITS = 16;
  localparam int T_BITS = 11;

  // Catmull-Rom weights at phase k/8, scaled by 1024
  function automatic logic signed [WEIGHT_BITS-1:0] cubic_weight(input int phase, input int tap);
    int k;
    int w;
    k = phase;
    case (tap)
      0: w = -k * k * k + 16 * k * k - 64 * k;
      1: w = 3 * k * k * k - 40 * k * k + 1024;
      2: w = -3 * k * k * k + 32 * k * k + 64 * k;
      default: w = k * k * k - 8 * k * k;
    endcase
    return WEIGHT_BITS'(w);
  endfunction

endpackage
