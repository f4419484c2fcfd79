--- a/tb/porgy_vfe_tb.sv
+++ b/tb/porgy_vfe_tb.sv
@@ -28,6 +28,10 @@
   localparam logic [31:0] DONE = 32'h4;
   localparam logic [31:0] SATURATED = 32'h8;
   localparam logic [31:0] PHASE = 32'h70;
+  localparam logic [31:0] CLAMPED = 32'h80;
+  localparam logic [31:0] ENABLE_ABORT = 32'h1;
+  localparam logic [31:0] ENABLE_DONE = 32'h2;
+  localparam logic [31:0] ENABLE_CLAMPED = 32'h4;
   localparam int PHASE_IDLE = 0;
   localparam int PHASE_PASS1 = 1;
   localparam int PHASE_PASS2 = 3;
@@ -81,9 +85,14 @@
   localparam int IRQ_DONE_SET = 1;
   localparam int IRQ_DONE_CLEAR = 2;
   localparam int IRQ_ENABLE = 3;
-  localparam int IRQ_CAUSES = 4;
-  localparam string IRQ_CAUSE_NAMES [IRQ_CAUSES] = '{"ABORT clear", "DONE set", "DONE clear", "INT_ENABLE write"};
+  localparam int IRQ_CLAMPED_SET = 4;
+  localparam int IRQ_CLAMPED_CLEAR = 5;
+  localparam int IRQ_CAUSES = 6;
+  localparam string IRQ_CAUSE_NAMES [IRQ_CAUSES] = '{"ABORT clear", "DONE set", "DONE clear", "INT_ENABLE write",
+                                                    "CLAMPED set", "CLAMPED clear"};
   localparam int IRQ_HISTORY = 64;
+  localparam int CLAMPED_REPLAYS = 8;
+  localparam int RELEASE_SEARCH = 64;
 
   real core_period = 1.0;
   real core_period_ps = 1000.0;
@@ -275,7 +284,7 @@
   int timed_case_first = 0;
   int timed_point_edges [8];
   int tile_tlast_delay [MAX_TILES];
-  int aimed_reads_done = 0;
+  int timed_replays = 0;
 
   // Point port closed by a TLAST or a core reset. closed_seq is the tile whose
   // drain (or ABORT) must end first, -1 for none.
@@ -290,6 +299,9 @@
   logic [31:0] int_enable = '0;
   int last_completed_voxels = 0;
   int last_completed_clamped = 0;
+  bit status_clamped = 1'b0;
+  bit firmware_clears_clamped = 1'b0;
+  int seq_clamped_after [MAX_SEQ];
   int errors = 0;
   real core_fall_time = -1.0;
   real core_rise_time = -1.0;
