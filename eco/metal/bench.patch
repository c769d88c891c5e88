Testbench change for release 1.4, the metal revision (interface datasheet, sections 3.3, 7.2 and 8.1).
ID reads 0x43484B02 and IDCODE 0x2C4D0001, and x[0] of every run is the sample completed at edge E + 4,
whatever the gap since the last stop. The run registers also reads IDCODE over the TAP. The run
time_base_restart checks the start at every gap from 1 to 30 on channel 1 in short runs, and on every
channel at gaps 1, 2, 5 and 22 to 24, the last three with and without a pile-up at the last sample of
the run before.

diff -ruN a/tb/chukar_runs_pkg.sv b/tb/chukar_runs_pkg.sv
--- a/tb/chukar_runs_pkg.sv
+++ b/tb/chukar_runs_pkg.sv
@@ -142,7 +142,7 @@
 
     // acq_gate is sampled on the rising DCO edge, so a change due within 2 ns of an edge moves
     // to 7 ns after it. The channels then take samples from edge E + 4 to edge F + 1, where E
-    // and F are the first edges that see the gate high and low, except after a short stop
+    // and F are the first edges that see the gate high and low, also after a short stop
     // (start_offsets). A setting written shortly before the gate rises may take effect after
     // the start, at a sample the pins do not fix.
     task set_gate(input bit level);
@@ -1638,16 +1638,20 @@
       logic [31:0] expected[$];
       logic [31:0] masks[$];
       logic [31:0] rx[$];
+      logic [63:0] data;
       longint start;
 
       watchdog_limit = 3ms;
       start_chip();
 
-      // Reset values
+      // Reset values, and the release's IDCODE beside its ID
       #2us;
       expected = '{CHIP_ID, 32'h0, 32'h0, 32'h2, 32'h0, 32'h0, 32'h0};
       masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
       burst_check(ADDR_ID, expected, "registers after reset", masks);
+      jtag.idle(1);
+      jtag.shift_dr(32, 64'h0, data);
+      check_equal(data[31:0], TAP_IDCODE, "IDCODE after reset");
       for (int c = 0; c < 4; c++)
         check_channel_registers(c, '{SHAPE_RESET, 32'h0, 32'h0, 32'(GAIN_RESET), 32'h0, 32'h0, 32'h0, 32'h0,
                                      32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0}, "reset values");
@@ -2993,14 +2997,20 @@
     // samples drain, and the end of memory BIST while acquiring
     // ------------------------------------------------------------------
 
