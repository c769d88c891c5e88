diff -ruN a/rtl/bank_pipeline.sv b/rtl/bank_pipeline.sv
--- a/rtl/bank_pipeline.sv
+++ b/rtl/bank_pipeline.sv
@@ -192,9 +192,11 @@
   clear_alone: assert property (@(posedge clk) disable iff (!rst_n)
     clearing |-> !read_issue && !u_event && !l_event && !r_event);
 
-  // Forwarding: an event that read in the slot after an earlier event of the same bin writes one more
+  // Forwarding: an event that read in the slot after an earlier event of the same bin writes one more,
+  // with the whole history out of reset
   forwarding_rule: assert property (@(posedge clk) disable iff (!rst_n)
-    counted && $past(counted, 2) && ({mem_address, mem_write_high} == $past({mem_address, mem_write_high}, 2))
+    $past(rst_n, 1) && $past(rst_n, 2)
+    && counted && $past(counted, 2) && ({mem_address, mem_write_high} == $past({mem_address, mem_write_high}, 2))
     |-> mem_data == saturating_increment($past(mem_data, 2)));
 
 endmodule
diff -ruN a/rtl/cal_histogram.sv b/rtl/cal_histogram.sv
--- a/rtl/cal_histogram.sv
+++ b/rtl/cal_histogram.sv
@@ -316,9 +316,11 @@
   assign busy = queue_valid[0] || read_pending || fit_pending || clear_pending || clearing || mem_enable
                 || l_event || l_readout || l_fit || u_event || u_readout || u_fit || bist_enable;
 
-  // Forwarding: an event that read in the slot after an earlier event of the same bin writes one more
+  // Forwarding: an event that read in the slot after an earlier event of the same bin writes one more,
+  // with the whole history out of reset
   forwarding_rule: assert property (@(posedge clk) disable iff (!rst_n)
-    $past(u_event, 1) && $past(u_event, 3) && $past(u_address, 1) == $past(u_address, 3)
+    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
+    && $past(u_event, 1) && $past(u_event, 3) && $past(u_address, 1) == $past(u_address, 3)
     |-> mem_data == saturating_increment($past(mem_data, 2)));
 
   writes_in_write_slots: assert property (@(posedge clk) disable iff (!rst_n)
diff -ruN a/rtl/channel.sv b/rtl/channel.sv
--- a/rtl/channel.sv
+++ b/rtl/channel.sv
@@ -113,26 +113,43 @@
 
   // SHAPE is held by the register file and announced by a toggle. THRESHOLD
   // and bl_shift come without a write strobe, so a change of either is caught
-  // here, held and announced by the threshold toggle.
+  // here, held and announced by the threshold toggle. A toggle flips again
+  // only once the level that the ADC side loaded last has come back through
+  // its synchronizer, so that no flip is taken back while adc_dco is stopped
+  // and nothing samples the toggle. A SHAPE write made before then is kept
+  // pending and announced when the level has come back; a change of THRESHOLD
+  // or bl_shift made before then stays a change, and is held and announced
+  // then, so that the held words never change while a load is in flight.
   logic        shape_toggle;
   logic        threshold_toggle;
+  logic        shape_seen_core;
+  logic        threshold_seen_core;
+  logic        shape_busy;
+  logic        threshold_busy;
+  logic        shape_write_pending;
   logic        threshold_change;
   logic [15:0] threshold_held;
   logic [3:0]  baseline_shift_held;
 
+  assign shape_busy = shape_toggle != shape_seen_core;
+  assign threshold_busy = threshold_toggle != threshold_seen_core;
   assign threshold_change = (threshold != threshold_held) | (baseline_shift != baseline_shift_held);
 
   always_ff @(posedge core_clk or negedge core_chip_rst_n) begin
     if (!core_chip_rst_n) begin
       shape_toggle <= 1'b0;
+      shape_write_pending <= 1'b0;
       threshold_toggle <= 1'b0;
       threshold_held <= '0;
       baseline_shift_held <= '0;
     end else begin
-      if (shape_write) begin
+      if (shape_busy) begin
+        shape_write_pending <= shape_write_pending | shape_write;
+      end else if (shape_write | shape_write_pending) begin
         shape_toggle <= ~shape_toggle;
+        shape_write_pending <= 1'b0;
       end
-      if (threshold_change) begin
+      if (threshold_change & ~threshold_busy) begin
         threshold_toggle <= ~threshold_toggle;
         threshold_held <= threshold;
         baseline_shift_held <= baseline_shift;
@@ -291,6 +308,27 @@
     end
   end
 
+  // The levels last loaded, back to the core side
+  synchronizer #(
+    .WIDTH  (1),
+    .STAGES (2)
+  ) u_shape_seen_core (
+    .clk   (core_clk),
+    .rst_n (core_chip_rst_n),
+    .d     (shape_seen),
+    .q     (shape_seen_core)
+  );
+
+  synchronizer #(
+    .WIDTH  (1),
+    .STAGES (2)
+  ) u_threshold_seen_core (
+    .clk   (core_clk),
+    .rst_n (core_chip_rst_n),
+    .d     (threshold_seen),
+    .q     (threshold_seen_core)
+  );
+
   // ------------------------------------------------------------------
   // Capture and shaper
   // ------------------------------------------------------------------
