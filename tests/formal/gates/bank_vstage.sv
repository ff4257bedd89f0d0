// The five banks and the vertical stage of release 1.4 against the gated ones
module bank_vstage (
  input logic             clk,
  input logic             rst_n,
  input logic             frame_start,
  input logic             line_start,
  input logic             active,
  input logic [2:0]       line_phase,
  input logic [19:0]      row_select,
  input logic             advance,
  input logic [4:0]       wr_en,
  input logic [8:0]       wr_addr,
  input logic [47:0]      wr_data,
  input logic             wr_pending,
  input logic [5*48-1:0]  read_word
);

  logic             ref_running;
  logic [4:0]       ref_rd_en;
  logic [8:0]       ref_rd_addr;
  logic             ref_column_valid;
  logic [64:0]      ref_column;
  logic [4:0]       ref_wr_ready;

  banks_vstage_ref u_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .frame_start  (frame_start),
    .line_start   (line_start),
    .active       (active),
    .line_phase   (line_phase),
    .row_select   (row_select),
    .advance      (advance),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_pending   (wr_pending),
    .running      (ref_running),
    .rd_en        (ref_rd_en),
    .rd_addr      (ref_rd_addr),
    .column_valid (ref_column_valid),
    .column       (ref_column),
    .wr_ready     (ref_wr_ready)
  );

  logic             gated_running;
  logic [4:0]       gated_rd_en;
  logic [8:0]       gated_rd_addr;
  logic             gated_column_valid;
  logic [64:0]      gated_column;
  logic [4:0]       gated_wr_ready;

  banks_vstage_gated u_gated (
    .clk          (clk),
    .rst_n        (rst_n),
    .frame_start  (frame_start),
    .line_start   (line_start),
    .active       (active),
    .line_phase   (line_phase),
    .row_select   (row_select),
    .advance      (advance),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_pending   (wr_pending),
    .running      (gated_running),
    .rd_en        (gated_rd_en),
    .rd_addr      (gated_rd_addr),
    .column_valid (gated_column_valid),
    .column       (gated_column),
    .wr_ready     (gated_wr_ready)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The loader raises a bank's wr_en only with head_valid, which is
  // wr_pending (proved in loader.sv).
  always_comb begin
    assume (wr_en == '0 || wr_pending);
  end

  // row_select changes only at the edge that starts a line (proved in timing.sv)
  logic [19:0] row_select_last;
  logic        rst_n_last;

  always_ff @(posedge clk) begin
    row_select_last <= row_select;
    rst_n_last <= rst_n;
  end

  always_comb begin
    if (rst_n && rst_n_last && row_select != row_select_last) begin
      assume (line_start);
    end
  end

  // Each macro pair keeps its output until the next read at its pins, and
  // then shows a free word. Both sides see the same macros.
  logic [4:0][47:0] macro_word;
  logic [4:0]       macro_read;

  for (genvar b = 0; b < 5; b++) begin : gen_macro
    assign macro_read[b] = u_ref.gen_bank[b].u_bank.mem_enable && u_ref.gen_bank[b].u_bank.rd_en
                           && !u_ref.gen_bank[b].u_bank.write_now;

    always_ff @(posedge clk) begin
      if (macro_read[b]) begin
        macro_word[b] <= read_word[b*48 +: 48];
      end
    end

    always_comb begin
      assume ({u_ref.gen_bank[b].u_bank.high_rdata, u_ref.gen_bank[b].u_bank.low_rdata} == macro_word[b]);
      assume ({u_gated.gen_bank[b].u_bank.high_rdata, u_gated.gen_bank[b].u_bank.low_rdata} == macro_word[b]);
    end
  end

  // outputs of the vertical stage, the column where it is valid
  always_comb begin
    assert (gated_running == ref_running);
    assert (gated_rd_en == ref_rd_en);
    assert (gated_rd_addr == ref_rd_addr);
    assert (gated_column_valid == ref_column_valid);
    if (ref_column_valid) begin
      assert (gated_column == ref_column);
    end
    assert (gated_wr_ready == ref_wr_ready);
  end

  // macro pins, the address and data where they are used
  for (genvar b = 0; b < 5; b++) begin : gen_pins
    always_comb begin
      assert (u_gated.gen_bank[b].u_bank.mem_enable == u_ref.gen_bank[b].u_bank.mem_enable);
      assert (u_gated.gen_bank[b].u_bank.write_now == u_ref.gen_bank[b].u_bank.write_now);
      assert (u_gated.gen_bank[b].u_bank.rd_en == u_ref.gen_bank[b].u_bank.rd_en);
      if (u_ref.gen_bank[b].u_bank.mem_enable) begin
        assert (u_gated.gen_bank[b].u_bank.mem_addr == u_ref.gen_bank[b].u_bank.mem_addr);
      end
      if (u_ref.gen_bank[b].u_bank.write_now) begin
        assert (u_gated.gen_bank[b].u_bank.write_data == u_ref.gen_bank[b].u_bank.write_data);
      end
    end
  end

  // With CUT_TREE the script cuts the first compression tree of each plane
  // (17 rows to 4), so its output is free on each side. The tree's code is
  // the same in both releases, so equal partial products give equal rows.
`ifdef CUT_TREE
  for (genvar p = 0; p < 5; p++) begin : gen_tree
    always_comb begin
      if (u_gated.u_vstage.gen_plane[p].pp_rows == u_ref.u_vstage.gen_plane[p].pp_rows) begin
        assume (u_gated.u_vstage.gen_plane[p].mid_rows == u_ref.u_vstage.gen_plane[p].mid_rows);
      end
    end
  end
`endif

  // Invariants for the induction, left out by the control runs so that a
  // planted fault shows at the compared outputs. The registers that keep
  // their load condition agree, read_done is the last cycle's read, and a
  // gated capture register agrees with the ungated one once it has captured
  // since the reset.
`ifndef PORTS_ONLY
  logic [4:0] read_last;
  logic [4:0] captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= '0;
      captured <= '0;
    end else begin
      read_last <= ref_rd_en;
      captured <= captured | read_last;
    end
  end

  always_comb begin
    assert (u_gated.u_vstage.held == u_ref.u_vstage.held);
    assert (u_gated.u_vstage.pipe == u_ref.u_vstage.pipe);
    assert (u_gated.u_vstage.next_column == u_ref.u_vstage.next_column);
    assert (u_gated.u_vstage.repeat_first == u_ref.u_vstage.repeat_first);
    assert (u_gated.u_vstage.weight == u_ref.u_vstage.weight);
    assert (u_gated.u_vstage.weight_neg == u_ref.u_vstage.weight_neg);
  end

  // A read issued with a line's rows has been captured when its column
  // enters the datapath, and the datapath's registers agree along the
  // column's way to the window. row_select_last is the line's select, since
  // a change comes only with a line start, which empties the pipe. With the
  // trees cut they let the induction close in two steps, and the whole pair
  // closes without them.
`ifdef CUT_TREE
  function automatic logic [4:0] banks_of(input logic [19:0] select);
    for (int b = 0; b < 5; b++) begin
      banks_of[b] = select[b] | select[5+b] | select[10+b] | select[15+b];
    end
  endfunction

  always_comb begin
    if (u_ref.u_vstage.pipe[0]) begin
      assert (ref_rd_en == banks_of(row_select_last));
    end
    if (u_ref.u_vstage.pipe[1]) begin
      assert (read_last == banks_of(row_select_last));
    end
    if (u_ref.u_vstage.pipe[2]) begin
      assert ((banks_of(row_select_last) & ~captured) == '0);
    end
  end

  for (genvar p = 0; p < 5; p++) begin : gen_plane
    always_comb begin
      if (u_ref.u_vstage.pipe[3]) begin
        assert (u_gated.u_vstage.gen_plane[p].mid_rows_v2 == u_ref.u_vstage.gen_plane[p].mid_rows_v2);
      end
      if (u_ref.u_vstage.pipe[4]) begin
        assert (u_gated.u_vstage.gen_plane[p].sum_v3 == u_ref.u_vstage.gen_plane[p].sum_v3);
        assert (u_gated.u_vstage.gen_plane[p].carry_v3 == u_ref.u_vstage.gen_plane[p].carry_v3);
      end
    end
  end
`endif

  for (genvar b = 0; b < 5; b++) begin : gen_state
    always_comb begin
      assert (u_gated.gen_bank[b].u_bank.hold_valid == u_ref.gen_bank[b].u_bank.hold_valid);
      assert (u_gated.gen_bank[b].u_bank.hold_addr == u_ref.gen_bank[b].u_bank.hold_addr);
      assert (u_gated.gen_bank[b].u_bank.hold_data == u_ref.gen_bank[b].u_bank.hold_data);
      assert (u_gated.gen_bank[b].u_bank.read_done == read_last[b]);
      if (captured[b]) begin
        assert (u_gated.gen_bank[b].u_bank.rd_data == u_ref.gen_bank[b].u_bank.rd_data);
      end
    end
  end
`endif

endmodule

// release 1.4
module banks_vstage_ref (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,
  input  logic             line_start,
  input  logic             active,
  input  logic [2:0]       line_phase,
  input  logic [19:0]      row_select,
  input  logic             advance,
  input  logic [4:0]       wr_en,
  input  logic [8:0]       wr_addr,
  input  logic [47:0]      wr_data,
  input  logic             wr_pending,
  output logic             running,
  output logic [4:0]       rd_en,
  output logic [8:0]       rd_addr,
  output logic             column_valid,
  output logic [64:0]      column,
  output logic [4:0]       wr_ready
);

  logic [5*48-1:0] rd_data;

  for (genvar b = 0; b < 5; b++) begin : gen_bank
    dm_bank_ref u_bank (
      .clk      (clk),
      .rst_n    (rst_n),
      .rd_en    (rd_en[b]),
      .rd_addr  (rd_addr),
      .rd_data  (rd_data[b*48 +: 48]),
      .wr_en    (wr_en[b]),
      .wr_addr  (wr_addr),
      .wr_data  (wr_data),
      .wr_ready (wr_ready[b])
    );
  end

  dm_vstage_ref #(
    .PLANES   (5),
    .CAPACITY (6)
  ) u_vstage (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .frame_start  (frame_start),
    .line_start   (line_start),
    .active       (active),
    .line_phase   (line_phase),
    .row_select   (row_select),
    .advance      (advance),
    .running      (running),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .column_valid (column_valid),
    .column       (column)
  );

endmodule

// release 2.0, scan_en held at 0
module banks_vstage_gated (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,
  input  logic             line_start,
  input  logic             active,
  input  logic [2:0]       line_phase,
  input  logic [19:0]      row_select,
  input  logic             advance,
  input  logic [4:0]       wr_en,
  input  logic [8:0]       wr_addr,
  input  logic [47:0]      wr_data,
  input  logic             wr_pending,
  output logic             running,
  output logic [4:0]       rd_en,
  output logic [8:0]       rd_addr,
  output logic             column_valid,
  output logic [64:0]      column,
  output logic [4:0]       wr_ready
);

  logic [5*48-1:0] rd_data;

  for (genvar b = 0; b < 5; b++) begin : gen_bank
    dm_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .rd_en      (rd_en[b]),
      .rd_addr    (rd_addr),
      .rd_data    (rd_data[b*48 +: 48]),
      .wr_en      (wr_en[b]),
      .wr_addr    (wr_addr),
      .wr_data    (wr_data),
      .wr_pending (wr_pending),
      .wr_ready   (wr_ready[b])
    );
  end

  dm_vstage #(
    .PLANES   (5),
    .CAPACITY (6)
  ) u_vstage (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .frame_start  (frame_start),
    .line_start   (line_start),
    .active       (active),
    .line_phase   (line_phase),
    .row_select   (row_select),
    .advance      (advance),
    .running      (running),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .column_valid (column_valid),
    .column       (column)
  );

endmodule
