// Quantizer: per axis, subtract the tile origin, multiply by the reciprocal
// voxel size, shift by 16 and clamp to 0..255. The 17x16 multiply is split
// into two 17x8 products in stage 2, which stage 3 adds and clamps, so no
// stage carries more than one adder. Stage 3 also counts the points of the
// tile that were clamped on any axis, for CLAMPED_POINTS.
module vfe_quantizer
  import vfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   tile_init,

  // tile configuration
  input  logic [COORD_W-1:0]     cfg_origin_x,
  input  logic [COORD_W-1:0]     cfg_origin_y,
  input  logic [COORD_W-1:0]     cfg_origin_z,
  input  logic [15:0]            cfg_recip_x,
  input  logic [15:0]            cfg_recip_y,
  input  logic [15:0]            cfg_recip_z,

  // stage 0
  input  logic                   pt_valid,
  input  logic [COORD_W-1:0]     pt_x,
  input  logic [COORD_W-1:0]     pt_y,
  input  logic [COORD_W-1:0]     pt_z,
  input  logic [INTENSITY_W-1:0] pt_intensity,
  input  logic [INDEX_W-1:0]     pt_index,

  // stage 3
  output logic                   key_valid,
  output logic [KEY_W-1:0]       key,
  output logic [COORD_W-1:0]     key_x,
  output logic [COORD_W-1:0]     key_y,
  output logic [COORD_W-1:0]     key_z,
  output logic [INTENSITY_W-1:0] key_intensity,
  output logic [INDEX_W-1:0]     key_index,
  output logic [INDEX_W:0]       clamped_count
);

  // point fields carried alongside
  typedef struct packed {
    logic [COORD_W-1:0]     x;
    logic [COORD_W-1:0]     y;
    logic [COORD_W-1:0]     z;
    logic [INTENSITY_W-1:0] intensity;
    logic [INDEX_W-1:0]     index;
  } point_t;

  logic [2:0][COORD_W-1:0] origin;
  logic [2:0][15:0]        recip;

  logic                    s1_valid;
  point_t                  s1_point;
  logic [2:0][16:0]        s1_offset;

  logic                    s2_valid;
  point_t                  s2_point;
  logic [2:0][24:0]        s2_low;
  logic [2:0][24:0]        s2_high;

  logic [2:0][24:0]        sum;
  logic [2:0][7:0]         index;
  logic [2:0]              below;
  logic [2:0]              above;

  // local copy of the configuration, stable for the whole tile
  always_ff @(posedge clk) begin
    if (rst) begin
      origin <= '0;
      recip <= '0;
    end else begin
      origin <= {cfg_origin_z, cfg_origin_y, cfg_origin_x};
      recip <= {cfg_recip_z, cfg_recip_y, cfg_recip_x};
    end
  end

  // stage 1: offset from the origin
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pt_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_point <= '{x: pt_x, y: pt_y, z: pt_z, intensity: pt_intensity, index: pt_index};
    s1_offset[0] <= {pt_x[15], pt_x} - {origin[0][15], origin[0]};
    s1_offset[1] <= {pt_y[15], pt_y} - {origin[1][15], origin[1]};
    s1_offset[2] <= {pt_z[15], pt_z} - {origin[2][15], origin[2]};
  end

  // stage 2: partial products by reciprocal byte
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_point <= s1_point;
    for (int a = 0; a < 3; a++) begin
      s2_low[a] <= $signed({{8{s1_offset[a][16]}}, s1_offset[a]}) * $signed({17'd0, recip[a][7:0]});
      s2_high[a] <= $signed({{8{s1_offset[a][16]}}, s1_offset[a]}) * $signed({17'd0, recip[a][15:8]});
    end
  end

  // stage 3: product bits [32:8], then clamp bits [32:16] to 0..255
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      sum[a] = s2_high[a] + {{8{s2_low[a][24]}}, s2_low[a][24:8]};
      below[a] = sum[a][24];
      above[a] = |sum[a][23:16];
      if (below[a]) begin
        index[a] = 8'd0;
      end else if (above[a]) begin
        index[a] = 8'd255;
      end else begin
        index[a] = sum[a][15:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    key <= {index[2], index[1], index[0]};
    key_x <= s2_point.x;
    key_y <= s2_point.y;
    key_z <= s2_point.z;
    key_intensity <= s2_point.intensity;
    key_index <= s2_point.index;
  end

  // Clamped points of the tile
  // The index mux's own selects are registered with the key and counted a
  // stage later, and the upper half of the count takes the lower half's
  // carry a cycle late, so that neither the index adders nor a twelve-bit
  // carry chain sit in front of the count. The count is read only at the
  // end of the tile, long after the last carry has settled.
  localparam int LOW_W = (INDEX_W + 1) / 2;
  localparam int HIGH_W = INDEX_W + 1 - LOW_W;

  logic [2:0]        clamped_below;
  logic [2:0]        clamped_above;
  logic              clamped;
  logic              clamped_carry;
  logic [LOW_W-1:0]  clamped_low;
  logic [HIGH_W-1:0] clamped_high;

  always_ff @(posedge clk) begin
    if (rst || tile_init) begin
      clamped_below <= '0;
      clamped_above <= '0;
      clamped_carry <= 1'b0;
      clamped_low <= '0;
      clamped_high <= '0;
    end else begin
      clamped_below <= {3{s2_valid}} & below;
      clamped_above <= {3{s2_valid}} & above;
      clamped_carry <= clamped & (&clamped_low);
      clamped_low <= clamped_low + LOW_W'(clamped);
      clamped_high <= clamped_high + HIGH_W'(clamped_carry);
    end
  end

  assign clamped = |{clamped_below, clamped_above};
  assign clamped_count = {clamped_high, clamped_low};

endmodule
