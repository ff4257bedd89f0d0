// Load counter bound into the RTL for scripts/gating_loads.py
`timescale 1ns/1ps

module gating_probe #(
  parameter int COUNT = 1
) (
  input logic             clk,
  input logic [COUNT-1:0] enable
);

  // The window bounds are the bench's figures, printed to 0.1 ns or finer, so an edge
  // within 0.05 ns of a bound is taken as on it.
  real   from_ns;
  real   to_ns;
  bit    window_set;
  string scope;

  initial begin
    scope = $sformatf("%m");
    window_set = $value$plusargs("gating_from_ns=%f", from_ns) && $value$plusargs("gating_to_ns=%f", to_ns);
  end

  longint cycles = 0;
  realtime first_ns = 0.0;
  realtime last_ns = 0.0;
  longint loads [COUNT];
  longint changes [COUNT];
  logic [COUNT-1:0] previous;

  initial begin
    for (int i = 0; i < COUNT; i++) begin
      loads[i] = 0;
      changes[i] = 0;
    end
  end

  always @(posedge clk) begin
    if (window_set && $realtime >= from_ns - 0.05 && $realtime < to_ns - 0.05) begin
      for (int i = 0; i < COUNT; i++) begin
        if (enable[i]) begin
          loads[i]++;
        end
        if (cycles > 0 && enable[i] != previous[i]) begin
          changes[i]++;
        end
      end
      previous = enable;
      if (cycles == 0) begin
        first_ns = $realtime;
      end
      last_ns = $realtime;
      cycles++;
    end
  end

  final begin
    $display("GATING_WINDOW %s %0d %0.3f %0.3f", scope, cycles, first_ns, last_ns);
    for (int i = 0; i < COUNT; i++) begin
      $display("GATING %s %0d %0d %0d %0d", scope, i, cycles, loads[i], changes[i]);
    end
  end

endmodule
