CLAMPED_POINTS, RTL: the quantizer's clamp flags and counter, the register
at 0x018 and its read path through the register block and the bridge.
Applied with patch -p1 to a copy of the released sources (make eco-source).

diff -ruN a/rtl/porgy_vfe.sv b/rtl/porgy_vfe.sv
--- a/rtl/porgy_vfe.sv
+++ b/rtl/porgy_vfe.sv
@@ -92,6 +92,7 @@
   logic                          set_saturated;
   logic [INDEX_W-1:0]            last_voxels;
   logic                          last_voxels_load;
+  logic [INDEX_W:0]              clamped_count;
   logic                          host_wgt_req;
   logic                          host_wgt_write;
   logic [9:0]                    host_wgt_addr;
@@ -315,6 +316,7 @@
     .set_saturated   (set_saturated),
     .last_voxels     (last_voxels),
     .last_voxels_load(last_voxels_load),
+    .clamped_count   (clamped_count),
     .wgt_req         (host_wgt_req),
     .wgt_write       (host_wgt_write),
     .wgt_addr        (host_wgt_addr),
@@ -423,6 +425,7 @@
   vfe_quantizer u_quantizer (
     .clk          (front_clk),
     .rst          (front_rst),
+    .tile_init    (tile_init),
     .cfg_origin_x (cfg_origin_x),
     .cfg_origin_y (cfg_origin_y),
     .cfg_origin_z (cfg_origin_z),
@@ -441,7 +444,8 @@
     .key_y        (key_y),
     .key_z        (key_z),
     .key_intensity(key_intensity),
-    .key_index    (key_index)
+    .key_index    (key_index),
+    .clamped_count(clamped_count)
   );
 
   vfe_insert_queue u_insert_queue (
diff -ruN a/rtl/vfe_ahb_bridge.sv b/rtl/vfe_ahb_bridge.sv
--- a/rtl/vfe_ahb_bridge.sv
+++ b/rtl/vfe_ahb_bridge.sv
@@ -47,7 +47,7 @@
 
   assign word = ahb_haddr[6:2];
   assign core_address = (ahb_haddr[15:12] == WEIGHT_BASE[15:12])
-                      | ((ahb_haddr[15:7] == '0) & (word <= REG_LAST_VOXELS[6:2]))
+                      | ((ahb_haddr[15:7] == '0) & (word <= REG_CLAMPED_POINTS[6:2]))
                       | ((ahb_haddr[15:7] == '0) & (word >= REG_ORIGIN_X[6:2]) & (word <= REG_COMMIT[6:2]));
   assign accept = ahb_hsel & ahb_hready & ahb_htrans[1];
 
diff -ruN a/rtl/vfe_host_if.sv b/rtl/vfe_host_if.sv
--- a/rtl/vfe_host_if.sv
+++ b/rtl/vfe_host_if.sv
@@ -44,6 +44,7 @@
   input  logic set_saturated,
   input  logic [10:0] last_voxels,
   input  logic last_voxels_load,
+  input  logic [11:0] clamped_count,
   output logic wgt_req,
   output logic wgt_write,
   output logic [9:0] wgt_addr,
@@ -145,6 +146,7 @@
     .set_saturated(set_saturated),
     .last_voxels(last_voxels),
     .last_voxels_load(last_voxels_load),
+    .clamped_count(clamped_count),
     .wgt_req(wgt_req),
     .wgt_write(wgt_write),
     .wgt_addr(wgt_addr),
diff -ruN a/rtl/vfe_pkg.sv b/rtl/vfe_pkg.sv
--- a/rtl/vfe_pkg.sv
+++ b/rtl/vfe_pkg.sv
@@ -52,6 +52,7 @@
   parameter logic [15:0] REG_INT_ENABLE = 16'h000C;
   parameter logic [15:0] REG_TILE_COUNT = 16'h0010;
   parameter logic [15:0] REG_LAST_VOXELS = 16'h0014;
+  parameter logic [15:0] REG_CLAMPED_POINTS = 16'h0018;
   parameter logic [15:0] REG_ORIGIN_X = 16'h0020;
   parameter logic [15:0] REG_ORIGIN_Y = 16'h0024;
   parameter logic [15:0] REG_ORIGIN_Z = 16'h0028;
diff -ruN a/rtl/vfe_quantizer.sv b/rtl/vfe_quantizer.sv
--- a/rtl/vfe_quantizer.sv
+++ b/rtl/vfe_quantizer.sv
@@ -1,12 +1,14 @@
 // Quantizer: per axis, subtract the tile origin, multiply by the reciprocal
 // voxel size, shift by 16 and clamp to 0..255. The 17x16 multiply is split
 // into two 17x8 products in stage 2, which stage 3 adds and clamps, so no
-// stage carries more than one adder.
+// stage carries more than one adder. Stage 3 also counts the points of the
+// tile that were clamped on any axis, for CLAMPED_POINTS.
 module vfe_quantizer
   import vfe_pkg::*;
 (
   input  logic                   clk,
   input  logic                   rst,
+  input  logic                   tile_init,
 
   // tile configuration
   input  logic [COORD_W-1:0]     cfg_origin_x,
@@ -31,7 +33,8 @@
   output logic [COORD_W-1:0]     key_y,
   output logic [COORD_W-1:0]     key_z,
   output logic [INTENSITY_W-1:0] key_intensity,
-  output logic [INDEX_W-1:0]     key_index
+  output logic [INDEX_W-1:0]     key_index,
+  output logic [INDEX_W:0]       clamped_count
 );
 
   // point fields carried alongside
@@ -57,6 +60,8 @@
 
   logic [2:0][24:0]        sum;
   logic [2:0][7:0]         index;
+  logic [2:0]              below;
+  logic [2:0]              above;
 
   // local copy of the configuration, stable for the whole tile
   always_ff @(posedge clk) begin
@@ -106,9 +111,11 @@
   always_comb begin
     for (int a = 0; a < 3; a++) begin
       sum[a] = s2_high[a] + {{8{s2_low[a][24]}}, s2_low[a][24:8]};
-      if (sum[a][24]) begin
+      below[a] = sum[a][24];
+      above[a] = |sum[a][23:16];
+      if (below[a]) begin
         index[a] = 8'd0;
-      end else if (|sum[a][23:16]) begin
+      end else if (above[a]) begin
         index[a] = 8'd255;
       end else begin
         index[a] = sum[a][15:8];
@@ -133,4 +140,39 @@
     key_index <= s2_point.index;
   end
 
+  // Clamped points of the tile
+  // The index mux's own selects are registered with the key and counted a
+  // stage later, and the upper half of the count takes the lower half's
+  // carry a cycle late, so that neither the index adders nor a twelve-bit
+  // carry chain sit in front of the count. The count is read only at the
+  // end of the tile, long after the last carry has settled.
+  localparam int LOW_W = (INDEX_W + 1) / 2;
+  localparam int HIGH_W = INDEX_W + 1 - LOW_W;
+
+  logic [2:0]        clamped_below;
+  logic [2:0]        clamped_above;
+  logic              clamped;
+  logic              clamped_carry;
+  logic [LOW_W-1:0]  clamped_low;
+  logic [HIGH_W-1:0] clamped_high;
+
+  always_ff @(posedge clk) begin
+    if (rst || tile_init) begin
+      clamped_below <= '0;
+      clamped_above <= '0;
+      clamped_carry <= 1'b0;
+      clamped_low <= '0;
+      clamped_high <= '0;
+    end else begin
+      clamped_below <= {3{s2_valid}} & below;
+      clamped_above <= {3{s2_valid}} & above;
+      clamped_carry <= clamped & (&clamped_low);
+      clamped_low <= clamped_low + LOW_W'(clamped);
+      clamped_high <= clamped_high + HIGH_W'(clamped_carry);
+    end
+  end
+
+  assign clamped = |{clamped_below, clamped_above};
+  assign clamped_count = {clamped_high, clamped_low};
+
 endmodule
diff -ruN a/rtl/vfe_regs.sv b/rtl/vfe_regs.sv
--- a/rtl/vfe_regs.sv
+++ b/rtl/vfe_regs.sv
@@ -38,6 +38,7 @@
   input  logic set_saturated,
   input  logic [10:0] last_voxels,
   input  logic last_voxels_load,
+  input  logic [11:0] clamped_count,
   output logic wgt_req,
   output logic wgt_write,
   output logic [9:0] wgt_addr,
@@ -211,6 +212,7 @@
   logic status_saturated;
   logic [31:0] tile_count;
   logic [10:0] last_voxels_q;
+  logic [11:0] clamped_points;
 
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
@@ -222,6 +224,7 @@
       status_saturated <= 1'b0;
       tile_count <= '0;
       last_voxels_q <= '0;
+      clamped_points <= '0;
       irq_level <= 1'b0;
     end else begin
       if (tile_start) begin
@@ -256,6 +259,7 @@
       end
       if (last_voxels_load) begin
         last_voxels_q <= last_voxels;
+        clamped_points <= clamped_count;
       end
 
       irq_level <= (abort_flag & int_enable[0]) | (status_done & int_enable[1]);
@@ -284,6 +288,7 @@
       REG_INT_ENABLE[15:2]: read_value = {30'd0, int_enable};
       REG_TILE_COUNT[15:2]: read_value = tile_count;
       REG_LAST_VOXELS[15:2]: read_value = {21'd0, last_voxels_q};
+      REG_CLAMPED_POINTS[15:2]: read_value = {20'd0, clamped_points};
       REG_ORIGIN_X[15:2]: read_value = {16'd0, staging.origin_x};
       REG_ORIGIN_Y[15:2]: read_value = {16'd0, staging.origin_y};
       REG_ORIGIN_Z[15:2]: read_value = {16'd0, staging.origin_z};
