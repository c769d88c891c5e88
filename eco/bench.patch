Testbench change for the REAL_TIME and LIVE_TIME counters (0x70 + 2c, 0x71 + 2c).
The model counts real and live samples and takes acq_gate at its pin timing, the existing
counter checks read both counters where the model predicts them, and the run time_base is added.

diff -ruN a/tb/adc_source.sv b/tb/adc_source.sv
--- a/tb/adc_source.sv
+++ b/tb/adc_source.sv
@@ -48,7 +48,7 @@
     if (stimulus != null) begin
       if (board != null)
         for (int c = 0; c < 4; c++)
-          board.sample(c, current[c], current_over[c]);
+          board.sample(c, current[c], current_over[c], stimulus.sample_index);
       stimulus.sample_index++;
       for (int c = 0; c < 4; c++)
         current[c] = stimulus.next_value(c, stimulus.sample_index, current_over[c]);
diff -ruN a/tb/chukar_runs_pkg.sv b/tb/chukar_runs_pkg.sv
--- a/tb/chukar_runs_pkg.sv
+++ b/tb/chukar_runs_pkg.sv
@@ -41,6 +41,7 @@
         "bist":        run_bist();
         "registers":   run_registers();
         "calibration": run_calibration();
+        "time_base":   run_time_base();
         default:       fail($sformatf("unknown run '%s'", name));
       endcase
     endtask
@@ -114,11 +115,30 @@
       pins.rst_n = 1;
       board.reset();
       board.gate = pins.acq_gate;
+      board.gate_before = pins.acq_gate;
     endtask
 
+    // Last write of CTRL.enable, CTRL.soft_reset or SHAPE per channel
+    realtime setting_time[4] = '{default: -1ms};
+
+    // acq_gate is sampled on the rising DCO edge, so a change due within 2 ns of an edge moves
+    // to 7 ns after it. The channels then take samples from edge E + 4 to edge F + 1, where E
+    // and F are the first edges that see the gate high and low. A setting written shortly
+    // before the gate rises may take effect after the start, at a sample the pins do not fix.
     task set_gate(input bit level);
+      realtime since;
+      since = $realtime - adc.first_rise;
+      since = since - adc.dco_period * $floor(since / adc.dco_period);
+      if (since < 2ns)
+        #(7ns - since);
+      else if (since > 18ns)
+        #(adc.dco_period - since + 7ns);
+      if (level)
+        for (int c = 0; c < 4; c++)
+          if ($realtime - setting_time[c] < 400ns)
+            board.time_exact[c] = 0;
       pins.acq_gate = level;
-      board.gate = level;
+      board.schedule_gate(level, level ? adc.sample_index + 4 : adc.sample_index + 2);
       board.update_acquisition();
     endtask
 
@@ -137,12 +157,14 @@
       board.gain[channel] = gain;
       board.offset[channel] = offset;
       board.restart(channel);
+      setting_time[channel] = $realtime;
     endtask
 
     task write_shape(input int channel, input shape_t shape);
       reg_write(channel_address(channel, CHANNEL_SHAPE), shape_word(shape));
       board.shaper[channel].shape = shape;
       board.restart(channel);
+      setting_time[channel] = $realtime;
     endtask
 
     task write_offset(input int channel, input int offset);
@@ -155,6 +177,8 @@
       for (int c = 0; c < 4; c++) begin
         if (soft_reset[c] && !board.soft_reset[c])
           void'(board.discard_held(c));
+        if (enable[c] != board.enable[c] || soft_reset[c] != board.soft_reset[c])
+          setting_time[c] = $realtime;
         board.enable[c] = enable[c];
         board.soft_reset[c] = soft_reset[c];
         board.hist_enable[c] = hist_enable[c];
@@ -251,6 +275,13 @@
       check_equal(words[COUNTER_OUT_OF_RANGE], board.out_of_range[channel], {name, "OUT_OF_RANGE"});
       if (board.hist_tracked)
         check_equal(words[COUNTER_SKIPPED], board.skipped[channel], {name, "SKIPPED"});
