diff --git a/rtl/vfe_regs.sv b/rtl/vfe_regs.sv
index 01ea056..fd69b8e 100644
--- a/rtl/vfe_regs.sv
+++ b/rtl/vfe_regs.sv
@@ -207,8 +207,9 @@ module vfe_regs
   end
 
   // Control and status
-  logic [1:0] int_enable;
+  logic [2:0] int_enable;
   logic status_done;
+  logic status_clamped;
   logic status_saturated;
   logic [31:0] tile_count;
   logic [10:0] last_voxels_q;
@@ -222,6 +223,7 @@ module vfe_regs
       abort_flag <= 1'b0;
       status_done <= 1'b0;
       status_saturated <= 1'b0;
+      status_clamped <= 1'b0;
       tile_count <= '0;
       last_voxels_q <= '0;
       clamped_points <= '0;
@@ -238,7 +240,7 @@ module vfe_regs
         ctrl_flush <= 1'b0;
       end
       if (write_int_enable) begin
-        int_enable <= hold_wdata[1:0];
+        int_enable <= hold_wdata[2:0];
       end
 
       // Sticky status: a set in the cycle of a clear wins
@@ -257,12 +259,18 @@ module vfe_regs
       end else if (write_status && hold_wdata[3]) begin
         status_saturated <= 1'b0;
       end
+      if (last_voxels_load && clamped_count != '0) begin
+        status_clamped <= 1'b1;
+      end else if (write_status && hold_wdata[7]) begin
+        status_clamped <= 1'b0;
+      end
       if (last_voxels_load) begin
         last_voxels_q <= last_voxels;
         clamped_points <= clamped_count;
       end
 
-      irq_level <= (abort_flag & int_enable[0]) | (status_done & int_enable[1]);
+      irq_level <= (abort_flag & int_enable[0]) | (status_done & int_enable[1])
+                 | (status_clamped & int_enable[2]);
     end
   end
 
@@ -284,8 +292,8 @@ module vfe_regs
     case (hold_addr)
       REG_ID[15:2]: read_value = ID_VALUE;
       REG_CTRL[15:2]: read_value = {30'd0, ctrl_flush, ctrl_run};
-      REG_STATUS[15:2]: read_value = {25'd0, sts_phase, status_saturated, status_done, abort_flag, sts_busy};
-      REG_INT_ENABLE[15:2]: read_value = {30'd0, int_enable};
+      REG_STATUS[15:2]: read_value = {24'd0, status_clamped, sts_phase, status_saturated, status_done, abort_flag, sts_busy};
+      REG_INT_ENABLE[15:2]: read_value = {29'd0, int_enable};
       REG_TILE_COUNT[15:2]: read_value = tile_count;
       REG_LAST_VOXELS[15:2]: read_value = {21'd0, last_voxels_q};
       REG_CLAMPED_POINTS[15:2]: read_value = {20'd0, clamped_points};
