// Knot row loader
//
// Takes the knot stream, keeps the table position and writes each knot into
// bank row mod 5 at the knot's column. After a frame restart it discards words
// until one marked with knot_first, and each bank carries the row it holds and
// whether that row is complete. Accepted words pass through a two-word queue,
// so knot_ready can come from a register and still lose no word when a bank
// stalls its write port.
module dm_loader (
  input  logic        clk,
  input  logic        rst_n,

  // timing and configuration
  input  logic        frame_start,
  input  logic [7:0]  interval,
  input  logic        cfg_enable,

  // knot stream
  input  logic        knot_valid,
  input  logic        knot_first,
  input  logic [47:0] knot_data,
  output logic        knot_ready,

  // bank write port
  output logic [4:0]  wr_en,
  output logic [8:0]  wr_addr,
  output logic [47:0] wr_data,
  output logic        wr_pending,
  input  logic [4:0]  wr_ready,

  // bank tags
  output logic [39:0] bank_row,
  output logic [4:0]  bank_full,
  output logic        misaligned_event
);

  localparam int BANKS = demura_pkg::BANKS;
  localparam logic [8:0] LAST_COLUMN = 9'(demura_pkg::KNOT_COLS - 1);
  localparam logic [7:0] LAST_ROW = 8'(demura_pkg::KNOT_ROWS - 1);
  localparam logic [2:0] LAST_BANK = 3'(BANKS - 1);

  typedef enum logic [1:0] {
    IDLE,
    SEEK,
    LOAD,
    DONE
  } state_t;

  // table position and bank tags
  typedef struct packed {
    state_t             state;
    logic [7:0]         row;
    logic [8:0]         column;
    logic [2:0]         bank;
    logic [BANKS-1:0]   used;
    logic [BANKS-1:0]   full;
    logic [BANKS*8-1:0] rows;
  } table_t;

  typedef struct packed {
    table_t table_next;
    logic   push;
    logic   misaligned;
    logic   ready;
  } step_t;

  // One edge of the loader for a given outcome of the stream handshake. The
  // ready that it returns is for the cycle after the edge, and uses the
  // interval before the edge, so a bank freed by an interval update shows one
  // cycle late.
  function automatic step_t advance(
    input table_t     now,
    input logic       take,
    input logic       first,
    input logic       restart,
    input logic [7:0] interval_now,
    input logic       enable,
    input logic       space_push,
    input logic       space_hold
  );
    step_t              step;
    state_t             state;
    logic [7:0]         row;
    logic [8:0]         column;
    logic [2:0]         bank;
    logic [BANKS-1:0]   used;
    logic [BANKS-1:0]   full;
    logic [BANKS*8-1:0] rows;
    logic               push;
    logic               misaligned;
    logic [2:0]         following;
    logic               free;

    state = now.state;
    row = now.row;
    column = now.column;
    bank = now.bank;
    used = now.used;
    full = now.full;
    rows = now.rows;
    push = 1'b0;
    misaligned = 1'b0;
    following = (now.bank == LAST_BANK) ? 3'd0 : now.bank + 3'd1;

    // restart, seek and a mark in mid-table
    if (restart || now.state == SEEK || (now.state == LOAD && take && first)) begin
      if (restart || now.state == LOAD) begin
        used = '0;
        full = '0;
      end
      state = SEEK;
      if (take && first) begin
        misaligned = !restart && now.state == LOAD;
        push = 1'b1;
        used[0] = 1'b1;
        full[0] = 1'b0;
        rows[7:0] = '0;
        state = LOAD;
        row = '0;
        column = 9'd1;
        bank = '0;
      end
    end else if (now.state == LOAD && take) begin
      push = 1'b1;

      // Yosys's SystemVerilog reader mis-builds a write to a variable index of
      // a function's local vector, so each bank is written by a constant index
      for (int b = 0; b < BANKS; b++) begin
        if (now.bank == 3'(b) && now.column == '0) begin
          used[b] = 1'b1;
          full[b] = 1'b0;
          rows[b*8 +: 8] = now.row;
        end
        if (now.bank == 3'(b) && now.column == LAST_COLUMN) begin
          full[b] = 1'b1;
        end
      end

      if (now.column == LAST_COLUMN) begin
        column = '0;
        if (now.row == LAST_ROW) begin
          state = DONE;
        end else begin
          row = now.row + 8'd1;
          bank = following;
        end
      end else begin
        column = now.column + 9'd1;
      end
    end

    // bank freedom for the next word
    free = !used[bank] || ({1'b0, rows[bank*8 +: 8]} + 9'd1 < {1'b0, interval_now});

    step.table_next = {state, row, column, bank, used, full, rows};
    step.push = push;
    step.misaligned = misaligned;

    // the shadow enable changes at the restart edge, so ready stays low for
    // one cycle after it rather than follow the enable of the old frame
    step.ready = 1'b0;
    if (!restart && enable && (push ? space_push : space_hold)) begin
      if (state == SEEK) begin
        step.ready = 1'b1;
      end else if (state == LOAD) begin
        step.ready = column != '0 || free;
      end
    end

    return step;
  endfunction

  // write queue, head drives the bank port
  logic        head_valid;
  logic [2:0]  head_bank;
  logic [8:0]  head_addr;
  logic [47:0] head_data;
  logic        tail_valid;
  logic [2:0]  tail_bank;
  logic [8:0]  tail_addr;
  logic [47:0] tail_data;
  logic        pop;
  logic        space_if_push;
  logic        space_if_hold;

  assign pop = head_valid && wr_ready[head_bank];
  assign space_if_push = pop ? !tail_valid : !(tail_valid || head_valid);
  assign space_if_hold = pop || !tail_valid;

  // The three outcomes are worked out from registers alone, so the stream
  // inputs, which arrive late in the cycle, only drive the final select.
  table_t current;
  step_t  step_hold;
  step_t  step_plain;
  step_t  step_mark;
  step_t  step;
  logic   accept;

  assign accept = knot_valid && knot_ready;
  assign step_hold = advance(current, 1'b0, 1'b0, frame_start, interval, cfg_enable, space_if_push, space_if_hold);
  assign step_plain = advance(current, 1'b1, 1'b0, frame_start, interval, cfg_enable, space_if_push, space_if_hold);
  assign step_mark = advance(current, 1'b1, 1'b1, frame_start, interval, cfg_enable, space_if_push, space_if_hold);

  always_comb begin
    if (!accept) begin
      step = step_hold;
    end else if (knot_first) begin
      step = step_mark;
    end else begin
      step = step_plain;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      knot_ready <= 1'b0;
      misaligned_event <= 1'b0;
    end else begin
      current <= step.table_next;
      knot_ready <= step.ready;
      misaligned_event <= step.misaligned;
    end
  end

  assign bank_row = current.rows;
  assign bank_full = current.full;

  // A word is only pushed as row 0, column 0 when marked, so the queue entry
  // is picked by knot_first alone. The queue registers take the bus whenever
  // they are free and their valid bits say whether the word was pushed.
  logic [2:0] push_bank;
  logic [8:0] push_addr;

  assign push_bank = knot_first ? 3'd0 : current.bank;
  assign push_addr = knot_first ? 9'd0 : current.column;

  always_comb begin
    wr_en = '0;
    for (int b = 0; b < BANKS; b++) begin
      wr_en[b] = head_valid && head_bank == 3'(b) && wr_ready[b];
    end
  end

  assign wr_addr = head_addr;
  assign wr_data = head_data;
  assign wr_pending = head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_bank <= '0;
      head_addr <= '0;
      head_data <= '0;
    end else if (pop || !head_valid) begin
      head_valid <= tail_valid || step.push;
      if (tail_valid) begin
        head_bank <= tail_bank;
        head_addr <= tail_addr;
        head_data <= tail_data;
      end else begin
        head_bank <= push_bank;
        head_addr <= push_addr;
        head_data <= knot_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      tail_bank <= '0;
      tail_addr <= '0;
      tail_data <= '0;
    end else if (pop || !tail_valid) begin
      tail_valid <= step.push && (pop ? tail_valid : head_valid);
      tail_bank <= push_bank;
      tail_addr <= push_addr;
      tail_data <= knot_data;
    end
  end

endmodule
