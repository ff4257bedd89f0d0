// Knot row bank: one 512x32 and one 512x16 macro with read priority
//
// Reads always go to the macros at once. A write that meets a read waits in a
// one-word holding register and goes in at the next cycle without a read, so
// no macro ever sees a read and a write together. Read data are captured in a
// register placed at the macro outputs.
module dm_bank (
  input  logic        clk,
  input  logic        rst_n,

  // read port
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [47:0] rd_data,

  // write port
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [47:0] wr_data,
  output logic        wr_ready
);

  // holding register
  logic        hold_valid;
  logic [8:0]  hold_addr;
  logic [47:0] hold_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_addr <= '0;
      hold_data <= '0;
    end else if (hold_valid) begin
      if (!rd_en) begin
        hold_valid <= 1'b0;
      end
    end else if (wr_en && rd_en) begin
      hold_valid <= 1'b1;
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

  // The capture register loads every cycle without an enable, because the
  // macro access time leaves no room for a mux on this path. The macro holds
  // its output until the next read, so rd_data holds too. Before the first
  // read of a bank the output is unknown in simulation, and the datapath masks
  // it with the row's valid bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= {high_rdata, low_rdata};
    end
  end

  // port rules
  always @(posedge clk) begin
    assert (!(rd_en && write_now));
    assert (!(wr_en && hold_valid));
  end

endmodule