-    localparam int RESTART_RUN = 800;
-
-    int restart_gaps[12]  = '{1, 2, 5, 6, 7, 22, 23, 24, 30, 22, 23, 24};
-    bit restart_tails[12] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0};
-
-    // Chains on every channel, and triggers in the last samples of the run when tail is set
-    task offer_restart_traffic(input longint first, input longint last, input bit tail);
+    localparam int RESTART_RUN       = 800;
+    localparam int RESTART_SWEEP_RUN = 220;
+    localparam int RESTART_SWEEP_GAP = 30;
+
+    int restart_gaps[9]  = '{1, 2, 5, 22, 23, 24, 22, 23, 24};
+    bit restart_tails[9] = '{1, 1, 1, 1, 1, 1, 0, 0, 0};
+
+    // Chains on the given channels, and triggers in the last samples of the run when tail is
+    // set; on channel 1 the last of them is a pile-up
+    task offer_restart_traffic(input longint first, input longint last, input bit tail,
+                               input logic [3:0] channels = 4'hF);
       for (int c = 0; c < 4; c++) begin
+        if (!channels[c])
+          continue;
         if (c == 2)
           adc.add_step(2, settled(2, first) + 10, TIME_HEIGHT);
         else
@@ -3024,10 +3034,23 @@
       end
     endtask
 
-    task start_restart_run(output longint first, output longint last);
+    task start_restart_run(output longint first, output longint last, input int length = RESTART_RUN);
       set_gate(1);
       first = board.gate_change;
-      last = first + RESTART_RUN;
+      last = first + length;
+    endtask
+
+    // TRIGGERS, PILEUPS and EVENTS, the counters that a replay predicts, where read_counts puts
+    // them, then REAL_TIME and LIVE_TIME. The four counters between them are not read, to keep
+    // the frames short, and stand as 0.
+    task read_replay_counts(input int channel, output logic [31:0] counts[$]);
+      logic [31:0] words[$];
+      spi.read_burst(counter_address(channel, 0), COUNTER_EVENTS + 1, counts);
+      while (counts.size() < 7)
+        counts.push_back(32'h0);
+      spi.read_burst(time_address(channel, TIME_REAL), 2, words);
+      foreach (words[i])
+        counts.push_back(words[i]);
     endtask
 
     // Two runs counted from a clear with acquisition stopped. A restart after a gap of g periods
@@ -3035,7 +3058,7 @@
     // for g up to 5.
     task check_two_runs(input longint first1, input longint last1, input shape_t shape1[4], input longint first2,
                         input longint last2, input int gap, input int drop_low[4], input int drop_high[4],
-                        output int discarded[4], output int start_offset[4]);
+                        output int discarded[4], output int start_offset[4], input logic [3:0] channels = 4'hF);
       logic [31:0] counts[$];
       shaper_model run1;
       shaper_model run2;
@@ -3044,10 +3067,12 @@
       string what;
       offsets = start_offsets(gap);
       for (int c = 0; c < 4; c++) begin
-        read_counts(c, counts);
-        matched = 0;
         discarded[c] = -1;
         start_offset[c] = -1;
+        if (!channels[c])
+          continue;
+        read_replay_counts(c, counts);
+        matched = 0;
         for (int drop = drop_low[c]; drop <= drop_high[c] && !matched; drop++)
         foreach (offsets[i]) begin
           run1 = board.replay_run(c, shape1[c], TIME_THRESHOLD, first1, last1 - drop, first1);
@@ -3075,6 +3100,43 @@
       end
     endtask
 
+    // Two runs of the given channels with acq_gate low for gap periods between them, and their
+    // counts against the model
+    task restart_pair(input int gap, input bit tail, input logic [3:0] channels, input int length);
+      longint first1;
+      longint last1;
+      longint first2;
+      longint last2;
+      longint stop_edge;
+      int discarded[4];
+      int start_offset[4];
+      int drop_low[4];
+      int drop_high[4];
+      shape_t shape1[4];
+      clear_counters();
+      shape1 = time_shape;
+      start_restart_run(first1, last1, length);
+      offer_restart_traffic(first1, last1, tail, channels);
+      stop_after(last1);
+      stop_edge = adc.sample_index;
+      adc.wait_sample(stop_edge + gap);
+      start_restart_run(first2, last2, length);
+      if (first2 - 4 - stop_edge != gap)
+        fail($sformatf("bench setup: acq_gate low for %0d periods, planned %0d", first2 - 4 - stop_edge, gap));
+      offer_restart_traffic(first2, last2, 0, channels);
+      stop_after(last2);
+      wait_drained();
+      #1us;
+      drop_low = '{default: (gap < 6) ? 6 - gap : 0};
+      drop_high = drop_low;
+      check_two_runs(first1, last1, shape1, first2, last2, gap, drop_low, drop_high, discarded, start_offset,
+                     channels);
+      for (int c = 0; c < 4; c++)
+        if (channels[c])
+          $display("time_base_restart: gap %0d, tail %0d, channel %0d: x[0] at E + %0d, %0d samples discarded",
+                   gap, tail, c, start_offset[c], discarded[c]);
+    endtask
+
     task run_time_base_restart();
       longint first1;
       longint last1;
@@ -3098,39 +3160,22 @@
       shape_t new_shape;
       shaper_model run;
 
-      watchdog_limit = 2ms;
+      watchdog_limit = 3ms;
       start_chip();
       clear_spectrum();
       setup_time_channels();
       write_ctrl(4'hF, 4'h0, 4'h0);
       #1us;
 
-      // acq_gate low for a gap of 1 to 30 periods between two runs, around the discard and the
-      // gate boundaries, with and without a trigger on the last sample of the first run
-      foreach (restart_gaps[i]) begin
-        clear_counters();
-        shape1 = time_shape;
-        start_restart_run(first1, last1);
-        offer_restart_traffic(first1, last1, restart_tails[i]);
-        stop_after(last1);
-        stop_edge = adc.sample_index;
-        adc.wait_sample(stop_edge + restart_gaps[i]);
-        start_restart_run(first2, last2);
-        if (first2 - 4 - stop_edge != restart_gaps[i])
-          fail($sformatf("bench setup: acq_gate low for %0d periods, planned %0d", first2 - 4 - stop_edge,
-                         restart_gaps[i]));
-        offer_restart_traffic(first2, last2, 0);
-        stop_after(last2);
-        wait_drained();
-        #1us;
-        drop_low = '{default: (restart_gaps[i] < 6) ? 6 - restart_gaps[i] : 0};
-        drop_high = drop_low;
-        check_two_runs(first1, last1, shape1, first2, last2, restart_gaps[i], drop_low, drop_high, discarded,
-                       start_offset);
-        for (int c = 0; c < 4; c++)
-          $display("time_base_restart: gap %0d, tail %0d, channel %0d: x[0] at E + %0d, %0d samples discarded",
-                   restart_gaps[i], restart_tails[i], c, start_offset[c], discarded[c]);
-      end
+      // acq_gate low for every gap of 1 to 30 periods between two short runs of channel 1, the
+      // first ending in a pile-up at its last sample
+      for (int gap = 1; gap <= RESTART_SWEEP_GAP; gap++)
+        restart_pair(gap, 1, 4'b0010, RESTART_SWEEP_RUN);
+
+      // Every channel around the discard, and at the gaps where release 1.3 started either
+      // early or late, with and without triggers on the last samples of the first run
+      foreach (restart_gaps[i])
+        restart_pair(restart_gaps[i], restart_tails[i], 4'hF, RESTART_RUN);
 
       // SHAPE of channel 0 written with its bit 0 just after the last sample of the run
       clear_counters();
diff -ruN a/tb/chukar_tb_pkg.sv b/tb/chukar_tb_pkg.sv
--- a/tb/chukar_tb_pkg.sv
+++ b/tb/chukar_tb_pkg.sv
@@ -50,8 +50,8 @@
   localparam int STATUS_CONFIG_REFUSED = 5;
   localparam int STATUS_BIST_ACTIVE    = 16;
 
-  localparam logic [31:0] CHIP_ID     = 32'h4348_4B01;
-  localparam logic [31:0] TAP_IDCODE  = 32'h1C4D_0001;
+  localparam logic [31:0] CHIP_ID     = 32'h4348_4B02;
+  localparam logic [31:0] TAP_IDCODE  = 32'h2C4D_0001;
   localparam logic [31:0] SHAPE_RESET = 32'h0003_0810;
   localparam int          GAIN_RESET  = 32768;
 
@@ -73,20 +73,13 @@
   endfunction
 
   // Start of a run after a stop of gap edges, as the edges from E to the one that completes
-  // x[0]. A channel whose clock still runs from the stop starts one edge early, and at the gap
-  // after the longest such stop a pile-up at the last sample of the run before decides.
-  localparam int EARLY_START_GAP = 22;
-
+  // x[0]. Release 1.4 holds every start back to E + 4, whatever the gap and the end of the
+  // run before.
   typedef int start_offsets_t[$];
 
   function automatic start_offsets_t start_offsets(int gap);
     start_offsets_t offsets;
-    if (gap <= EARLY_START_GAP)
-      offsets = '{3};
-    else if (gap == EARLY_START_GAP + 1)
-      offsets = '{3, 4};
-    else
-      offsets = '{4};
+    offsets = '{4};
     return offsets;
   endfunction
 
