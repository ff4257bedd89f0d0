// The gray stage's pixel ring against the shift register of release 1.4, at P1 and P8
module gray_ring (
  input logic        clk,
  input logic        rst_n,
  input logic [7:1]  stage_valid,
  input logic [59:0] pixel_p0,
  input logic [49:0] cfg_levels,
  input logic [63:0] cfg_gaps,
  input logic [109:0] offsets
);

  logic [59:0] ref_pixel_p8;

  dm_gray_ref #(
    .PLANES (5)
  ) u_ref (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .stage_valid   (stage_valid),
    .pixel_p0      (pixel_p0),
    .cfg_levels    (cfg_levels),
    .cfg_gaps      (cfg_gaps),
    .offsets       (offsets),
    .pixel_p8      (ref_pixel_p8),
    .correction_p8 ()
  );

  logic [59:0] gated_pixel_p8;

  dm_gray #(
    .PLANES (5)
  ) u_gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .stage_valid   (stage_valid),
    .pixel_p0      (pixel_p0),
    .cfg_levels    (cfg_levels),
    .cfg_gaps      (cfg_gaps),
    .offsets       (offsets),
    .pixel_p8      (gated_pixel_p8),
    .correction_p8 ()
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

  // the two taps
  always_comb begin
    assert (gated_pixel_p8 == ref_pixel_p8);
    assert (u_gated.pixel_p1 == u_ref.pixel_delay[1]);
  end

  // Invariants for the induction, left out by the control runs so that a
  // planted fault shows at the compared outputs. The slot is one-hot, and
  // the entry d places behind it holds P(d+1), so the slot itself holds P8.
`ifndef PORTS_ONLY
  always_comb begin
    assert (u_gated.ring_slot != 0 && (u_gated.ring_slot & (u_gated.ring_slot - 1)) == 0);
  end

  for (genvar e = 0; e < 7; e++) begin : gen_entry
    for (genvar d = 1; d <= 7; d++) begin : gen_age
      always_comb begin
        if (u_gated.ring_slot[e]) begin
          assert (u_gated.ring[(e + 7 - d) % 7] == u_ref.pixel_delay[d+1]);
        end
      end
    end
  end
`endif

endmodule