@@ -1342,8 +1354,8 @@
     case ({addr[15:2], 2'b00})
       ID: return 32'hFFFF_FFFF;
       CTRL: return 32'h3;
-      STATUS: return 32'h7F;
-      INT_ENABLE: return 32'h3;
+      STATUS: return 32'hFF;
+      INT_ENABLE: return 32'h7;
       TILE_COUNT: return 32'hFFFF_FFFF;
       LAST_VOXELS: return 32'h7FF;
       CLAMPED_POINTS: return 32'hFFF;
@@ -1483,13 +1495,14 @@
     int_enable = '0;
     last_completed_voxels = 0;
     last_completed_clamped = 0;
+    status_clamped = 1'b0;
   endfunction
 
   task automatic do_check_reset_values();
     reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE);
     reg_expect(CTRL, 32'h3, 32'h0);
-    reg_expect(STATUS, 32'h7F, 32'h0);
-    reg_expect(INT_ENABLE, 32'h3, 32'h0);
+    reg_expect(STATUS, 32'hFF, 32'h0);
+    reg_expect(INT_ENABLE, 32'h7, 32'h0);
     reg_expect(TILE_COUNT, 32'hFFFF_FFFF, 32'h0);
     reg_expect(LAST_VOXELS, 32'h7FF, 32'h0);
     reg_expect(CLAMPED_POINTS, 32'hFFF, 32'h0);
@@ -1573,6 +1586,9 @@
     int first;
     int last;
     int changes;
+    bit clamped_after;
+    bit rises;
+    bit falls;
     t = order[s];
     wait_ended(s);
 
@@ -1583,6 +1599,8 @@
       seq_abort_seen[s] = 1'b1;
       if (status[2] || status[0] || int'(status[6:4]) != PHASE_IDLE)
         fail($sformatf("tile %0d aborted: STATUS %08h, expected idle with DONE and BUSY clear", s, status));
+      if (status[7] !== status_clamped)
+        fail($sformatf("tile %0d aborted: STATUS.CLAMPED %b, expected %b as before the tile", s, status[7], status_clamped));
       reg_read(TILE_COUNT, count);
       if (count !== 32'(tiles_started))
         fail($sformatf("tile %0d aborted: TILE_COUNT %0d, expected %0d", s, count, tiles_started));
@@ -1591,14 +1609,24 @@
       if (int_enable[0] && irq !== 1'b1)
         fail("irq low while STATUS.ABORT is set and enabled");
 
+      // CLAMPED alone, which must leave ABORT
+      if (firmware_clears_clamped) begin
+        reg_write(STATUS, CLAMPED);
+        status_clamped = 1'b0;
+        read_status(status);
+        if (status[7] || !status[1])
+          fail($sformatf("tile %0d aborted: STATUS %08h after writing CLAMPED alone, expected ABORT kept", s, status));
+      end
+
       // Source keeps the next tile waiting; nothing may be taken until ABORT is cleared
       core_cycles(abort_hold_cycles);
       seq_abort_cleared[s] = 1'b1;
+      falls = int_enable[0] && !(status_clamped && int_enable[2]);
       changes = irq_changes;
       write_at(STATUS, ABORT, first, last);
-      if (int_enable[0] && first >= 0)
+      if (falls && first >= 0)
         irq_follows(1'b0, first, last, changes, IRQ_ABORT_CLEAR, "the clear of STATUS.ABORT");
-      else if (int_enable[0])
+      else if (falls)
         wait_irq(1'b0, 8);
       note($sformatf("tile %0d (case tile %0d) aborted as expected, TILE_COUNT %0d", s, t, count));
       return;
@@ -1608,10 +1636,16 @@
       core_cycles(1);
     if (seq_received[s] < tile_voxels[t])
       fail($sformatf("tile %0d: only %0d of %0d voxels after 100,000 cycles", s, seq_received[s], tile_voxels[t]));
+
+    // STATUS.CLAMPED sticks from the first completed tile with clamped points, unless a
+    // test cleared it behind this tile's set
+    clamped_after = seq_clamped_after[s] >= 0 ? seq_clamped_after[s] != 0 : status_clamped || tile_clamped[t] > 0;
+    rises = int_enable[1] || (int_enable[2] && clamped_after);
     load_edge = loading_edge(s);
-    if (int_enable[1] && load_edge >= 0 && irq_at(edge_time(1'b0, load_edge)) === 1'b0)
-      irq_follows(1'b1, load_edge, load_edge, -1, IRQ_DONE_SET, "the set of STATUS.DONE");
-    else if (int_enable[1])
+    if (rises && load_edge >= 0 && irq_at(edge_time(1'b0, load_edge)) === 1'b0)
+      irq_follows(1'b1, load_edge, load_edge, -1, int_enable[1] ? IRQ_DONE_SET : IRQ_CLAMPED_SET,
+                  int_enable[1] ? "the set of STATUS.DONE" : "the set of STATUS.CLAMPED");
+    else if (rises)
       wait_irq(1'b1, 2000);
     do_wait_status(DONE, DONE, 0, 4000, status);
     check_complete(s);
@@ -1636,15 +1670,40 @@
       if (clamped[11:0] !== 12'(tile_clamped[t]))
         fail($sformatf("tile %0d (case tile %0d): CLAMPED_POINTS %0d, expected %0d", s, t, clamped[11:0],
                        tile_clamped[t]));
+      if (status[7] !== clamped_after)
+        fail($sformatf("tile %0d (case tile %0d, %0d clamped points): STATUS.CLAMPED %b, expected %b", s, t,
+                       tile_clamped[t], status[7], clamped_after));
     end
+    status_clamped = clamped_after;
     if (int_enable[1] && irq !== 1'b1)
       fail("irq low while STATUS.DONE is set and enabled");
+    if (int_enable[2] && status_clamped && irq !== 1'b1)
+      fail("irq low while STATUS.CLAMPED is set and enabled");
+
+    // CLAMPED alone first, which must leave DONE and SATURATED
+    if (firmware_clears_clamped) begin
+      falls = int_enable[2] && status_clamped && !int_enable[1];
+      changes = irq_changes;
+      write_at(STATUS, CLAMPED, first, last);
+      status_clamped = 1'b0;
+      if (falls && first >= 0)
+        irq_follows(1'b0, first, last, changes, IRQ_CLAMPED_CLEAR, "the clear of STATUS.CLAMPED");
+      read_status(status);
+      if (status[7] || !status[2] || status[3] !== tile_saturated[t])
+        fail($sformatf("tile %0d: STATUS %08h after writing CLAMPED alone, expected DONE kept, SATURATED %b", s, status,
+                       tile_saturated[t]));
+      if (int_enable[2] && !int_enable[1])
+        wait_irq(1'b0, 8);
+    end
+    falls = int_enable[1] && !next_ended && !(status_clamped && int_enable[2]);
     changes = irq_changes;
     write_at(STATUS, DONE | SATURATED, first, last);
-    if (int_enable[1] && !next_ended && first >= 0)
+    if (falls && first >= 0)
       irq_follows(1'b0, first, last, changes, IRQ_DONE_CLEAR, "the clear of STATUS.DONE");
-    else if (int_enable[1] && !next_ended)
+    else if (falls)
       wait_irq(1'b0, 8);
+    if (int_enable[2] && status_clamped && irq !== 1'b1)
+      fail("irq low after clearing DONE while STATUS.CLAMPED is set and enabled");
     last_completed_voxels = tile_voxels[t];
     last_completed_clamped = tile_clamped[t];
     note($sformatf("tile %0d (case tile %0d) done: %0d voxels, %0d points", s, t, seq_received[s], tile_beats[t]));
@@ -1884,6 +1943,11 @@
     started = tiles_started;
     if (tile_clamped[t] == last_completed_clamped)
       fail($sformatf("flushed tile %0d has the count of the last completed tile, %0d", t, last_completed_clamped));
+    if (status_clamped) begin
+      reg_write(STATUS, CLAMPED);
+      status_clamped = 1'b0;
+    end
+    reg_expect(STATUS, CLAMPED, 32'h0);
     set_run(32'h0);
     released = s + 1;
     core_cycles(40);
@@ -1899,7 +1963,7 @@
     if (!seq_ended[s] || seq_accepted[s] != tile_beats[t])
       fail($sformatf("flush of tile %0d ended after %0d of %0d points", s, seq_accepted[s], tile_beats[t]));
     reg_expect(TILE_COUNT, 32'hFFFF_FFFF, 32'(started));
-    reg_expect(STATUS, BUSY | DONE | PHASE, 32'h0);
+    reg_expect(STATUS, BUSY | DONE | PHASE | CLAMPED, 32'h0);
     reg_expect(LAST_VOXELS, 32'h7FF, 32'(last_completed_voxels));
     reg_read(CLAMPED_POINTS, clamped);
     if (clamped[11:0] !== 12'(last_completed_clamped))
@@ -2024,6 +2088,7 @@
     read_status(status);
     if (status[1] || status[0])
       fail($sformatf("STATUS %08h at the end", status));
+    clamped_sequence();
   endtask
 
   // Staging writes and COMMIT in pass 2, weight window refused during a tile
@@ -2048,7 +2113,7 @@
     reg_write(CLAMPED_POINTS, 32'h555);
     reg_expect(CLAMPED_POINTS, 32'hFFF, 32'h0);
     reg_write(STATUS, 32'hFFFF_FFFF);
-    reg_expect(STATUS, 32'h7F, 32'h0);
+    reg_expect(STATUS, 32'hFF, 32'h0);
     reg_expect(COMMIT, 32'hFFFF_FFFF, 32'h0);
     for (int i = 0; i < 5; i++) begin
       reg_write(unmapped[i], 32'hA5A5_5A5A);
@@ -2456,7 +2521,7 @@
       for (int i = 2; i < 6; i++)
         reg_expect(ORIGIN_X + 16'(4 * i), 32'hFFFF, values[i]);
       reg_expect(CTRL, 32'h3, RUN);
-      reg_expect(INT_ENABLE, 32'h3, 32'h2);
+      reg_expect(INT_ENABLE, 32'h7, 32'h2);
 
       // Read cut at cycle k, then a read in the first cycle after
       transfer_set(0, 1'b0, ORIGIN_Y, '0);
@@ -2482,6 +2547,30 @@
     reg_expect(TILE_COUNT, 32'hFFFF_FFFF, 32'd1);
   endtask
 
+  // First reads of STATUS and INT_ENABLE after a core reset. They may end with ERROR until
+  // the bridge has seen the end, and then return the reset values.
+  task automatic first_after_core_reset();
+    logic [15:0] addresses [2];
+    int tries;
+    addresses = '{STATUS, INT_ENABLE};
+    for (int i = 0; i < 2; i++) begin
+      tries = 0;
+      do begin
+        transfer_set(0, 1'b0, addresses[i], '0);
+        ahb_run(1, 1'b0);
+        tries++;
+      end while (transfer_error[0] && tries < 3);
+      if (transfer_error[0])
+        fail($sformatf("read of %04h: ERROR %0d times after the core reset ended", addresses[i], tries));
+      else if ((transfer_rdata[0] & (i == 0 ? CLAMPED : ENABLE_CLAMPED)) !== 32'h0)
+        fail($sformatf("read of %04h after the core reset: %08h, new bit not cleared", addresses[i], transfer_rdata[0]));
+      else
+        note($sformatf("read of %04h after the core reset: %08h after %0d ERROR", addresses[i], transfer_rdata[0], tries - 1));
+    end
+    if (irq !== 1'b0)
+      fail("irq high after the core reset");
+  endtask
+
   // Judge a core register read that a core reset may have hit
   function automatic void judge_read(int k, logic [15:0] expected);
     if (core_fall_time >= 0.0 && core_fall_time <= transfer_start_time[0] && core_rise_time >= transfer_start_time[0]) begin
@@ -2506,11 +2595,32 @@
     power_up(core_reset_cycles, 2, 32'h3);
     run_sequence(0, order.size() - 1, 1'b1);
 
-    // hresetn alone keeps both counts of the last tile, and a core reset alone clears them
-    if (last_completed_clamped == 0)
+    // hresetn alone keeps both counts of the last tile, STATUS.CLAMPED and INT_ENABLE[2],
+    // and a core reset alone clears them
+    if (last_completed_clamped == 0 || !status_clamped)
       fail("the last tile of the case has no clamped point");
+    if (irq !== 1'b0)
+      fail("irq high with STATUS.CLAMPED set while INT_ENABLE[2] is 0");
+    set_int_enable(ENABLE_ABORT | ENABLE_DONE | ENABLE_CLAMPED);
     hsync();
     ahb_reset(2);
+    fork
+      begin
+        transfer_set(0, 1'b0, STATUS, '0);
+        ahb_run(1, 1'b1);
+        if (transfer_error[0] || transfer_rdata[0][7] !== 1'b1)
+          fail($sformatf("first STATUS read after hresetn alone: %08h, error %b, expected CLAMPED kept", transfer_rdata[0],
+                         transfer_error[0]));
+        else
+          note($sformatf("first STATUS read after hresetn alone: %08h", transfer_rdata[0]));
+      end
+      begin
+        hclk_cycles(3);
+        if (irq !== 1'b1)
+          fail("irq not high three hclk cycles after hresetn alone, with STATUS.CLAMPED set and enabled");
+      end
+    join
+    reg_expect(INT_ENABLE, 32'h7, int_enable);
     reg_expect(LAST_VOXELS, 32'h7FF, 32'(last_completed_voxels));
     reg_read(CLAMPED_POINTS, clamped);
     if (clamped[11:0] !== 12'(last_completed_clamped))
@@ -2518,6 +2628,9 @@
     else
       note($sformatf("CLAMPED_POINTS %0d kept through hresetn", clamped[11:0]));
     core_reset(core_reset_cycles, 0.5);
+    if (irq !== 1'b0)
+      fail("irq high at the end of a core reset");
+    first_after_core_reset();
     recover_core(1'b0);
 
     // Random start states
@@ -2660,8 +2773,10 @@
       tile_tlast_delay[t] = seq_tlast_edge[s] - seq_offer_edge[s];
     end
     aimed_reads(first);
-    if (timed_tiles_checked != tile_total - first + aimed_reads_done)
-      fail($sformatf("%0d of %0d timed tiles checked", timed_tiles_checked, tile_total - first + aimed_reads_done));
+    aimed_status(first);
+    clamped_replays(first);
+    if (timed_tiles_checked != tile_total - first + timed_replays)
+      fail($sformatf("%0d of %0d timed tiles checked", timed_tiles_checked, tile_total - first + timed_replays));
   endtask
 
   // Reads of CLAMPED_POINTS aimed at the edge that loads it (value before the load) and at
@@ -2705,20 +2820,17 @@
     return request;
   endfunction
 
-  task automatic aimed_play(int t, int offset);
-    int s;
+  // Plays timed tile t as seq s and lands one register access at the core edge offset edges
+  // after the one that loads CLAMPED_POINTS. landed is 0, after a failure, where it missed.
+  task automatic aimed_access(int t, int offset, bit write, logic [15:0] addr, logic [31:0] wdata, output int s,
+                              output int load_edge, output bit landed);
     int last_beat;
     int release_edge;
-    int load_edge;
     int request;
-    int expected;
-    logic [31:0] data;
+    landed = 1'b0;
     s = add_seq(t);
     program_config(t);
     last_beat = int'(edge_memory[tile_edge_base[t] + tile_timed_beats[t] - 1][23:0]);
-    expected = offset == 0 ? last_completed_clamped : tile_clamped[t];
-    if (last_completed_clamped == tile_clamped[t])
-      fail($sformatf("aimed tile %0d: the counts before and after the load are both %0d", s, tile_clamped[t]));
 
     // Release at the first edge that, with the delay from offer to TLAST seen in the tile's
     // first play, puts the target edge where a request can be acknowledged
@@ -2731,45 +2843,343 @@
     #(core_period * 0.05);
     released = s + 1;
     wait_ended(s);
+    timed_replays++;
 
     load_edge = seq_tlast_edge[s] + last_beat + LOAD_AFTER_LAST_BEAT;
     request = request_edge_for(load_edge + offset);
     if (request < 0) begin
-      fail($sformatf("aimed tile %0d: TLAST %0d edges after the offer instead of %0d, so no read can be acknowledged at edge %0d",
+      fail($sformatf("aimed tile %0d: TLAST %0d edges after the offer instead of %0d, so no access can be acknowledged at edge %0d",
                      s, seq_tlast_edge[s] - seq_offer_edge[s], tile_tlast_delay[t], load_edge + offset));
-      finish_tile(s);
       return;
     end
 
     // The address phase ends at the hclk edge before the request rises, so the master
     // starts one edge earlier
     if (hclk_edge_count > request - 2) begin
-      fail($sformatf("aimed tile %0d: hclk edge %0d has passed before the read could start", s, request - 2));
-      finish_tile(s);
+      fail($sformatf("aimed tile %0d: hclk edge %0d has passed before the access could start", s, request - 2));
       return;
     end
     while (hclk_edge_count < request - 2)
       @(posedge hclk);
     #(HCLK_DRIVE * 2.0);
-    transfer_set(0, 1'b0, CLAMPED_POINTS, '0);
+    transfer_set(0, write, addr, wdata);
     ahb_run(1, 1'b0);
-    data = transfer_rdata[0];
     if (transfer_error[0] || transfer_start_edge[0] != request - 1 || !bus_last_checked || bus_last_delayed
         || bus_last_acknowledge != load_edge + offset)
-      fail($sformatf("aimed tile %0d: read of CLAMPED_POINTS not acknowledged at core edge %0d (address phase to hclk edge %0d, expected %0d, acknowledge %0d%s%s)",
-                     s, load_edge + offset, transfer_start_edge[0], request - 1, bus_last_acknowledge,
-                     transfer_error[0] ? ", ERROR" : "", bus_last_delayed ? ", held for the previous acknowledge" : ""));
-    else if (data[11:0] !== 12'(expected) && offset == 0)
-      fail($sformatf("aimed tile %0d: read of CLAMPED_POINTS acknowledged at the loading edge %0d returned %0d, expected %0d from before the load",
-                     s, load_edge, data[11:0], expected));
-    else if (data[11:0] !== 12'(expected))
-      fail($sformatf("aimed tile %0d: read of CLAMPED_POINTS acknowledged %0d edges after the loading edge %0d returned %0d, expected the new value %0d",
-                     s, offset, load_edge, data[11:0], expected));
+      fail($sformatf("aimed tile %0d: %s of %04h not acknowledged at core edge %0d (address phase to hclk edge %0d, expected %0d, acknowledge %0d%s%s)",
+                     s, write ? "write" : "read", addr, load_edge + offset, transfer_start_edge[0], request - 1,
+                     bus_last_acknowledge, transfer_error[0] ? ", ERROR" : "",
+                     bus_last_delayed ? ", held for the previous acknowledge" : ""));
     else
-      note($sformatf("aimed tile %0d: read acknowledged %0d edges after the loading edge %0d (last beat at %0d) returned %0d",
-                     s, offset, load_edge, seq_tlast_edge[s] + last_beat, data[11:0]));
-    aimed_reads_done++;
+      landed = 1'b1;
+  endtask
+
+  task automatic aimed_play(int t, int offset);
+    int s;
+    int load_edge;
+    int expected;
+    bit landed;
+    logic [31:0] data;
+    expected = offset == 0 ? last_completed_clamped : tile_clamped[t];
+    if (last_completed_clamped == tile_clamped[t])
+      fail($sformatf("aimed tile %0d: the counts before and after the load are both %0d", order.size(), tile_clamped[t]));
+    aimed_access(t, offset, 1'b0, CLAMPED_POINTS, '0, s, load_edge, landed);
+    data = transfer_rdata[0];
+    if (landed) begin
+      if (data[11:0] !== 12'(expected) && offset == 0)
+        fail($sformatf("aimed tile %0d: read of CLAMPED_POINTS acknowledged at the loading edge %0d returned %0d, expected %0d from before the load",
+                       s, load_edge, data[11:0], expected));
+      else if (data[11:0] !== 12'(expected))
+        fail($sformatf("aimed tile %0d: read of CLAMPED_POINTS acknowledged %0d edges after the loading edge %0d returned %0d, expected the new value %0d",
+                       s, offset, load_edge, data[11:0], expected));
+      else
+        note($sformatf("aimed tile %0d: read acknowledged %0d edges after the loading edge %0d (last beat at %0d) returned %0d",
+                       s, offset, load_edge, load_edge - LOAD_AFTER_LAST_BEAT, data[11:0]));
+    end
+    finish_tile(s);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // STATUS.CLAMPED and its interrupt
+
+  function automatic void irq_still(logic level, int changes_before, string during);
+    if (irq !== level || irq_changes != changes_before)
+      fail($sformatf("irq is %b after %0d changes %s, expected to stay %b", irq, irq_changes - changes_before, during, level));
+  endfunction
+
+  // A write whose acknowledge edge the irq checks need
+  task automatic timed_write(logic [15:0] addr, logic [31:0] data, output int first, output int last);
+    write_at(addr, data, first, last);
+    if (first < 0)
+      fail($sformatf("write of %08h to %04h: the core edge of its acknowledge cannot be told", data, addr));
+  endtask
+
+  task automatic set_int_enable(logic [31:0] value);
+    int first;
+    int last;
+    int changes;
+    logic was_high;
+    logic now_high;
+    was_high = status_clamped && int_enable[2];
+    now_high = status_clamped && value[2];
+    changes = irq_changes;
+    timed_write(INT_ENABLE, value, first, last);
+    int_enable = value;
+    if (now_high != was_high && first >= 0)
+      irq_follows(now_high, first, last, changes, IRQ_ENABLE, $sformatf("INT_ENABLE written with %0h", value));
+    else if (now_high == was_high) begin
+      hclk_cycles(4);
+      irq_still(now_high, changes, $sformatf("after INT_ENABLE written with %0h", value));
+    end
+  endtask
+
+  task automatic clear_clamped();
+    int first;
+    int last;
+    int changes;
+    bit fall;
+    fall = status_clamped && int_enable[2];
+    changes = irq_changes;
+    timed_write(STATUS, CLAMPED, first, last);
+    status_clamped = 1'b0;
+    if (fall && first >= 0)
+      irq_follows(1'b0, first, last, changes, IRQ_CLAMPED_CLEAR, "STATUS written with CLAMPED");
+    reg_expect(STATUS, CLAMPED, 32'h0);
+  endtask
+
+  // Accesses aimed at the edge that sets STATUS.CLAMPED in timed tiles. Reads there and at
+  // the edge after tell the value before the set from the one after. A clearing write there
+  // loses to the set, and one at the edge after holds. irq is timed on each change.
+  task automatic aimed_status(int first);
+    int tiles [$];
+    int plain;
+    int s;
+    int load_edge;
+    int changes;
+    bit landed;
+    logic [31:0] saved_enable;
+    logic [31:0] status;
+    plain = -1;
+    for (int t = first; t < tile_total; t++)
+      if (tile_beats[t] >= 8 && tile_timed_beats[t] == 4 * tile_beats[t] && timed_banks(t) == 4'hF
+          && !tile_timed_gaps[t]) begin
+        if (tile_clamped[t] > 0)
+          tiles.push_back(t);
+        else if (plain < 0)
+          plain = t;
+      end
+    if (tiles.size() < 2 || plain < 0) begin
+      fail("the timed case has no two tiles with clamped points and one without to aim STATUS accesses at");
+      return;
+    end
+    saved_enable = int_enable;
+
+    // A clamping tile with INT_ENABLE at 0 sets the bit and raises no irq
+    set_int_enable(32'h0);
+    clear_clamped();
+    changes = irq_changes;
+    s = add_seq(tiles[0]);
+    run_sequence(s, s, 1'b1);
+    timed_replays++;
+    hclk_cycles(8);
+    irq_still(1'b0, changes, "through a clamping tile with INT_ENABLE at 0");
+    reg_expect(STATUS, CLAMPED, CLAMPED);
+
+    // INT_ENABLE[2] raises and drops irq, and the W1C drops it
+    set_int_enable(ENABLE_CLAMPED);
+    set_int_enable(32'h0);
+    set_int_enable(ENABLE_CLAMPED);
+    clear_clamped();
+
+    // Read at the setting edge: the value from before; irq rises after that edge
+    changes = irq_changes;
+    aimed_access(tiles[0], 0, 1'b0, STATUS, '0, s, load_edge, landed);
+    status = transfer_rdata[0];
+    if (landed && status[7] !== 1'b0)
+      fail($sformatf("aimed tile %0d: read of STATUS acknowledged at the setting edge %0d returned %08h, expected CLAMPED clear from before",
+                     s, load_edge, status));
+    else if (landed)
+      note($sformatf("aimed tile %0d: read of STATUS acknowledged at the setting edge %0d returned %08h", s, load_edge, status));
     finish_tile(s);
+    irq_follows(1'b1, load_edge, load_edge, changes, IRQ_CLAMPED_SET, "the set of STATUS.CLAMPED");
+
+    // Clearing write at the setting edge with the bit already set: the set wins, irq stays
+    changes = irq_changes;
+    aimed_access(tiles[1], 0, 1'b1, STATUS, CLAMPED, s, load_edge, landed);
+    reg_read(STATUS, status);
+    if (landed && status[7] !== 1'b1)
+      fail($sformatf("aimed tile %0d: STATUS %08h after a CLAMPED clear acknowledged at the setting edge %0d, where the set wins",
+                     s, status, load_edge));
+    else if (landed)
+      note($sformatf("aimed tile %0d: CLAMPED clear acknowledged at the setting edge %0d, STATUS reads %08h", s, load_edge, status));
+    finish_tile(s);
+    irq_still(1'b1, changes, "through a clear that the set won");
+
+    // The same from a clear bit: the set wins and irq rises after the setting edge
+    clear_clamped();
+    changes = irq_changes;
+    aimed_access(tiles[0], 0, 1'b1, STATUS, CLAMPED, s, load_edge, landed);
+    reg_read(STATUS, status);
+    if (landed && status[7] !== 1'b1)
+      fail($sformatf("aimed tile %0d: STATUS %08h after a CLAMPED clear acknowledged at the setting edge %0d from a clear bit, where the set wins",
+                     s, status, load_edge));
+    else if (landed)
+      note($sformatf("aimed tile %0d: CLAMPED clear acknowledged at the setting edge %0d from a clear bit, STATUS reads %08h", s,
+                     load_edge, status));
+    finish_tile(s);
+    irq_follows(1'b1, load_edge, load_edge, changes, IRQ_CLAMPED_SET, "the set of STATUS.CLAMPED against a clear");
+
+    // A tile without clamped points sets nothing, and the clear at its loading edge holds
+    changes = irq_changes;
+    aimed_access(plain, 0, 1'b1, STATUS, CLAMPED, s, load_edge, landed);
+    seq_clamped_after[s] = 0;
+    reg_read(STATUS, status);
+    if (landed && status[7] !== 1'b0)
+      fail($sformatf("aimed tile %0d: STATUS %08h after a CLAMPED clear acknowledged at the loading edge %0d of a tile without clamped points",
+                     s, status, load_edge));
+    else if (landed)
+      note($sformatf("aimed tile %0d: CLAMPED clear acknowledged at the loading edge %0d of a tile without clamped points, STATUS reads %08h",
+                     s, load_edge, status));
+    finish_tile(s);
+    irq_follows(1'b0, load_edge, load_edge, changes, IRQ_CLAMPED_CLEAR, "a CLAMPED clear at the loading edge of a tile without clamped points");
+
+    // Read at the edge after the set: the new value
+    changes = irq_changes;
+    aimed_access(tiles[1], 1, 1'b0, STATUS, '0, s, load_edge, landed);
+    status = transfer_rdata[0];
+    if (landed && status[7] !== 1'b1)
+      fail($sformatf("aimed tile %0d: read of STATUS acknowledged the edge after the setting edge %0d returned %08h, expected CLAMPED set",
+                     s, load_edge, status));
+    else if (landed)
+      note($sformatf("aimed tile %0d: read of STATUS acknowledged the edge after the setting edge %0d returned %08h", s, load_edge,
+                     status));
+    finish_tile(s);
+    irq_follows(1'b1, load_edge, load_edge, changes, IRQ_CLAMPED_SET, "the set of STATUS.CLAMPED");
+
+    // Clearing write the edge after the set: the clear holds. irq stays low with
+    // INT_ENABLE[2] at 0, as the bit is up for one cycle only.
+    set_int_enable(32'h0);
+    clear_clamped();
+    changes = irq_changes;
+    aimed_access(tiles[0], 1, 1'b1, STATUS, CLAMPED, s, load_edge, landed);
+    seq_clamped_after[s] = 0;
+    reg_read(STATUS, status);
+    if (landed && status[7] !== 1'b0)
+      fail($sformatf("aimed tile %0d: STATUS %08h after a CLAMPED clear acknowledged the edge after the setting edge %0d",
+                     s, status, load_edge));
+    else if (landed)
+      note($sformatf("aimed tile %0d: CLAMPED clear acknowledged the edge after the setting edge %0d, STATUS reads %08h", s,
+                     load_edge, status));
+    finish_tile(s);
+    irq_still(1'b0, changes, "through a tile with INT_ENABLE at 0");
+
+    if (int_enable != saved_enable)
+      set_int_enable(saved_enable);
+  endtask
+
+  function automatic int irq_phases(int cause);
+    int phases;
+    phases = 0;
+    for (int b = 0; b < PHASE_BINS; b++)
+      phases += int'(irq_timed[cause][b]);
+    return phases;
+  endfunction
+
+  // Timed tiles with clamped points played again with INT_ENABLE at ABORT and CLAMPED, so that
+  // the set of STATUS.CLAMPED raises irq on its own. We stop once that set has been timed at as
+  // many phases as the set of STATUS.DONE, and move each release by up to RELEASE_SEARCH edges
+  // to put the setting edge, predicted from the tile's first play, in a phase not yet timed.
+  task automatic clamped_replays(int first);
+    int tiles [$];
+    int tile;
+    int s;
+    int setting_delay;
+    int release_edge;
+    logic [31:0] saved_enable;
+    for (int t = first; t < tile_total; t++)
+      if (tile_clamped[t] > 0 && tile_beats[t] >= 8 && tile_timed_beats[t] == 4 * tile_beats[t]
+          && timed_banks(t) == 4'hF && !tile_timed_gaps[t])
+        tiles.push_back(t);
+    if (tiles.size() == 0) begin
+      fail("the timed case has no tile with clamped points to time the set of STATUS.CLAMPED alone");
+      return;
+    end
+    saved_enable = int_enable;
+    if (status_clamped)
+      clear_clamped();
+    set_int_enable(ENABLE_ABORT | ENABLE_CLAMPED);
+    firmware_clears_clamped = 1'b1;
+
+    for (int i = 0; i < CLAMPED_REPLAYS && irq_phases(IRQ_CLAMPED_SET) < irq_phases(IRQ_DONE_SET); i++) begin
+      tile = tiles[i % tiles.size()];
+      s = add_seq(tile);
+      program_config(tile);
+      setting_delay = tile_tlast_delay[tile] + LOAD_AFTER_LAST_BEAT
+                      + int'(edge_memory[tile_edge_base[tile] + tile_timed_beats[tile] - 1][23:0]);
+      release_edge = core_edge_count + 4;
+      for (int n = release_edge; n < core_edge_count + 4 + RELEASE_SEARCH; n++)
+        if (!irq_timed[IRQ_CLAMPED_SET][phase_bin(n + setting_delay)]) begin
+          release_edge = n;
+          break;
+        end
+      random_state = 32'h9E37_79B9 ^ (32'(timed_seed) * 32'h0001_0DCD) ^ (32'(tile - timed_case_first + 1) * 32'h2C1B_3C6D);
+      while (core_edge_count < release_edge)
+        @(posedge core_clk);
+      #(core_period * 0.05);
+      released = s + 1;
+      timed_replays++;
+      finish_tile(s);
+    end
+    firmware_clears_clamped = 1'b0;
+    if (int_enable != saved_enable)
+      set_int_enable(saved_enable);
+  endtask
+
+  // STATUS.CLAMPED through a clamping tile, an abort and a tile without clamped points,
+  // first with firmware clearing it after each tile, then left to stick
+  task automatic clamped_sequence();
+    int tiles [3];
+    int s;
+    int changes;
+    logic [31:0] status;
+    tiles = '{-1, -1, -1};
+    for (int t = 0; t < tile_total; t++) begin
+      if (!tile_aborted[t] && tile_clamped[t] > 0 && (tiles[0] < 0 || tile_beats[t] < tile_beats[tiles[0]]))
+        tiles[0] = t;
+      if (tile_aborted[t])
+        tiles[1] = t;
+      if (!tile_aborted[t] && tile_clamped[t] == 0 && (tiles[2] < 0 || tile_beats[t] < tile_beats[tiles[2]]))
+        tiles[2] = t;
+    end
+    if (tiles[0] < 0 || tiles[1] < 0 || tiles[2] < 0) begin
+      fail("case lacks a completed tile with clamped points, an aborted tile or a completed tile without clamped points");
+      return;
+    end
+    set_int_enable(ENABLE_ABORT | ENABLE_CLAMPED);
+    for (int round = 0; round < 2; round++) begin
+      firmware_clears_clamped = round == 0;
+      for (int i = 0; i < 3; i++) begin
+        changes = irq_changes;
+        s = add_seq(tiles[i]);
+        run_sequence(s, s, 1'b1);
+        read_status(status);
+        if (status[7] !== status_clamped)
+          fail($sformatf("tile %0d (case tile %0d, %0d clamped points, aborted %b): STATUS.CLAMPED %b, expected %b", s,
+                         tiles[i], tile_clamped[tiles[i]], tile_aborted[tiles[i]], status[7], status_clamped));
+        if (i == 2)
+          irq_still(status_clamped, changes, "through a tile without clamped points");
+        else if (irq !== status_clamped)
+          fail($sformatf("irq %b with STATUS %08h and INT_ENABLE %0h", irq, status, int_enable));
+      end
+      if (round == 0)
+        note($sformatf("STATUS.CLAMPED %b after case tiles %0d, %0d and %0d, cleared after each", status_clamped,
+                       tiles[0], tiles[1], tiles[2]));
+      else
+        note($sformatf("STATUS.CLAMPED %b after case tiles %0d, %0d and %0d, never cleared", status_clamped, tiles[0],
+                       tiles[1], tiles[2]));
+    end
+    firmware_clears_clamped = 1'b0;
+    clear_clamped();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2792,6 +3202,7 @@
       seq_last_out_time[s] = -1.0;
       seq_offer_edge[s] = -1;
       seq_tlast_edge[s] = -1;
+      seq_clamped_after[s] = -1;
     end
     for (int t = 0; t < MAX_TILES; t++)
       tile_tlast_delay[t] = -1;
