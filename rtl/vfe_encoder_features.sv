// Feature builder: seven INT8 features of a point and its voxel mean, two stages
module vfe_encoder_features
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [15:0] x,
  input  logic [15:0] y,
  input  logic [15:0] z,
  input  logic [7:0] intensity,
  input  logic [1:0] bank,
  input  logic [7:0] slot,
  input  logic [15:0] mean_x,
  input  logic [15:0] mean_y,
  input  logic [15:0] mean_z,
  input  logic [27:0] shift,
  output logic out_valid,
  output logic [55:0] features,
  output logic [1:0] out_bank,
  output logic [7:0] out_slot,
  output logic saturated
);

  // Arithmetic right shift and clamp to [-128, 127]; bit 8 flags saturation
  function automatic logic [8:0] shift_saturate(input logic signed [16:0] value, input logic [3:0] amount);
    logic signed [16:0] shifted;
    shifted = value >>> amount;
    if (shifted > 17'sd127) begin
      return {1'b1, 8'h7f};
    end
    if (shifted < -17'sd128) begin
      return {1'b1, 8'h80};
    end
    return {1'b0, shifted[7:0]};
  endfunction

  logic [8:0] raw_feature [4];
  logic signed [16:0] offset [3];

  assign raw_feature[0] = shift_saturate({x[15], x}, shift[3:0]);
  assign raw_feature[1] = shift_saturate({y[15], y}, shift[7:4]);
  assign raw_feature[2] = shift_saturate({z[15], z}, shift[11:8]);
  assign raw_feature[3] = shift_saturate({9'd0, intensity}, shift[15:12]);
  assign offset[0] = $signed({x[15], x}) - $signed({mean_x[15], mean_x});
  assign offset[1] = $signed({y[15], y}) - $signed({mean_y[15], mean_y});
  assign offset[2] = $signed({z[15], z}) - $signed({mean_z[15], mean_z});

  // Stage 1: raw features and mean offsets
  logic valid_1;
  logic [31:0] features_1;
  logic saturated_1;
  logic signed [16:0] offset_1 [3];
  logic [1:0] bank_1;
  logic [7:0] slot_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      features_1 <= '0;
      saturated_1 <= 1'b0;
      offset_1[0] <= '0;
      offset_1[1] <= '0;
      offset_1[2] <= '0;
      bank_1 <= '0;
      slot_1 <= '0;
    end else begin
      valid_1 <= in_valid;
      if (in_valid) begin
        features_1 <= {raw_feature[3][7:0], raw_feature[2][7:0], raw_feature[1][7:0], raw_feature[0][7:0]};
        saturated_1 <= raw_feature[0][8] | raw_feature[1][8] | raw_feature[2][8] | raw_feature[3][8];
        offset_1[0] <= offset[0];
        offset_1[1] <= offset[1];
        offset_1[2] <= offset[2];
        bank_1 <= bank;
        slot_1 <= slot;
      end
    end
  end

  // Stage 2: offset features, held until the next point
  logic [8:0] offset_feature [3];

  assign offset_feature[0] = shift_saturate(offset_1[0], shift[19:16]);
  assign offset_feature[1] = shift_saturate(offset_1[1], shift[23:20]);
  assign offset_feature[2] = shift_saturate(offset_1[2], shift[27:24]);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      features <= '0;
      saturated <= 1'b0;
      out_bank <= '0;
      out_slot <= '0;
    end else begin
      out_valid <= valid_1;
      if (valid_1) begin
        features <= {offset_feature[2][7:0], offset_feature[1][7:0], offset_feature[0][7:0], features_1};
        saturated <= saturated_1 | offset_feature[0][8] | offset_feature[1][8] | offset_feature[2][8];
        out_bank <= bank_1;
        out_slot <= slot_1;
      end
    end
  end

endmodule
