// Video timing: input registers, line and pair counters, sync delay line
//
// We count the pairs of a line from its HSYNC leading edge and the lines with
// DE from the VSYNC leading edge. At each HSYNC leading edge the line's knot
// interval and phase are set and the four knot rows are looked up in the bank
// tags, once for the whole line. DE, HSYNC, VSYNC and the valid flag of the
// correction pass through the same ten stages as the pixels.
module dm_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pixel in and sync out
  input  logic [59:0] pix_in_data,
  input  logic        pix_in_de,
  input  logic        pix_in_hsync,
  input  logic        pix_in_vsync,
  output logic [59:0] pixel_p0,
  output logic        pix_out_de,
  output logic        pix_out_hsync,
  output logic        pix_out_vsync,

  // configuration
  input  logic        active,
  input  logic        cfg_enable,
  input  logic        primed,

  // frame and line
  output logic        frame_start,
  output logic [7:0]  interval,
  output logic [2:0]  line_phase,
  output logic        line_start,
  input  logic [39:0] bank_row,
  input  logic [4:0]  bank_full,
  output logic [19:0] row_select,
  output logic        late_event,

  // pairs
  output logic [1:0]  pair_phase,
  output logic        advance,
  output logic [8:0]  stage_valid
);

  localparam int LAST_ROW = demura_pkg::KNOT_ROWS - 1;

  // P0 input registers
  logic de_p0;
  logic hsync_p0;
  logic vsync_p0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_p0 <= '0;
      de_p0 <= 1'b0;
      hsync_p0 <= 1'b0;
      vsync_p0 <= 1'b0;
    end else begin
      pixel_p0 <= pix_in_data;
      de_p0 <= pix_in_de;
      hsync_p0 <= pix_in_hsync;
      vsync_p0 <= pix_in_vsync;
    end
  end

  // sync delay line P1 to P9
  logic [9:1] de_delay;
  logic [9:1] hsync_delay;
  logic [9:1] vsync_delay;
  logic [8:1] valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      de_delay <= '0;
      hsync_delay <= '0;
      vsync_delay <= '0;
      valid_delay <= '0;
    end else begin
      de_delay <= {de_delay[8:1], de_p0};
      hsync_delay <= {hsync_delay[8:1], hsync_p0};
      vsync_delay <= {vsync_delay[8:1], vsync_p0};
      valid_delay <= {valid_delay[7:1], stage_valid[0]};
    end
  end

  assign pix_out_de = de_delay[9];
  assign pix_out_hsync = hsync_delay[9];
  assign pix_out_vsync = vsync_delay[9];
  // a line with a knot row that is not valid passes unchanged, as in bypass
  logic line_missing;

  assign stage_valid = {valid_delay, de_p0 & active & !line_missing};

  // leading edges, seen with P0 against P1
  logic hsync_start;

  assign hsync_start = hsync_p0 & ~hsync_delay[1];
  assign frame_start = vsync_p0 & ~vsync_delay[1];

  // line count of the line that starts now
  logic [10:0] line_count;
  logic        line_had_de;
  logic [10:0] next_line;
  logic [7:0]  next_interval;

  always_comb begin
    if (frame_start) begin
      next_line = '0;
    end else if (line_had_de && line_count != '1) begin
      next_line = line_count + 11'd1;
    end else begin
      next_line = line_count;
    end
  end

  assign next_interval = next_line[10:3];

  // rows of the new line and their banks
  logic [19:0] next_select;

  for (genvar t = 0; t < 4; t++) begin : gen_row
    logic [9:0] row;
    logic [7:0] clamped;

    assign row = 10'(next_interval) + 10'(t) - 10'd1;
    assign clamped = row[9] ? 8'd0 : (row > 10'(LAST_ROW)) ? 8'(LAST_ROW) : row[7:0];

    for (genvar b = 0; b < 5; b++) begin : gen_bank
      assign next_select[t*5+b] = bank_full[b] && bank_row[b*8 +: 8] == clamped && !frame_start;
    end
  end

  // line state, updated at the edge after the HSYNC leading edge and clocked
  // only then and at a frame restart
  logic clk_line;

  dm_clock_gate u_gate_line (
    .clk         (clk),
    .enable      (hsync_start || frame_start),
    .test_enable (scan_en),
    .gclk        (clk_line)
  );

  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
      interval <= '0;
      line_phase <= '0;
      row_select <= '0;
      line_missing <= 1'b0;
    end else if (hsync_start) begin
      line_count <= next_line;
      interval <= next_interval;
      line_phase <= next_line[2:0];
      row_select <= next_select;
      line_missing <= (next_select[4:0] == '0) || (next_select[9:5] == '0) || (next_select[14:10] == '0) || (next_select[19:15] == '0);
    end else begin
      // otherwise the gate opened for a frame restart
      line_count <= '0;
      interval <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_had_de <= 1'b0;
    end else if (hsync_start || frame_start) begin
      line_had_de <= 1'b0;
    end else if (de_p0) begin
      line_had_de <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b0;
    end else begin
      line_start <= hsync_start;
    end
  end

  // pair phase within the knot interval
  logic pair_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_phase <= '0;
      pair_started <= 1'b0;
    end else if (hsync_start) begin
      pair_phase <= '0;
      pair_started <= 1'b0;
    end else if (de_p0) begin
      pair_phase <= pair_phase + 2'd1;
      pair_started <= 1'b1;
    end
  end

  // the window moves on as the first pair of an interval enters P1
  assign advance = de_p0 && pair_started && pair_phase == 2'd0;

  // late rows, reported at the first DE of the line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_event <= 1'b0;
    end else begin
      late_event <= de_p0 && !pair_started && line_missing && cfg_enable && primed;
    end
  end

endmodule
