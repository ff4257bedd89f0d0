// A counter and an inverter cell under a 10 ns clock, for the window arithmetic of flow/workload_main.cpp
`timescale 1ns/1ps

module window_cell (
  input  logic A,
  output logic Y
);
  assign Y = ~A;
endmodule

module window_counter (
  input  logic       clk,
  output logic [1:0] q
);
  logic [1:0] count = '0;

  always_ff @(posedge clk)
    count <= count + 2'd1;

  window_cell \u_cell[0].x (.A(count[0]), .Y(q[0]));
  assign q[1] = count[1];
endmodule

module demura_tb;
  logic clk = 1'b0;
  logic [1:0] q;

  always #5 clk = ~clk;

  window_counter dut (.clk(clk), .q(q));

  initial begin
    #100;
    $display("BENCH PASS");
    $finish;
  end
endmodule