diff -ruN a/rtl/remap_lane.sv b/rtl/remap_lane.sv
--- a/rtl/remap_lane.sv
+++ b/rtl/remap_lane.sv
@@ -183,9 +183,11 @@
   assign hist_valid = out_event & {CHANNELS{out_fresh}};
   assign busy       = m1_event | m2_event | d_event | out_event;
 
-  // Fixed latency from pop to the bank queue when the lane never holds
+  // Fixed latency from pop to the bank queue when the lane never holds, with
+  // the whole history out of reset
   pop_to_queue: assert property (@(posedge clk) disable iff (!rst_n)
-    $past(|event_pop && !hold_pops, 4) && $past(advance, 3) && $past(advance, 2) && $past(advance && in_range, 1)
+    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
+    && $past(|event_pop && !hold_pops, 4) && $past(advance, 3) && $past(advance, 2) && $past(advance && in_range, 1)
     |-> out_fresh && out_valid);
 
   // One event per lane and cycle
diff -ruN a/rtl/sum_spectrum.sv b/rtl/sum_spectrum.sv
--- a/rtl/sum_spectrum.sv
+++ b/rtl/sum_spectrum.sv
@@ -236,16 +236,19 @@
       (lane_hit[b] || readout_issue[b] || clearing) |-> gate_enable[b]);
 
     // Latency: an event that meets no other work of its bank in stage Q is written within five cycles,
-    // which with the four lane stages makes at most ten after the pop.
+    // which with the four lane stages makes at most ten after the pop; the history that each check
+    // reads lies out of reset.
     for (genvar l = 0; l < LANES; l++) begin : gen_latency
       assign alone[b][l] = request[b] == (LANES'(1) << l) && !queue_busy[b] && !readout_wake[b] && !bist_enable;
 
       latency_read_slot: assert property (@(posedge clk) disable iff (!rst_n)
-        $past(alone[b][l] && read_slot[b], 4) && !$past(holding[l], 5)
+        $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
+        && $past(alone[b][l] && read_slot[b], 4) && !$past(holding[l], 5)
         |-> u_pipeline.counted && {u_pipeline.mem_address, u_pipeline.mem_write_high} == $past(request_bin[l], 4));
 
       latency_write_slot: assert property (@(posedge clk) disable iff (!rst_n)
-        $past(alone[b][l] && !read_slot[b], 5) && !$past(holding[l], 6)
+        $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, 6)
+        && $past(alone[b][l] && !read_slot[b], 5) && !$past(holding[l], 6)
         |-> u_pipeline.counted && {u_pipeline.mem_address, u_pipeline.mem_write_high} == $past(request_bin[l], 5));
     end
 
