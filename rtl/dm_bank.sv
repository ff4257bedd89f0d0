// Knot row bank: one 512x32 and one 512x16 macro with read priority
//
// Reads always go to the macros at once. A write that meets a read waits in a
// one-word holding register and goes in at the next cycle without a read, so
// no macro ever sees a read and a write together. Read data are captured in a
// register at each macro's outputs, clocked only in the cycle after a read.
module dm_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // read port
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [47:0] rd_data,

  // write port
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [47:0] wr_data,
  input  logic        wr_pending,
  output logic        wr_ready
);

  // holding register
  logic        hold_valid;
  logic [8:0]  hold_addr;
  logic [47:0] hold_data;
  logic        hold_load;

  assign hold_load = !hold_valid && wr_en && rd_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_valid) begin
      if (!rd_en) begin
        hold_valid <= 1'b0;
      end
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end
  end

  // The gate opens on any read while the loader holds a word. That is a
  // superset of hold_load taken from two flip-flops, because the full
  // condition returns from the loader through wr_ready, a long path for a gate
  // whose clock leads its registers.
  logic clk_hold;

  dm_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (rd_en && wr_pending),
    .test_enable (scan_en),
    .gclk        (clk_hold)
  );

  always_ff @(posedge clk_hold or negedge rst_n) begin
    if (!rst_n) begin
      hold_addr <= '0;
      hold_data <= '0;
    end else if (hold_load) begin
      hold_addr <= wr_addr;
      hold_data <= wr_data;
    end
  end

  assign wr_ready = !hold_valid;

  // macro port
  logic        write_now;
  logic [8:0]  write_addr;
  logic [47:0] write_data;
  logic        mem_enable;
  logic [8:0]  mem_addr;

  assign write_now = !rd_en && (hold_valid || wr_en);
  assign write_addr = hold_valid ? hold_addr : wr_addr;
  assign write_data = hold_valid ? hold_data : wr_data;
  assign mem_enable = rd_en || write_now;
  assign mem_addr = rd_en ? rd_addr : write_addr;

  logic [31:0] low_rdata;
  logic [15:0] high_rdata;

  dm_sram_512x32 u_low (
    .clk          (clk),
    .mem_enable   (mem_enable),
    .write_enable (write_now),
    .read_enable  (rd_en),
    .addr         (mem_addr),
    .wdata        (write_data[31:0]),
    .rdata        (low_rdata)
  );

  dm_sram_512x16 u_high (
    .clk          (clk),
    .mem_enable   (mem_enable),
    .write_enable (write_now),
    .read_enable  (rd_en),
    .addr         (mem_addr),
    .wdata        (write_data[47:32]),
    .rdata        (high_rdata)
  );

  // Each macro holds its output until its next read, so its capture register
  // is clocked only in the cycle after a read, through a gate beside its
  // outputs. After a reset of clk alone the register keeps 0 until the next
  // read, where an ungated one would reload the last word. The datapath masks
  // both with the row's valid bit.
  logic        read_done;
  logic        clk_low;
  logic        clk_high;
  logic [31:0] low_data;
  logic [15:0] high_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= rd_en;
    end
  end

  dm_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (clk_low)
  );

  dm_clock_gate u_gate_high (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (clk_high)
  );

  always_ff @(posedge clk_low or negedge rst_n) begin
    if (!rst_n) begin
      low_data <= '0;
    end else begin
      low_data <= low_rdata;
    end
  end

  always_ff @(posedge clk_high or negedge rst_n) begin
    if (!rst_n) begin
      high_data <= '0;
    end else begin
      high_data <= high_rdata;
    end
  end

  assign rd_data = {high_data, low_data};

  // port rules
  always @(posedge clk) begin
    assert (!(rd_en && write_now));
    assert (!(wr_en && hold_valid));
  end

endmodule
