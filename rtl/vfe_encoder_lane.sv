// One output channel lane: products, two-stage sum with bias, ReLU, shift and clamp
module vfe_encoder_lane
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [55:0] features,
  input  logic [55:0] weights,
  input  logic [15:0] bias,
  input  logic [4:0] out_shift,
  output logic [15:0] result,
  output logic saturated
);

  // Seven products of at most 2^14 and a 16-bit bias stay within 19 bits
  localparam int ACC_W = 19;

  // Products
  logic signed [15:0] product [FEATURES];
  logic signed [15:0] bias_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < FEATURES; i++) begin
        product[i] <= '0;
      end
      bias_1 <= '0;
    end else begin
      for (int i = 0; i < FEATURES; i++) begin
        product[i] <= $signed(features[8*i +: 8]) * $signed(weights[8*i +: 8]);
      end
      bias_1 <= $signed(bias);
    end
  end

  // Partial sums
  logic signed [ACC_W-2:0] sum_low;
  logic signed [ACC_W-2:0] sum_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_low <= '0;
      sum_high <= '0;
    end else begin
      sum_low <= (ACC_W-1)'(product[0]) + (ACC_W-1)'(product[1]) + (ACC_W-1)'(product[2]) + (ACC_W-1)'(product[3]);
      sum_high <= (ACC_W-1)'(product[4]) + (ACC_W-1)'(product[5]) + (ACC_W-1)'(product[6]) + (ACC_W-1)'(bias_1);
    end
  end

  // Accumulator
  logic signed [ACC_W-1:0] acc;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc <= '0;
    end else begin
      acc <= ACC_W'(sum_low) + ACC_W'(sum_high);
    end
  end

  // ReLU, shift and clamp to INT16
  logic [ACC_W-2:0] shifted;

  assign shifted = acc[ACC_W-1] ? '0 : acc[ACC_W-2:0] >> out_shift;
  assign saturated = shifted > (ACC_W-1)'(32767);
  assign result = saturated ? 16'h7fff : shifted[15:0];

endmodule
