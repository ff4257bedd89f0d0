// Horizontal bicubic array: plane offsets of both pixels of a pair
//
// Each of the 2 x PLANES dot products sums four products of a tap weight and
// a window value. The weights are selected in P0 as radix-4 Booth digits. P1
// and P2 compress the partial products to carry-save form, P3 adds and
// rounds, and the offsets are registered in P4 and held through P5.
module dm_harray #(
  parameter int PLANES = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [4:0]              stage_valid,
  input  logic [1:0]              pair_phase,
  input  logic [4*PLANES*13-1:0]  window,
  output logic [2*PLANES*11-1:0]  offsets
);

  localparam int VALUE_BITS = demura_pkg::VERT_BITS;
  localparam int OFFSET_BITS = demura_pkg::OFFSET_BITS;
  localparam int SUM_BITS = 23;
  localparam int DIGITS = 6;
  localparam int PP_ROWS = 4 * DIGITS + 1;
  localparam int MID_ROWS = 4;

  // Booth digits of the weight table
  // The top digit of every weight (-75 to 1024) is 0 or +1, so its negate
  // bit is never set and is not stored.
  function automatic logic [3*DIGITS-2:0] booth_code(input int phase, input int tap);
    logic [11:0] weight;
    logic [12:0] bits;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-2:0] neg;
    int digit;
    weight = demura_pkg::cubic_weight(phase, tap);
    bits = {weight, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      digit = int'(bits[2*i]) + int'(bits[2*i+1]) - 2 * int'(bits[2*i+2]);
      one[i] = (digit == 1) || (digit == -1);
      two[i] = (digit == 2) || (digit == -2);
      if (i < DIGITS - 1) begin
        neg[i] = digit < 0;
      end
    end
    return {neg, two, one};
  endfunction

  // sign handling and rounding constant of one dot product
  function automatic logic [SUM_BITS-1:0] sum_constant();
    longint total;
    total = 2048;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - 4 * (longint'(1) << (13 + 2 * i));
    end
    return SUM_BITS'(total);
  endfunction

  localparam logic [SUM_BITS-1:0] SUM_CONSTANT = sum_constant();

  // stage clocks
  logic clk_p1;
  logic clk_p2;
  logic clk_p3;
  logic clk_p4;
  logic clk_p5;

  dm_clock_gate u_gate_p1 (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gclk        (clk_p1)
  );

  dm_clock_gate u_gate_p2 (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gclk        (clk_p2)
  );

  dm_clock_gate u_gate_p3 (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gclk        (clk_p3)
  );

  dm_clock_gate u_gate_p4 (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gclk        (clk_p4)
  );

  dm_clock_gate u_gate_p5 (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gclk        (clk_p5)
  );

  // P0 weight select, pixel 0 at phase 2q and pixel 1 at 2q + 1
  logic [1:0][3:0][DIGITS-1:0]   weight_one;
  logic [1:0][3:0][DIGITS-1:0]   weight_two;
  logic [1:0][3:0][DIGITS-2:0]   weight_neg;

  for (genvar x = 0; x < 2; x++) begin : gen_code_pixel
    for (genvar t = 0; t < 4; t++) begin : gen_code_tap
      logic [3*DIGITS-2:0] code;

      always_comb begin
        case (pair_phase)
          2'd0: code = booth_code(x, t);
          2'd1: code = booth_code(2 + x, t);
          2'd2: code = booth_code(4 + x, t);
          default: code = booth_code(6 + x, t);
        endcase
      end

      always_ff @(posedge clk_p1 or negedge rst_n) begin
        if (!rst_n) begin
          weight_one[x][t] <= '0;
          weight_two[x][t] <= '0;
          weight_neg[x][t] <= '0;
        end else begin
          weight_one[x][t] <= code[DIGITS-1:0];
          weight_two[x][t] <= code[2*DIGITS-1:DIGITS];
          weight_neg[x][t] <= code[3*DIGITS-2:2*DIGITS];
        end
      end
    end
  end

  // dot products
  for (genvar x = 0; x < 2; x++) begin : gen_pixel
    for (genvar p = 0; p < PLANES; p++) begin : gen_plane
      logic [PP_ROWS*SUM_BITS-1:0]  pp_rows;
      logic [MID_ROWS*SUM_BITS-1:0] mid_rows;
      logic [MID_ROWS*SUM_BITS-1:0] mid_rows_p2;
      logic [2*SUM_BITS-1:0]        cs_rows;
      logic [SUM_BITS-1:0]          sum_p3;
      logic [SUM_BITS-1:0]          carry_p3;
      logic [OFFSET_BITS-1:0]       offset_p4;
      logic [OFFSET_BITS-1:0]       offset_p5;

      // P1 partial products
      for (genvar t = 0; t < 4; t++) begin : gen_tap
        logic [VALUE_BITS:0] value;

        assign value = {window[(t*PLANES+p)*VALUE_BITS+VALUE_BITS-1], window[(t*PLANES+p)*VALUE_BITS +: VALUE_BITS]};

        for (genvar i = 0; i < DIGITS; i++) begin : gen_digit
          logic              one;
          logic              two;
          logic              neg;
          logic [SUM_BITS-1:0] below;
          logic [VALUE_BITS:0] product;
          logic [SUM_BITS-1:0] row;

          assign one = weight_one[x][t][i];
          assign two = weight_two[x][t][i];

          if (i < DIGITS - 1) begin : gen_neg
            assign neg = weight_neg[x][t][i];
          end else begin : gen_pos
            assign neg = 1'b0;
          end

          // The negate bit of the digit below sits in the free column under
          // this row.
          if (i > 0) begin : gen_below
            assign below = SUM_BITS'(weight_neg[x][t][i-1]) << (2 * i - 2);
          end else begin : gen_first
            assign below = '0;
          end

          assign product = (({(VALUE_BITS+1){one}} & value) | ({(VALUE_BITS+1){two}} & {value[VALUE_BITS-1:0], 1'b0})) ^ {(VALUE_BITS+1){neg}};

          assign row = (SUM_BITS'({~product[VALUE_BITS], product[VALUE_BITS-1:0]}) << (2 * i)) | below;

          assign pp_rows[(t*DIGITS+i)*SUM_BITS +: SUM_BITS] = row;
        end
      end

      assign pp_rows[(PP_ROWS-1)*SUM_BITS +: SUM_BITS] = SUM_CONSTANT;

      dm_csa_tree #(
        .ROWS     (PP_ROWS),
        .WIDTH    (SUM_BITS),
        .OUT_ROWS (MID_ROWS)
      ) u_tree_p1 (
        .rows_in  (pp_rows),
        .rows_out (mid_rows)
      );

      always_ff @(posedge clk_p2 or negedge rst_n) begin
        if (!rst_n) begin
          mid_rows_p2 <= '0;
        end else begin
          mid_rows_p2 <= mid_rows;
        end
      end

      // P2 compression to sum and carry
      dm_csa_tree #(
        .ROWS     (MID_ROWS),
        .WIDTH    (SUM_BITS),
        .OUT_ROWS (2)
      ) u_tree_p2 (
        .rows_in  (mid_rows_p2),
        .rows_out (cs_rows)
      );

      always_ff @(posedge clk_p3 or negedge rst_n) begin
        if (!rst_n) begin
          sum_p3 <= '0;
          carry_p3 <= '0;
        end else begin
          sum_p3 <= cs_rows[SUM_BITS-1:0];
          carry_p3 <= cs_rows[2*SUM_BITS-1:SUM_BITS];
        end
      end

      // P3 add, rounding is in the constant row
      always_ff @(posedge clk_p4 or negedge rst_n) begin
        if (!rst_n) begin
          offset_p4 <= '0;
        end else begin
          offset_p4 <= OFFSET_BITS'((sum_p3 + carry_p3) >> (SUM_BITS - OFFSET_BITS));
        end
      end

      // P4 offsets held for the gray stage
      always_ff @(posedge clk_p5 or negedge rst_n) begin
        if (!rst_n) begin
          offset_p5 <= '0;
        end else begin
          offset_p5 <= offset_p4;
        end
      end

      assign offsets[(x*PLANES+p)*OFFSET_BITS +: OFFSET_BITS] = offset_p5;
    end
  end

endmodule
