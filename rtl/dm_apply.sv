// Apply: add the correction, clip to the 10-bit range and drive the output
module dm_apply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_p8,
  input  logic [59:0] pixel_p8,
  input  logic [47:0] correction_p8,
  output logic [59:0] pix_out_data
);

  logic [59:0] corrected;

  for (genvar s = 0; s < 6; s++) begin : gen_subpixel
    logic [11:0] total;

    assign total = {2'b00, pixel_p8[s*10 +: 10]} + {{4{correction_p8[s*8+7]}}, correction_p8[s*8 +: 8]};

    assign corrected[s*10 +: 10] = total[11] ? 10'd0 : total[10] ? 10'd1023 : total[9:0];
  end

  // P9 output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_data <= '0;
    end else begin
      pix_out_data <= valid_p8 ? corrected : pixel_p8;
    end
  end

endmodule