+      if (board.time_exact[channel]) begin
+        spi.read_burst(time_address(channel, TIME_REAL), 2, words);
+        check_equal(words[TIME_REAL], board.shaper[channel].real_time, {name, "REAL_TIME"});
+        check_equal(words[TIME_LIVE], board.shaper[channel].live_time, {name, "LIVE_TIME"});
+      end else begin
+        $display("%sREAL_TIME and LIVE_TIME not predicted since a restart or clear in acquisition", name);
+      end
     endtask
 
     task check_all_counters();
@@ -1605,7 +1636,8 @@
       // Unmapped addresses read 0
       check_zero('h07, 9, "unmapped");
       check_zero('h4D, 3, "unmapped");
-      check_zero('h70, 4, "unmapped");
+      check_zero('h70, 8, "REAL_TIME and LIVE_TIME after reset");
+      check_zero('h78, 4, "unmapped");
       check_zero('hFE, 4, "unmapped");
       check_zero('h0FFF, 1, "unmapped");
       check_zero('h1800, 1, "unmapped");
@@ -1718,6 +1750,7 @@
       // Counter clear leaves the spectrum
       clear_counters();
       check_zero('h50, 32, "counters after CMD.clear_counters");
+      check_zero('h70, 8, "REAL_TIME and LIVE_TIME after CMD.clear_counters");
       reg_check(ADDR_EVENTS_COUNTED, 32'h0, "EVENTS_COUNTED after CMD.clear_counters");
       check_spectrum_lines();
 
@@ -2221,6 +2254,342 @@
         fail($sformatf("calibration: channel %0d did not complete a fit", channel));
     endtask
 
+    // ------------------------------------------------------------------
+    // Run time_base: REAL_TIME and LIVE_TIME over acquisition start and stop, pile-up chains at
+    // four shapes, a counter clear, a soft reset, a SHAPE restart and rst_n in mid-traffic
+    // ------------------------------------------------------------------
+
+    localparam int TIME_THRESHOLD = 100;
+    localparam int TIME_HEIGHT    = 300;
+
+    shape_t time_shape[4];
+
+    // Chain spacing below k + m and above the fast length, so that each step triggers
+    int time_spacing[4] = '{6, 3, 60, 2};
+    int time_period[4]  = '{80, 40, 700, 10};
+
+    // One assignment per channel because the sign-off simulator evaluates only the first
+    // call in an assignment pattern of function calls and leaves the others zero.
+    function void reset_time_shapes();
+      time_shape[0] = make_shape(16, 8, 2, 0);
+      time_shape[1] = make_shape(5, 3, 2, 0);
+      time_shape[2] = make_shape(200, 55, 4, 0);
+      time_shape[3] = make_shape(1, 0, 1, 0);
+    endfunction
+
+    task setup_time_channels();
+      reset_time_shapes();
+      for (int c = 0; c < 4; c++) begin
+        adc.set_base(c, 1000);
+        configure_channel(c, time_shape[c], TIME_THRESHOLD, 0, 32768, 0);
+      end
+    endtask
+
+    // Groups of an isolated pulse, a chain of two and a chain of three from sample first on,
+    // with a preamplifier reset ahead of each group
+    task offer_chains(input int channel, input longint first, input longint last);
+      longint group;
+      group = first;
+      while (group + 3 * time_period[channel] <= last) begin
+        adc.add_reset(channel, group - 1);
+        adc.add_step(channel, group, TIME_HEIGHT);
+        for (int i = 0; i < 2; i++)
+          adc.add_step(channel, group + time_period[channel] + i * time_spacing[channel], TIME_HEIGHT);
+        for (int i = 0; i < 3; i++)
+          adc.add_step(channel, group + 2 * time_period[channel] + i * time_spacing[channel], TIME_HEIGHT);
+        group += 3 * time_period[channel];
+      end
+    endtask
+
+    // Time of the SCK edge that samples bit 0 of a single-word write that has just returned
+    function realtime write_bit0_time();
+      return $realtime - spi.gap - spi.lag - spi.half;
+    endfunction
+
+    // First sample of the channel's settled run, from a gate that rose at sample first
+    function longint settled(int channel, longint first);
+      return first + 2 * time_shape[channel].k + time_shape[channel].m;
+    endfunction
+
+    task read_time(input int channel, output logic [31:0] real_count, output logic [31:0] live_count,
+                   output logic [31:0] triggers);
+      logic [31:0] words[$];
+      spi.read_burst(time_address(channel, TIME_REAL), 2, words);
+      real_count = words[TIME_REAL];
+      live_count = words[TIME_LIVE];
+      spi.read_burst(counter_address(channel, COUNTER_TRIGGERS), 1, words);
+      triggers = words[0];
+    endtask
+
+    task stop_after(input longint last_sample);
+      adc.wait_sample(last_sample - 1);
+      set_gate(0);
+      if (adc.sample_index + 1 != last_sample)
+        fail($sformatf("bench setup: acquisition stops at sample %0d, planned %0d", adc.sample_index + 1, last_sample));
+    endtask
+
+    task run_time_base();
+      longint first;
+      longint last;
+      longint start_edge;
+      longint stop_edge;
+      longint low;
+      longint high;
+      longint cleared_from;
+      longint restart_point;
+      realtime bit0;
+      realtime bit0_end;
+      logic [31:0] real_count;
+      logic [31:0] live_count;
+      logic [31:0] triggers;
+      logic [31:0] real_kept;
+      logic [31:0] live_kept;
+      logic [31:0] triggers_kept;
+      logic [31:0] words[$];
+      int expected_real;
+      int expected_live;
+      int expected_triggers;
+      int part_real;
+      int part_live;
+      int part_triggers;
+      int live_options[$];
+      int trigger_options[$];
+      int unsigned real_before[4];
+      shape_t new_shape;
+
+      watchdog_limit = 3ms;
+      start_chip();
+      clear_spectrum();
+      setup_time_channels();
+      write_ctrl(4'hF, 4'h0, 4'h0);
+      clear_counters();
+      #1us;
+
+      // Start and stop: a step inside the blanking, the first trigger at n = 2k + m, chains,
+      // and triggers in the last two samples taken
+      for (int round = 0; round < 2; round++) begin
+        set_gate(1);
+        first = board.gate_change;
+        start_edge = first - 4;
+        last = first + 2600;
+        for (int c = 0; c < 4; c++) begin
+          if (2 * time_shape[c].k + time_shape[c].m >= 4)
+            adc.add_step(c, settled(c, first) - 3, TIME_HEIGHT);
+          adc.add_step(c, settled(c, first), TIME_HEIGHT);
+          offer_chains(c, settled(c, first) + 40, last - 300);
+        end
+        adc.add_reset(1, last - 100);
+        adc.add_step(1, last, TIME_HEIGHT);
+        adc.add_reset(3, last - 100);
+        adc.add_step(3, last - 1, TIME_HEIGHT);
+        adc.add_step(0, last + 1, TIME_HEIGHT);
+        stop_after(last);
+        stop_edge = adc.sample_index;
+        wait_drained();
+        #1us;
+        for (int c = 0; c < 4; c++) begin
+          if (round == 0)
+            real_before[c] = 0;
+          reg_read(time_address(c, TIME_REAL), real_count);
+          check_equal(real_count - real_before[c], stop_edge - start_edge - 2,
+                      $sformatf("channel %0d REAL_TIME growth against F - E - 2", c));
+          real_before[c] = real_count;
+        end
+        check_all_counters();
+        for (int c = 0; c < 4; c++)
+          if (!board.time_exact[c])
+            fail($sformatf("bench setup: channel %0d REAL_TIME not predicted after an exact start", c));
+
+        // Second round at other shapes on channels 0 and 1, counts accumulating
+        time_shape[0] = make_shape(40, 20, 3, 0);
+        time_shape[1] = make_shape(3, 1, 1, 0);
+        write_shape(0, time_shape[0]);
+        write_shape(1, time_shape[1]);
+        time_spacing[0] = 12;
+        time_spacing[1] = 2;
+        time_period[0] = 200;
+        time_period[1] = 20;
+        #1us;
+      end
+
+      // CMD.clear_counters in mid-acquisition. The channels resume counting at one sample, which
+      // REAL_TIME gives after the stop; the clear's core edge lies at most 20 core cycles after the
+      // write's bit 0, and samples decided up to 6 core cycles before it may still count.
+      clear_counters();
+      set_gate(1);
+      first = board.gate_change;
+      last = first + 3000;
+      for (int c = 0; c < 4; c++)
+        offer_chains(c, settled(c, first) + 10, last - 300);
+      adc.wait_sample(first + 1500);
+      #3ns;
+      reg_write(ADDR_CMD, 32'h2);
+      bit0 = write_bit0_time();
+      board.clear_counters();
+      low = adc.sample_at(bit0 - 7 * core_period) - 7;
+      high = adc.sample_at(bit0 + 20 * core_period) - 5;
+      stop_after(last);
+      wait_drained();
+      #1us;
+      for (int c = 0; c < 4; c++) begin
+        read_time(c, real_count, live_count, triggers);
+        cleared_from = last - longint'(real_count) + 1;
+        $display("time_base: channel %0d counts again from sample %0d after the clear, window %0d to %0d",
+                 c, cleared_from, low, high);
+        if (cleared_from < low || cleared_from > high) begin
+          fail($sformatf("channel %0d REAL_TIME %0d after CMD.clear_counters: counting resumed at sample %0d, outside %0d to %0d",
+                         c, real_count, cleared_from, low, high));
+          continue;
+        end
+        board.replay(c, time_shape[c], TIME_THRESHOLD, first, last, cleared_from, expected_real, expected_live,
+                     expected_triggers);
+        check_equal(live_count, expected_live, $sformatf("channel %0d LIVE_TIME after CMD.clear_counters", c));
+        check_equal(triggers, expected_triggers, $sformatf("channel %0d TRIGGERS after CMD.clear_counters", c));
+      end
+
+      // Soft reset of channel 2 in mid-traffic. Its counts are kept while it is in reset and read
+      // unchanged in the first frame after it ends, which falls inside the 2k + m dead samples of
+      // the restart; the restart point then follows from REAL_TIME after the stop.
+      clear_counters();
+      set_gate(1);
+      first = board.gate_change;
+      last = first + 4000;
+      for (int c = 0; c < 4; c++)
+        if (c != 2)
+          offer_chains(c, settled(c, first) + 10, last - 300);
+      offer_chains(2, settled(2, first) + 10, first + 1400);
+      adc.wait_sample(first + 1800);
+      #3ns;
+      write_ctrl(4'hF, 4'b0100, 4'h0);
+      bit0 = write_bit0_time();
+      read_time(2, real_kept, live_kept, triggers_kept);
+      low = adc.sample_at(bit0) - 9;
+      high = adc.sample_at(bit0 + 20 * core_period) - 5;
+      restart_point = first + longint'(real_kept) - 1;
+      if (restart_point < low || restart_point > high)
+        fail($sformatf("channel 2 REAL_TIME %0d in soft reset: last sample %0d counted, outside %0d to %0d",
+                       real_kept, restart_point, low, high));
+      board.replay(2, time_shape[2], TIME_THRESHOLD, first, restart_point, first, expected_real, expected_live,
+                   expected_triggers);
+      check_equal(live_kept, expected_live, "channel 2 LIVE_TIME in soft reset");
+      check_equal(triggers_kept, expected_triggers, "channel 2 TRIGGERS in soft reset");
+      #2us;
+      read_time(2, real_count, live_count, triggers);
+      check_equal(real_count, real_kept, "channel 2 REAL_TIME 2 us into its soft reset");
+      check_equal(live_count, live_kept, "channel 2 LIVE_TIME 2 us into its soft reset");
+      spi.gap = 20ns;
+      write_ctrl(4'hF, 4'h0, 4'h0);
+      bit0_end = write_bit0_time();
+      read_time(2, real_count, live_count, triggers);
+      spi.gap = 40ns;
+      check_equal(live_count, live_kept, "channel 2 LIVE_TIME in the first frame after its soft reset");
+      check_equal(triggers, triggers_kept, "channel 2 TRIGGERS in the first frame after its soft reset");
+      if (real_count < real_kept || real_count > real_kept + 120)
+        fail($sformatf("channel 2 REAL_TIME %0d in the first frame after its soft reset, %0d kept",
+                       real_count, real_kept));
+      offer_chains(2, settle_sample(2) + 40, last - 300);
+      stop_after(last);
+      wait_drained();
+      #1us;
+      read_time(2, real_count, live_count, triggers);
+      restart_point = last - longint'(real_count - real_kept) + 1;
+      low = adc.sample_at(bit0_end);
+      high = adc.sample_at(bit0_end + 20 * core_period) + 8;
+      $display("time_base: channel 2 restarts at sample %0d after its soft reset, window %0d to %0d",
+               restart_point, low, high);
+      if (restart_point < low || restart_point > high)
+        fail($sformatf("channel 2 REAL_TIME %0d after its soft reset: restart at sample %0d, outside %0d to %0d",
+                       real_count, restart_point, low, high));
+      else begin
+        board.replay(2, time_shape[2], TIME_THRESHOLD, restart_point, last, restart_point, part_real, part_live,
+                     part_triggers);
+        check_equal(live_count, longint'(live_kept) + part_live, "channel 2 LIVE_TIME after its soft reset");
+        check_equal(triggers, longint'(triggers_kept) + part_triggers, "channel 2 TRIGGERS after its soft reset");
+      end
+      for (int c = 0; c < 4; c++)
+        if (c != 2)
+          check_counters(c);
+
+      // SHAPE written in mid-acquisition on channel 0, in a quiet stretch. The restart skips one
+      // sample and drops the 6 before it, so REAL_TIME is 7 short of F - E - 2 wherever it falls.
+      clear_counters();
+      set_gate(1);
+      first = board.gate_change;
+      start_edge = first - 4;
+      last = first + 3000;
+      offer_chains(0, settled(0, first) + 10, first + 700);
+      adc.wait_sample(first + 1000);
+      #3ns;
+      new_shape = make_shape(10, 30, 2, 0);
+      write_shape(0, new_shape);
+      bit0 = write_bit0_time();
+      low = adc.sample_at(bit0);
+      high = adc.sample_at(bit0 + 20 * core_period) + 8;
+      offer_chains(0, high + 2 * new_shape.k + new_shape.m + 40, last - 300);
+      stop_after(last);
+      stop_edge = adc.sample_index;
+      wait_drained();
+      #1us;
+      read_time(0, real_count, live_count, triggers);
+      check_equal(real_count, stop_edge - start_edge - 2 - 7, "channel 0 REAL_TIME with a SHAPE restart");
+      for (longint skipped = low; skipped <= high; skipped++) begin
+        board.replay(0, time_shape[0], TIME_THRESHOLD, first, skipped - 7, first, expected_real, expected_live,
+                     expected_triggers);
+        board.replay(0, new_shape, TIME_THRESHOLD, skipped + 1, last, skipped + 1, part_real, part_live,
+                     part_triggers);
+        live_options.push_back(expected_live + part_live);
+        trigger_options.push_back(expected_triggers + part_triggers);
+      end
+      foreach (live_options[i])
+        if (live_options[i] != live_options[0] || trigger_options[i] != trigger_options[0])
+          fail("bench setup: LIVE_TIME after the SHAPE restart depends on the restart sample");
+      check_equal(live_count, live_options[0], "channel 0 LIVE_TIME with a SHAPE restart");
+      check_equal(triggers, trigger_options[0], "channel 0 TRIGGERS with a SHAPE restart");
+      time_shape[0] = new_shape;
+      for (int c = 1; c < 4; c++)
+        check_counters(c);
+
+      // rst_n in mid-traffic: both counters read 0 in the first frame after it and stay there
+      // with the channels disabled
+      set_gate(1);
+      first = board.gate_change;
+      for (int c = 0; c < 4; c++)
+        offer_chains(c, settled(c, first) + 10, first + 2000);
+      adc.wait_sample(first + 1200);
+      #3ns;
+      pulse_rst(100ns);
+      repeat (3)
+        @(posedge pins.core_clk);
+      spi.read_burst(time_address(0, TIME_REAL), 8, words);
+      foreach (words[i])
+        check_equal(words[i], 0, $sformatf("word 0x%02h read in the first frame after rst_n", 'h70 + i));
+      #3us;
+      check_zero('h70, 8, "REAL_TIME and LIVE_TIME with acq_gate high after rst_n");
+      check_all_counters();
+      while (!adc.stimulus_done())
+        @(posedge pins.adc_dco);
+      set_gate(0);
+
+      // Counting again after rst_n, from an exact start
+      reset_time_shapes();
+      for (int c = 0; c < 4; c++)
+        configure_channel(c, time_shape[c], TIME_THRESHOLD, 0, 32768, 0);
+      write_ctrl(4'hF, 4'h0, 4'h0);
+      #1us;
+      set_gate(1);
+      first = board.gate_change;
+      last = first + 2000;
+      for (int c = 0; c < 4; c++)
+        offer_chains(c, settled(c, first) + 10, last - 300);
+      stop_after(last);
+      wait_drained();
+      #1us;
+      check_all_counters();
+      for (int c = 0; c < 4; c++)
+        if (!board.time_exact[c])
+          fail($sformatf("bench setup: channel %0d REAL_TIME not predicted after rst_n", c));
+    endtask
+
   endclass
 
 endpackage
diff -ruN a/tb/chukar_tb_pkg.sv b/tb/chukar_tb_pkg.sv
--- a/tb/chukar_tb_pkg.sv
+++ b/tb/chukar_tb_pkg.sv
@@ -39,6 +39,9 @@
   localparam int COUNTER_OUT_OF_RANGE = 5;
   localparam int COUNTER_SKIPPED      = 6;
 
+  localparam int TIME_REAL            = 0;
+  localparam int TIME_LIVE            = 1;
+
   localparam int STATUS_ACQUIRING      = 0;
   localparam int STATUS_BACK_END_EMPTY = 1;
   localparam int STATUS_CLEAR_BUSY     = 2;
@@ -65,6 +68,10 @@
     return 'h50 + 8 * channel + counter_index;
   endfunction
 
+  function automatic int time_address(int channel, int counter_index);
+    return 'h70 + 2 * channel + counter_index;
+  endfunction
+
   // Failure accounting
   int errors;
 
@@ -131,6 +138,12 @@
     int unsigned triggers;
     int unsigned pileups;
     int unsigned events;
+    int unsigned real_time;
+    int unsigned live_time;
+
+    // Trigger and dead state of the last sample stepped
+    bit     trigger_now;
+    bit     dead_now;
 
     function new();
       shape.k = 16;
@@ -163,6 +176,8 @@
       triggers = 0;
       pileups = 0;
       events = 0;
+      real_time = 0;
+      live_time = 0;
     endfunction
 
     // True while a trigger waits for its energy or its pile-up decision
@@ -218,6 +233,13 @@
         last_trigger = n;
       end
 
+      // Dead before 2k + m and from each trigger through k + m - 1 samples after it
+      trigger_now = trigger;
+      dead_now = (n < window) || (n - last_trigger <= k + m - 1);
+      real_time++;
+      if (!dead_now)
+        live_time++;
+
       // Baseline: the trigger sample itself is not quiet
       quiet = (n >= window) && (n - last_trigger >= window);
       if (quiet)
@@ -284,6 +306,18 @@
     int unsigned skipped[4];
     int unsigned counted;
 
+    // acq_gate as the channels take it: the new level holds from sample gate_change on
+    bit          gate_before;
+    longint      gate_change;
+    longint      next_index;
+
+    // REAL_TIME and LIVE_TIME follow the model only while every restart, stop and clear
+    // of the channel since the last exact clear fell on a known sample
+    bit          time_exact[4];
+
+    // Every sample handed over, by sample index
+    int          x_log[4][longint];
+
     function new(int lane_count);
       lanes = lane_count;
       foreach (shaper[c])
@@ -294,6 +328,8 @@
     // rst_n: registers, counters and lanes to their reset state
     function void reset();
       gate = 0;
+      gate_before = 0;
+      gate_change = 0;
       holding = 0;
       held.delete();
       hist_tracked = 1;
@@ -314,6 +350,7 @@
 
     function void clear_counters();
       foreach (shaper[c]) begin
+        time_exact[c] = !active(c);
         shaper[c].clear_counters();
         over_range[c] = 0;
         lost[c] = 0;
@@ -340,11 +377,30 @@
         expected_hist[channel][i] = 0;
     endfunction
 
-    // Acquisition state from acq_gate, CTRL.enable and CTRL.soft_reset
+    function bit gate_at(longint index);
+      return (index >= gate_change) ? gate : gate_before;
+    endfunction
+
+    // acq_gate changed between DCO edges; first is the first sample at the new level
+    function void schedule_gate(bit level, longint first);
+      gate_before = gate_at(first - 1);
+      gate = level;
+      gate_change = first;
+    endfunction
+
+    // Acquiring, or taking samples from a gate that has risen
+    function bit active(int channel);
+      return enable[channel] && !soft_reset[channel] && (acquiring[channel] || gate || gate_at(next_index));
+    endfunction
+
+    // Acquisition state from acq_gate, CTRL.enable and CTRL.soft_reset. A change here comes
+    // from a register write, which takes effect at a sample that the pins do not fix.
     function void update_acquisition();
       foreach (acquiring[c]) begin
         bit now;
-        now = gate && enable[c] && !soft_reset[c];
+        now = gate_at(next_index) && enable[c] && !soft_reset[c];
+        if (now != acquiring[c])
+          time_exact[c] = 0;
         if (now && !acquiring[c])
           restart_due[c] = 1;
         if (!now && acquiring[c])
@@ -354,13 +410,24 @@
     endfunction
 
     function void restart(int channel);
+      if (active(channel))
+        time_exact[channel] = 0;
       if (acquiring[channel])
         restart_due[channel] = 1;
     endfunction
 
     // One sample of one channel, as completed at its rising DCO edge
-    function void sample(int channel, int x, bit over);
+    function void sample(int channel, int x, bit over, longint index);
       int energies[$];
+      bit now;
+      x_log[channel][index] = x;
+      next_index = index + 1;
+      now = gate_at(index) && enable[channel] && !soft_reset[channel];
+      if (now && !acquiring[channel])
+        restart_due[channel] = 1;
+      if (!now && acquiring[channel])
+        shaper[channel].stop();
+      acquiring[channel] = now;
       if (!acquiring[channel])
         return;
       if (restart_due[channel]) begin
@@ -467,6 +534,34 @@
         skipped[channel] -= count;
     endfunction
 
+    // A run of one channel from a restart at sample first to sample last, replayed from the
+    // logged samples; samples before count_from are taken but not counted
+    function void replay(int channel, shape_t shape, int threshold, longint first, longint last,
+                         longint count_from, output int real_count, output int live_count,
+                         output int trigger_count);
+      shaper_model run;
+      int energies[$];
+      run = new();
+      run.shape = shape;
+      run.threshold = threshold;
+      run.restart();
+      real_count = 0;
+      live_count = 0;
+      trigger_count = 0;
+      for (longint i = first; i <= last; i++) begin
+        if (!x_log[channel].exists(i)) begin
+          fail($sformatf("model: channel %0d sample %0d was not logged", channel, i));
+          break;
+        end
+        run.step(x_log[channel][i], energies);
+        if (i < count_from)
+          continue;
+        real_count++;
+        live_count += !run.dead_now;
+        trigger_count += run.trigger_now;
+      end
+    endfunction
+
     function bit channels_busy();
       foreach (shaper[c])
         if (shaper[c].busy())
