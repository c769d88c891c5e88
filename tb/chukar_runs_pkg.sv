// ------------------------------------------------------------------
// chukar_runs_pkg.sv   Directed and workload runs of the testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

package chukar_runs_pkg;

  import chukar_tb_pkg::*;
  import chukar_hosts_pkg::*;

  class chukar_runs;
    virtual chip_pins pins;
    scoreboard        board;
    adc_stimulus      adc;
    spi_master        spi;
    jtag_master       jtag;
    realtime          core_period;
    realtime          watchdog_limit;

    function new(virtual chip_pins pins, scoreboard board, adc_stimulus adc, realtime core_period);
      this.pins = pins;
      this.board = board;
      this.adc = adc;
      this.core_period = core_period;
      spi = new(pins);
      jtag = new(pins);
      watchdog_limit = 4ms;
    endfunction

    task run(input string name);
      case (name)
        "workload":    run_workload();
        "idle":        run_idle();
        "one_channel": run_one_channel();
        "shaping":     run_shaping();
        "readout":     run_readout();
        "clear":       run_clear();
        "resets":      run_resets();
        "lanes":       run_lanes();
        "bist":        run_bist();
        "registers":   run_registers();
        "calibration": run_calibration();
        default:       fail($sformatf("unknown run '%s'", name));
      endcase
    endtask

    // ------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------

    task reg_write(input int address, input logic [31:0] value);
      spi.write_word(address, value);
    endtask

    task reg_read(input int address, output logic [31:0] value);
      spi.read_word(address, value);
    endtask

    task reg_check(input int address, input logic [31:0] expected, input string what,
                   input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s (0x%04h): read 0x%08h, expected 0x%08h under mask 0x%08h",
                       what, address, value, expected, mask));
    endtask

    task burst_check(input int address, input logic [31:0] expected[$], input string what,
                     input logic [31:0] masks[$]);
      logic [31:0] words[$];
      spi.read_burst(address, expected.size(), words);
      if (words.size() != expected.size()) begin
        fail($sformatf("%s: %0d words read of %0d", what, words.size(), expected.size()));
        return;
      end
      foreach (expected[i])
        if ((words[i] & masks[i]) !== (expected[i] & masks[i]))
          fail($sformatf("%s word %0d (0x%04h): read 0x%08h, expected 0x%08h under mask 0x%08h",
                         what, i, address + i, words[i], expected[i], masks[i]));
    endtask

    // ------------------------------------------------------------------
    // Chip control, mirrored into the scoreboard
    // ------------------------------------------------------------------

    // Resets are applied twice, each from a high level and with spi_cs_n rising as rst_n falls.
    // From a random start a reset net may already be low when its source falls, and flops
    // behind it then see no reset edge; after the first release every reset net is high, so the
    // second fall reaches every flop.
    task start_chip();
      pins.acq_gate = 0;
      repeat (2) begin
        pins.rst_n = 1;
        pins.jtag_trst_n = 1;
        pins.spi_cs_n = 0;
        #5ns;
        pins.rst_n = 0;
        pins.jtag_trst_n = 0;
        pins.spi_cs_n = 1;
        #200ns;
        pins.jtag_trst_n = 1;
        pins.rst_n = 1;
        #200ns;
      end
      board.reset();
      repeat (8)
        @(posedge pins.core_clk);
    endtask

    task pulse_rst(input realtime width);
      pins.rst_n = 0;
      #(width);
      pins.rst_n = 1;
      board.reset();
      board.gate = pins.acq_gate;
    endtask

    task set_gate(input bit level);
      pins.acq_gate = level;
      board.gate = level;
      board.update_acquisition();
    endtask

    task configure_channel(input int channel, input shape_t shape, input int threshold,
                           input int baseline_shift, input int gain, input int offset);
      logic [31:0] words[$];
      words.push_back(shape_word(shape));
      words.push_back(32'(threshold));
      words.push_back(32'(baseline_shift));
      words.push_back(32'(gain));
      words.push_back(32'(offset) & 32'h003F_FFFF);
      spi.write_burst(channel_address(channel, CHANNEL_SHAPE), words);
      board.shaper[channel].shape = shape;
      board.shaper[channel].threshold = threshold;
      board.shaper[channel].baseline_shift = baseline_shift;
      board.gain[channel] = gain;
      board.offset[channel] = offset;
      board.restart(channel);
    endtask

    task write_shape(input int channel, input shape_t shape);
      reg_write(channel_address(channel, CHANNEL_SHAPE), shape_word(shape));
      board.shaper[channel].shape = shape;
      board.restart(channel);
    endtask

    task write_offset(input int channel, input int offset);
      reg_write(channel_address(channel, CHANNEL_OFFSET), 32'(offset) & 32'h003F_FFFF);
      board.offset[channel] = offset;
    endtask

    task write_ctrl(input logic [3:0] enable, input logic [3:0] soft_reset, input logic [3:0] hist_enable);
      reg_write(ADDR_CTRL, {20'b0, hist_enable, soft_reset, enable});
      for (int c = 0; c < 4; c++) begin
        if (soft_reset[c] && !board.soft_reset[c])
          void'(board.discard_held(c));
        board.enable[c] = enable[c];
        board.soft_reset[c] = soft_reset[c];
        board.hist_enable[c] = hist_enable[c];
      end
      board.update_acquisition();
    endtask

    task write_calibration(input int channel, input fit_setting_t setting);
      logic [31:0] words[$];
      words.push_back(window_word(setting.low1, setting.high1));
      words.push_back(window_word(setting.low2, setting.high2));
      words.push_back(32'(setting.target1));
      words.push_back(32'(setting.target2));
      words.push_back(fit_word(setting));
      words.push_back(32'(setting.min_count));
      spi.write_burst(channel_address(channel, CHANNEL_WIN1), words);
    endtask

    task clear_counters();
      reg_write(ADDR_CMD, 32'h2);
      board.clear_counters();
    endtask

    task wait_clear_done();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        reg_read(ADDR_STATUS, status);
        polls++;
      end while (status[STATUS_CLEAR_BUSY] && polls < 20);
      if (status[STATUS_CLEAR_BUSY])
        fail("STATUS.clear_busy stays set");
      if (status[STATUS_CLEAR_REFUSED])
        fail("clear refused while acquisition was stopped and the back end empty");
    endtask

    // Accepted clear: spectrum and histograms read 0 from here on
    function void spectrum_cleared();
      board.clear_spectrum();
      foreach (hist_reference[c, i])
        hist_reference[c][i] = 0;
    endfunction

    task clear_spectrum();
      reg_write(ADDR_CMD, 32'h1);
      spectrum_cleared();
      wait_clear_done();
    endtask

    // Sample from which a channel restarted now has settled
    function longint settle_sample(int channel);
      return adc.sample_index + 2 * board.shaper[channel].shape.k + board.shaper[channel].shape.m + 24;
    endfunction

    // Stimulus played out, every trigger decided, then the back end empty
    task wait_drained();
      logic [31:0] status;
      int polls;
      while (!adc.stimulus_done() || board.channels_busy())
        @(posedge pins.adc_dco);
      repeat (12)
        @(posedge pins.adc_dco);
      repeat (30)
        @(posedge pins.core_clk);
      polls = 0;
      do begin
        reg_read(ADDR_STATUS, status);
        polls++;
      end while (!status[STATUS_BACK_END_EMPTY] && polls < 10);
      if (!status[STATUS_BACK_END_EMPTY])
        fail("STATUS.back_end_empty stays clear after the last event");
    endtask

    task wait_until(input realtime when);
      if (when > $realtime)
        #(when - $realtime);
    endtask

    // ------------------------------------------------------------------
    // Checks against the scoreboard
    // ------------------------------------------------------------------

    task check_counters(input int channel);
      logic [31:0] words[$];
      string name;
      spi.read_burst(counter_address(channel, 0), 7, words);
      name = $sformatf("channel %0d ", channel);
      check_equal(words[COUNTER_TRIGGERS], board.shaper[channel].triggers, {name, "TRIGGERS"});
      check_equal(words[COUNTER_PILEUPS], board.shaper[channel].pileups, {name, "PILEUPS"});
      check_equal(words[COUNTER_EVENTS], board.shaper[channel].events, {name, "EVENTS"});
      check_equal(words[COUNTER_LOST], board.lost[channel], {name, "LOST"});
      check_equal(words[COUNTER_OVER_RANGE], board.over_range[channel], {name, "OVER_RANGE"});
      check_equal(words[COUNTER_OUT_OF_RANGE], board.out_of_range[channel], {name, "OUT_OF_RANGE"});
      if (board.hist_tracked)
        check_equal(words[COUNTER_SKIPPED], board.skipped[channel], {name, "SKIPPED"});
    endtask

    task check_all_counters();
      logic [31:0] value;
      for (int c = 0; c < 4; c++)
        check_counters(c);
      reg_read(ADDR_EVENTS_COUNTED, value);
      check_equal(value, board.counted, "EVENTS_COUNTED");
    endtask

    task check_spectrum(input int low, input int high);
      logic [31:0] words[$];
      int mismatches;
      spi.read_burst(ADDR_SPECTRUM + low, high - low + 1, words);
      if (words.size() != high - low + 1) begin
        fail($sformatf("spectrum %0d to %0d: %0d words read", low, high, words.size()));
        return;
      end
      mismatches = 0;
      foreach (words[i]) begin
        if (longint'(words[i]) != board.expected_bins[low + i]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("spectrum bin %0d: read %0d, expected %0d", low + i, words[i],
                           board.expected_bins[low + i]));
        end
      end
    endtask

    // Reads every group of expected counts with a margin; with EVENTS_COUNTED equal to their sum
    // this also shows that no other bin holds a count
    task check_spectrum_lines(input int margin = 3);
      int low;
      int high;
      low = -1;
      high = -1;
      for (int b = 0; b < 2048; b++) begin
        if (board.expected_bins[b] == 0)
          continue;
        if (low >= 0 && b - high > 2 * margin + 4) begin
          check_spectrum((low > margin) ? low - margin : 0, (high + margin < 2047) ? high + margin : 2047);
          low = -1;
        end
        if (low < 0)
          low = b;
        high = b;
      end
      if (low >= 0)
        check_spectrum((low > margin) ? low - margin : 0, (high + margin < 2047) ? high + margin : 2047);
    endtask

    longint hist_reference[4][512];

    // Histogram contents before a step; the scoreboard then tracks increments
    task hist_snapshot(input int channel, input int low, input int high);
      logic [31:0] words[$];
      spi.read_burst(ADDR_HISTOGRAM + 512 * channel + low, high - low + 1, words);
      foreach (words[i]) begin
        hist_reference[channel][low + i] = longint'(words[i][15:0]);
        board.expected_hist[channel][low + i] = 0;
        if (words[i][31:16] != 0)
          fail($sformatf("histogram %0d bin %0d: bits 31:16 read 0x%04h", channel, low + i, words[i][31:16]));
      end
    endtask

    task check_hist(input int channel, input int low, input int high);
      logic [31:0] words[$];
      longint expected;
      spi.read_burst(ADDR_HISTOGRAM + 512 * channel + low, high - low + 1, words);
      foreach (words[i]) begin
        expected = hist_reference[channel][low + i] + board.expected_hist[channel][low + i];
        if (expected > 65535)
          expected = 65535;
        if (longint'(words[i]) != expected)
          fail($sformatf("histogram %0d bin %0d: read %0d, expected %0d", channel, low + i, words[i], expected));
      end
    endtask

    task read_fit_done(input int channel, output int fits);
      logic [31:0] value;
      reg_read(channel_address(channel, CHANNEL_CENTROID2), value);
      fits = int'(value[31:24]);
    endtask

    // ------------------------------------------------------------------
    // Settings of the 1 Mcps runs
    // ------------------------------------------------------------------

    // Each channel's two lines keep bin and bin + 1 in one histogram bin and have a nonzero fraction
    localparam int RATE_K         = 10;
    localparam int RATE_M         = 4;
    localparam int RATE_BASE      = 1000;
    localparam int RATE_THRESHOLD = 300;
    localparam int RATE_OFFSET    = 300;
    localparam int RATE_PERIOD    = 50;
    localparam int FIT_EVENTS     = 24;

    int rate_gain[4]  = '{32963, 32589, 32363, 32063};
    int rate_line1[4] = '{1000, 1020, 1040, 1060};
    int rate_line2[4] = '{2400, 2448, 2496, 2544};
    fit_setting_t rate_fit[4];

    function shape_t rate_shape();
      shape_t shape;
      shape.k = RATE_K;
      shape.m = RATE_M;
      shape.fast_length = 2;
      shape.energy_shift = 0;
      return shape;
    endfunction

    function shape_t make_shape(int k, int m, int fast_length, int energy_shift);
      shape_t shape;
      shape.k = k;
      shape.m = m;
      shape.fast_length = fast_length;
      shape.energy_shift = energy_shift;
      return shape;
    endfunction

    // Histogram bin of a line, and a setup check of its position
    function int rate_hist_bin(int channel, int height);
      longint p;
      longint q;
      p = ((longint'(RATE_K * height) * rate_gain[channel]) >>> 10) + RATE_OFFSET;
      q = p >>> 10;
      if ((q & 3) == 3 || (p & 1023) == 0)
        fail($sformatf("bench setup: line %0d of channel %0d lies at %0d + %0d/1024", height, channel, q, p & 1023));
      return int'(q >>> 2);
    endfunction

    task setup_rate_channels(input logic [3:0] enable, input logic [3:0] calibrate);
      for (int c = 0; c < 4; c++) begin
        int line1;
        int line2;
        adc.set_base(c, RATE_BASE);
        configure_channel(c, rate_shape(), RATE_THRESHOLD, 0, rate_gain[c], RATE_OFFSET);
        line1 = rate_hist_bin(c, rate_line1[c]);
        line2 = rate_hist_bin(c, rate_line2[c]);
        rate_fit[c].low1 = line1 - 4;
        rate_fit[c].high1 = line1 + 4;
        rate_fit[c].low2 = line2 - 4;
        rate_fit[c].high2 = line2 + 4;
        rate_fit[c].target1 = 256 * line1;
        rate_fit[c].target2 = 256 * line2;
        rate_fit[c].fit_count = FIT_EVENTS;
        rate_fit[c].gain_shift = 4;
        rate_fit[c].offset_shift = 4;
        rate_fit[c].min_count = 4;
        if (calibrate[c])
          write_calibration(c, rate_fit[c]);
      end
      write_ctrl(enable, 4'h0, 4'hF);
      if (calibrate != 0) begin
        reg_write(ADDR_CAL, {28'b0, calibrate});
        board.hist_tracked = 0;
      end
    endtask

    // Pulses 1 us apart, channels staggered by 250 ns
    task offer_rate_pulses(input logic [3:0] mask, input longint first, input int count[4]);
      for (int c = 0; c < 4; c++) begin
        int heights[$];
        heights.push_back(rate_line1[c]);
        heights.push_back(rate_line2[c]);
        if (mask[c] && count[c] > 0)
          adc.add_pulse_train(c, first + (25 * c) / 2, RATE_PERIOD, count[c], heights, 16383, 26);
      end
    endtask

    // A fit clears its histogram, whose contents after power-up are undefined. One round of
    // FIT_EVENTS events per channel runs each fitter once; gain and offset are then restored.
    task prime_calibration(input logic [3:0] mask);
      int fits_before[4];
      int fits;
      int count[4];
      logic [31:0] status;
      logic [31:0] words[$];
      bit pending;
      int polls;

      for (int c = 0; c < 4; c++) begin
        fits_before[c] = 0;
        count[c] = mask[c] ? FIT_EVENTS : 0;
        if (mask[c])
          read_fit_done(c, fits_before[c]);
      end
      set_gate(1);
      offer_rate_pulses(mask, settle_sample(0), count);
      wait_drained();
      set_gate(0);

      polls = 0;
      do begin
        pending = 0;
        reg_read(ADDR_STATUS, status);
        for (int c = 0; c < 4; c++) begin
          if (!mask[c] || status[12 + c])
            continue;
          read_fit_done(c, fits);
          if (fits == fits_before[c])
            pending = 1;
        end
        polls++;
      end while (pending && polls < 40);
      if (pending)
        fail("calibration: a fitter did not run after FIT_COUNT events");

      for (int c = 0; c < 4; c++) begin
        if (!mask[c])
          continue;
        words.delete();
        words.push_back(32'(board.gain[c]));
        words.push_back(32'(board.offset[c]) & 32'h003F_FFFF);
        spi.write_burst(channel_address(c, CHANNEL_GAIN), words);
      end
      reg_write(ADDR_STATUS, 32'h0000_F000);
    endtask

    // Number of pulses of a channel's train that fall before a time
    function int pulses_before(longint first, realtime deadline);
      int count;
      count = 0;
      while (adc.sample_time(first + longint'(count) * RATE_PERIOD) < deadline)
        count++;
      return count;
    endfunction

    task check_calibration_steady(input logic [3:0] mask, input int fits_before[4]);
      logic [31:0] words[$];
      int fits;
      reg_check(ADDR_STATUS, 32'h0, "STATUS.fit_failed after steady fits", 32'h0000_F000);
      for (int c = 0; c < 4; c++) begin
        if (!mask[c])
          continue;
        spi.read_burst(channel_address(c, CHANNEL_GAIN), 2, words);
        check_equal(words[0], board.gain[c], $sformatf("channel %0d GAIN after fits on centred lines", c));
        check_equal(words[1] & 32'h003F_FFFF, 32'(board.offset[c]) & 32'h003F_FFFF,
                    $sformatf("channel %0d OFFSET after fits on centred lines", c));
        spi.read_burst(channel_address(c, CHANNEL_CENTROID1), 2, words);
        check_equal(words[0] & 32'h1FFFF, rate_fit[c].target1, $sformatf("channel %0d CENTROID1", c));
        check_equal(words[1] & 32'h1FFFF, rate_fit[c].target2, $sformatf("channel %0d CENTROID2", c));
        fits = int'(words[1][31:24]);
        if (((fits - fits_before[c]) & 255) == 0)
          fail($sformatf("channel %0d: no fit during the window", c));
        $display("channel %0d: %0d fits", c, (fits - fits_before[c]) & 255);
      end
    endtask

    // ------------------------------------------------------------------
    // Run workload: four channels at 1 Mcps for 40,000 core cycles, calibration loop running
    // ------------------------------------------------------------------

    task run_workload();
      realtime window_start;
      realtime window_end;
      longint first;
      int count[4];
      int offered;
      int fits_before[4];
      logic [31:0] counted;
      real kcps;

      watchdog_limit = 3ms;
      start_chip();
      clear_spectrum();
      setup_rate_channels(4'hF, 4'hF);
      prime_calibration(4'hF);
      clear_spectrum();
      clear_counters();
      for (int c = 0; c < 4; c++)
        read_fit_done(c, fits_before[c]);

      set_gate(1);
      adc.wait_sample(settle_sample(0) - 20);
      @(posedge pins.core_clk);
      window_start = $realtime;
      window_end = window_start + 40000 * core_period;
      first = adc.sample_at(window_start + 500ns);
      offered = 0;
      for (int c = 0; c < 4; c++) begin
        count[c] = pulses_before(first + (25 * c) / 2, window_end);
        offered += count[c];
      end
      offer_rate_pulses(4'hF, first, count);
      $display("FIGURE window_start_ns %0d", $rtoi(window_start / 1ns));
      repeat (40000)
        @(posedge pins.core_clk);
      $display("FIGURE window_end_ns %0d", $rtoi($realtime / 1ns));
      wait_drained();
      set_gate(0);

      reg_read(ADDR_EVENTS_COUNTED, counted);
      kcps = real'(counted) * 1.0e6 / ((window_end - window_start) / 1ns);
      $display("workload: %0d pulses offered, %0d events counted", offered, counted);
      $display("FIGURE workload_kcps %0d", $rtoi(kcps));
      if (board.counted != offered)
        fail($sformatf("scoreboard: %0d events from %0d pulses", board.counted, offered));
      check_equal(counted, offered, "EVENTS_COUNTED against pulses offered");
      check_all_counters();
      check_spectrum_lines();
      check_calibration_steady(4'hF, fits_before);
    endtask

    // ------------------------------------------------------------------
    // Run idle: acquisition, then acq_gate low with the ADC toggling its baseline
    // ------------------------------------------------------------------

    task run_idle();
      int count[4];
      logic [31:0] status;

      watchdog_limit = 2ms;
      start_chip();
      clear_spectrum();
      setup_rate_channels(4'hF, 4'h0);
      for (int c = 0; c < 4; c++) begin
        hist_snapshot(c, rate_hist_bin(c, rate_line1[c]) - 1, rate_hist_bin(c, rate_line1[c]) + 1);
        hist_snapshot(c, rate_hist_bin(c, rate_line2[c]) - 1, rate_hist_bin(c, rate_line2[c]) + 1);
        count[c] = 20;
      end

      set_gate(1);
      offer_rate_pulses(4'hF, settle_sample(0), count);
      wait_drained();
      set_gate(0);
      check_all_counters();
      check_spectrum_lines();

      // Idle window
      for (int c = 0; c < 4; c++)
        adc.noise_amplitude[c] = 3;
      repeat (100)
        @(posedge pins.core_clk);
      $display("FIGURE window_start_ns %0d", $rtoi($realtime / 1ns));
      repeat (20000)
        @(posedge pins.core_clk);
      $display("FIGURE window_end_ns %0d", $rtoi($realtime / 1ns));

      // Pulses and over-range bits with the gate low take no effect
      for (int c = 0; c < 4; c++) begin
        count[c] = 10;
        adc.set_over_range(c, 30);
      end
      offer_rate_pulses(4'hF, adc.next_free_sample() + 10, count);
      wait_drained();
      for (int c = 0; c < 4; c++)
        adc.noise_amplitude[c] = 0;

      reg_read(ADDR_STATUS, status);
      if (status[STATUS_ACQUIRING])
        fail("STATUS.acquiring set with acq_gate low");
      check_all_counters();
      check_spectrum_lines();
      for (int c = 0; c < 4; c++) begin
        check_hist(c, rate_hist_bin(c, rate_line1[c]) - 1, rate_hist_bin(c, rate_line1[c]) + 1);
        check_hist(c, rate_hist_bin(c, rate_line2[c]) - 1, rate_hist_bin(c, rate_line2[c]) + 1);
      end

      // Every channel disabled and idle: frames back to back, each word unlike the one read
      // before it (a line bin, then an empty neighbour)
      write_ctrl(4'h0, 4'h0, 4'hF);
      #2us;
      spi.gap = 20ns;
      for (int pass = 0; pass < 2; pass++)
        for (int c = 0; c < 4; c++) begin
          int line1;
          int line2;
          line1 = rate_hist_bin(c, rate_line1[c]);
          line2 = rate_hist_bin(c, rate_line2[c]);
          check_hist(c, line1, line1);
          check_hist(c, line1 + 1, line1 + 1);
          check_hist(c, line2, line2);
          check_hist(c, line2 - 1, line2);
          check_hist(c, line2 + 1, line2 + 1);
        end
      spi.gap = 40ns;
    endtask

    // ------------------------------------------------------------------
    // Run one_channel: channel 0 at 1 Mcps with its calibration loop, three channels off
    // ------------------------------------------------------------------

    task run_one_channel();
      longint first;
      int count[4];
      int fits_before[4];
      realtime window_end;

      watchdog_limit = 2ms;
      start_chip();
      clear_spectrum();
      setup_rate_channels(4'b0001, 4'b0001);
      prime_calibration(4'b0001);
      clear_spectrum();
      clear_counters();
      read_fit_done(0, fits_before[0]);

      set_gate(1);
      adc.wait_sample(settle_sample(0) - 20);
      @(posedge pins.core_clk);
      window_end = $realtime + 20000 * core_period;
      $display("FIGURE window_start_ns %0d", $rtoi($realtime / 1ns));
      first = adc.sample_at($realtime + 500ns);
      for (int c = 0; c < 4; c++)
        count[c] = pulses_before(first + (25 * c) / 2, window_end);
      offer_rate_pulses(4'hF, first, count);
      repeat (20000)
        @(posedge pins.core_clk);
      $display("FIGURE window_end_ns %0d", $rtoi($realtime / 1ns));
      wait_drained();
      set_gate(0);

      if (board.counted != count[0])
        fail($sformatf("scoreboard: %0d events from %0d pulses", board.counted, count[0]));
      check_all_counters();
      check_spectrum_lines();
      check_calibration_steady(4'b0001, fits_before);
    endtask

    // ------------------------------------------------------------------
    // Run shaping: restart blanking, step responses, a change of m during acquisition, the
    // longest delay lines, pile-up, the baseline and refused SHAPE values
    // ------------------------------------------------------------------

    task run_shaping();
      longint start;
      longint ramp;
      logic [31:0] value;
      longint expected_baseline;
      int unsigned triggers_before[2];

      watchdog_limit = 1ms;
      start_chip();
      clear_spectrum();
      configure_channel(0, make_shape(20, 8, 4, 0), 200, 0, 32768, 0);
      configure_channel(1, make_shape(24, 6, 4, 1), 150, 0, 32768, 0);
      configure_channel(2, make_shape(12, 0, 2, 0), 150, 0, 32768, 0);
      configure_channel(3, make_shape(255, 0, 4, 2), 150, 0, 32768, 0);
      adc.set_base(0, 3000);
      for (int c = 1; c < 4; c++)
        adc.set_base(c, 1500);
      write_ctrl(4'hF, 4'h0, 4'hF);

      // Stale words at a level of 3000 in the lines of channel 0
      set_gate(1);
      adc.wait_sample(adc.sample_index + 300);
      set_gate(0);
      adc.set_base(0, 1000);
      repeat (20)
        @(posedge pins.adc_dco);

      // Restart at a baseline of 1000: the 500-code pulse near sample 14 falls before sample 2k + m
      set_gate(1);
      start = adc.sample_index;
      adc.add_step(0, start + 15, 500);
      adc.add_step(0, start + 130, 500);
      adc.add_step(0, start + 230, 500);

      // Step response, k = 24, m = 6, energy_shift 1
      adc.add_step(1, start + 100, 700);
      adc.add_step(1, start + 200, 1500);
      adc.add_step(1, start + 300, 300);

      // A fast filter output equal to the threshold does not trigger, one code above does
      adc.add_step(1, start + 400, 150);
      adc.add_step(1, start + 500, 151);

      // Step response with m = 0, then pile-up pairs and a chain of three
      adc.add_step(2, start + 60, 900);
      adc.add_step(2, start + 120, 2000);
      adc.add_step(2, start + 200, 400);
      adc.add_step(2, start + 205, 400);
      adc.add_step(2, start + 260, 400);
      adc.add_step(2, start + 266, 400);
      adc.add_step(2, start + 330, 400);
      adc.add_step(2, start + 334, 400);
      adc.add_step(2, start + 338, 400);
      adc.add_step(2, start + 420, 600);

      // Triggers k + m - 1 apart pile up, k + m apart do not
      adc.add_step(2, start + 500, 400);
      adc.add_step(2, start + 511, 400);
      adc.add_step(2, start + 600, 400);
      adc.add_step(2, start + 612, 400);

      // The last sample of the quiet gap: a falling step makes s nonzero at sample 2k + m - 1
      // after a trigger, and the next trigger follows at 2k + m
      adc.add_step(2, start + 700, 400);
      adc.add_step(2, start + 714, -400);
      adc.add_step(2, start + 724, 600);

      // Longest rise, k = 255 and m = 0
      adc.add_step(3, start + 560, 200);
      adc.add_step(3, start + 1160, 400);
      wait_drained();

      // THRESHOLD changed during acquisition, twice; the steps fall between the old and the new value
      triggers_before[0] = board.shaper[1].triggers;
      triggers_before[1] = board.shaper[2].triggers;
      for (int change = 0; change < 2; change++) begin
        int new_threshold[2];
        new_threshold = (change == 0) ? '{300, 60} : '{100, 500};
        for (int c = 1; c < 3; c++) begin
          reg_write(channel_address(c, CHANNEL_THRESHOLD), 32'(new_threshold[c - 1]));
          board.shaper[c].threshold = new_threshold[c - 1];
        end
        start = adc.next_free_sample() + 40;
        if (change == 0) begin
          adc.add_step(1, start, 250);
          adc.add_step(1, start + 100, 301);
          adc.add_step(2, start + 50, 100);
          adc.add_step(2, start + 150, 60);
        end else begin
          adc.add_step(1, start, 120);
          adc.add_step(1, start + 100, 100);
          adc.add_step(2, start + 50, 400);
          adc.add_step(2, start + 150, 501);
        end
        wait_drained();
      end
      if (board.shaper[1].triggers - triggers_before[0] != 2 || board.shaper[2].triggers - triggers_before[1] != 2)
        fail("bench setup: steps around the changed thresholds do not give two triggers on channels 1 and 2");

      // SHAPE written during acquisition: m of channel 0 from 8 to 16, channel 3 to k = 100, m = 155
      write_shape(0, make_shape(20, 16, 4, 0));
      write_shape(3, make_shape(100, 155, 4, 2));
      start = settle_sample(0);
      adc.add_step(0, start, 500);
      adc.add_step(0, start + 100, 500);
      start = settle_sample(3);
      adc.add_step(3, start, 300);
      adc.add_step(3, start + 400, 400);

      // Baseline of channel 1 on a ramp of 2 codes a sample: s = k (k + m) 2 = 1440. Channel 0
      // follows 300 samples later at 3 codes a sample (s = 2160), then -2160, then 0 on the flat.
      reg_write(channel_address(1, CHANNEL_BASELINE), 32'd2);
      board.shaper[1].baseline_shift = 2;
      ramp = adc.next_free_sample() + 10;
      for (int i = 0; i < 600; i++)
        adc.add_step(1, ramp + i, 2);
      for (int i = 600; i < 1200; i++)
        adc.add_step(1, ramp + i, -2);
      for (int i = 0; i < 1200; i++)
        adc.add_step(0, ramp + 300 + i, (i < 600) ? 3 : -3);

      // A pulse on the tail of a falling step, where the baseline with bl_shift 2 still lags s
      adc.add_step(1, ramp + 1300, -300);
      adc.add_step(1, ramp + 1340, 500);
      for (int read = 0; read < 5; read++) begin
        int channel;
        int offset[5] = '{100, 450, 700, 1050, 1600};
        channel = (read % 2 == 0 && read < 4) ? 1 : 0;
        adc.wait_sample(ramp + offset[read]);
        expected_baseline = board.shaper[channel].baseline;
        reg_read(channel_address(channel, CHANNEL_BASELINE), value);
        if (board.shaper[channel].baseline != expected_baseline)
          fail($sformatf("bench setup: baseline of channel %0d not settled at read %0d", channel, read));
        check_equal(value[3:0], board.shaper[channel].baseline_shift,
                    $sformatf("channel %0d BASELINE.bl_shift", channel));
        check_equal(longint'(signed'(value[31:8])), expected_baseline,
                    $sformatf("channel %0d BASELINE at ramp sample %0d", channel, offset[read]));
      end
      if (board.shaper[0].baseline != 0)
        fail("bench setup: baseline of channel 0 not back to 0 after its ramp");
      wait_drained();
      set_gate(0);

      check_all_counters();
      check_spectrum_lines();

      // Refused SHAPE values leave the register and set STATUS.config_refused
      reg_write(channel_address(1, CHANNEL_SHAPE), shape_word(make_shape(0, 6, 4, 1)));
      reg_check(ADDR_STATUS, 32'h20, "STATUS.config_refused after k = 0", 32'h20);
      reg_check(channel_address(1, CHANNEL_SHAPE), shape_word(make_shape(24, 6, 4, 1)), "SHAPE after k = 0");
      reg_write(ADDR_STATUS, 32'h20);
      reg_check(ADDR_STATUS, 32'h0, "STATUS.config_refused after W1C", 32'h20);
      reg_write(channel_address(1, CHANNEL_SHAPE), shape_word(make_shape(200, 56, 4, 1)));
      reg_check(ADDR_STATUS, 32'h20, "STATUS.config_refused after k + m = 256", 32'h20);
      reg_check(channel_address(1, CHANNEL_SHAPE), shape_word(make_shape(24, 6, 4, 1)), "SHAPE after k + m = 256");
      reg_write(ADDR_STATUS, 32'h20);
      write_shape(1, make_shape(200, 55, 8, 3));
      reg_check(channel_address(1, CHANNEL_SHAPE), shape_word(make_shape(200, 55, 8, 3)), "SHAPE with k + m = 255");
      reg_check(ADDR_STATUS, 32'h0, "STATUS.config_refused after k + m = 255", 32'h20);
    endtask

    // ------------------------------------------------------------------
    // Run readout: spectrum edges at eight SCK phases, readout during acquisition into one
    // word, a refused clear, a cut readout frame and the whole spectrum
    // ------------------------------------------------------------------

    task run_readout();
      int edge_offset[4] = '{-8192, 2087936, -9216, 2088960};
      longint start;
      logic [31:0] words[$];
      logic [31:0] expected[$];
      logic [31:0] masks[$];
      logic [31:0] status;
      longint last[2];
      int reads;
      bit refused_tried;

      watchdog_limit = 5ms;
      start_chip();
      clear_spectrum();
      for (int c = 0; c < 4; c++) begin
        adc.set_base(c, 200);
        configure_channel(c, make_shape(2, 0, 1, 0), 60, 0, 32768, edge_offset[c]);
      end
      write_ctrl(4'hF, 4'h0, 4'h0);

      // Bins 0 and 2047, and one bin beyond each end
      set_gate(1);
      start = settle_sample(0);
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 20; i++)
          adc.add_step(c, start + 10 * i + 2 * c, 128);
      wait_drained();
      set_gate(0);
      check_all_counters();
      check_zero('h0FFF, 1, "unmapped below the spectrum");
      check_zero('h1800, 1, "unmapped above the spectrum");
      check_zero('h1FFF, 1, "unmapped below the histograms");
      check_zero('h2800, 1, "unmapped above the histograms");

      // Register and spectrum reads at eight phases of SCK against core_clk
      expected = '{CHIP_ID, 32'h0000_000F, 32'h0, 32'h2};
      masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0001_FF3F};
      for (int i = 0; i < 8; i++) begin
        spi.phase = core_period * i / 8;
        reg_check(ADDR_ID, CHIP_ID, $sformatf("ID at phase %0d", i));
        burst_check(ADDR_ID, expected, $sformatf("registers 0 to 3 at phase %0d", i), masks);
        check_spectrum(0, 1);
        check_spectrum(2046, 2047);
      end
      spi.phase = -1ns;

      // Events into bins 8 and 9, one word of bank 0, read back while they arrive
      for (int c = 0; c < 4; c++)
        write_offset(c, (c % 2 == 1) ? 1024 : 0);
      for (int c = 0; c < 4; c++)
        adc.add_reset(c, adc.next_free_sample());
      set_gate(1);
      start = settle_sample(0);
      for (int burst = 0; burst < 6; burst++)
        for (int c = 0; c < 4; c++) begin
          for (int i = 0; i < 100; i++)
            adc.add_step(c, start + 600 * burst + 5 * i + ((burst % 2 == 1) ? c : 0), 128);
          adc.add_reset(c, start + 600 * burst + 520);
        end
      last[0] = 0;
      last[1] = 0;
      reads = 0;
      refused_tried = 0;
      while (!adc.stimulus_done()) begin
        spi.read_burst(ADDR_SPECTRUM + 8, 2, words);
        reads++;
        for (int i = 0; i < 2; i++) begin
          if (longint'(words[i]) < last[i])
            fail($sformatf("bin %0d read %0d after %0d during acquisition", 8 + i, words[i], last[i]));
          if (longint'(words[i]) > board.expected_bins[8 + i])
            fail($sformatf("bin %0d read %0d with %0d events offered", 8 + i, words[i], board.expected_bins[8 + i]));
          last[i] = words[i];
        end
        if (!refused_tried && adc.sample_index > start + 1500) begin
          refused_tried = 1;
          reg_write(ADDR_CMD, 32'h1);
          reg_read(ADDR_STATUS, status);
          if (!status[STATUS_CLEAR_REFUSED])
            fail("clear during acquisition: STATUS.clear_refused not set");
          if (status[STATUS_CLEAR_BUSY])
            fail("clear during acquisition: STATUS.clear_busy set");
          if (!status[STATUS_ACQUIRING])
            fail("STATUS.acquiring clear during acquisition");
          reg_write(ADDR_STATUS, 32'h8);
          reg_check(ADDR_STATUS, 32'h0, "STATUS.clear_refused after W1C", 32'h8);
        end
      end
      $display("readout: %0d reads of bins 8 and 9 during acquisition", reads);
      if (reads < 10)
        fail("bench setup: too few reads during acquisition");
      wait_drained();
      set_gate(0);

      // Frame cut after 20 bits of its third word; the readout does not disturb the spectrum
      expected.delete();
      spi.frame(8'h03, 16'(ADDR_SPECTRUM), expected, 8, words, 32 + 2 * 32 + 20);
      if (words.size() != 2)
        fail($sformatf("cut readout frame gave %0d whole words", words.size()));
      else begin
        check_equal(words[0], board.expected_bins[0], "bin 0 in a cut frame");
        check_equal(words[1], board.expected_bins[1], "bin 1 in a cut frame");
      end
      check_spectrum(0, 2047);
      check_all_counters();
    endtask

    // ------------------------------------------------------------------
    // Run clear: acquisition restarting during a clear, a soft reset emptying a waiting FIFO,
    // and events lost at a full FIFO
    // ------------------------------------------------------------------

    // Bins 100 + 10c with no fraction, so that the order of events within a lane is free
    function int clear_height(int channel);
      return 400 + 40 * channel;
    endfunction

    task offer_line(input int channel, input longint first, input int spacing, input int count, input int height);
      int heights[$];
      heights.push_back(height);
      adc.add_pulse_train(channel, first, spacing, count, heights, 16383, spacing / 2);
    endtask

    task run_clear();
      longint start;
      realtime clear_time;
      logic [31:0] status;
      int dropped;
      logic [31:0] lost;
      logic [31:0] skipped;
      logic [31:0] skipped_before;

      watchdog_limit = 1ms;
      start_chip();
      clear_spectrum();
      for (int c = 0; c < 4; c++) begin
        adc.set_base(c, 1000);
        configure_channel(c, make_shape(8, 4, 2, 0), 100, 0, 32768, 0);
      end
      write_ctrl(4'hF, 4'h0, 4'h0);

      set_gate(1);
      start = settle_sample(0);
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 10; i++)
          adc.add_step(c, start + 50 * i + 12 * c, clear_height(c));
      wait_drained();
      set_gate(0);
      check_spectrum_lines();

      // Clear, with acq_gate rising 1 us into it
      for (int c = 0; c < 4; c++)
        adc.add_reset(c, adc.next_free_sample());
      repeat (20)
        @(posedge pins.adc_dco);
      reg_write(ADDR_CMD, 32'h1);
      clear_time = $realtime;
      spectrum_cleared();
      board.hold_events();
      wait_until(clear_time + 1us);
      set_gate(1);
      start = settle_sample(0);
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 12; i++)
          adc.add_step(c, start + 50 * i + 12 * c, clear_height(c));
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_CLEAR_BUSY])
        fail("STATUS.clear_busy not set during a clear");
      if (!status[STATUS_ACQUIRING])
        fail("STATUS.acquiring not set with acq_gate high");
      wait_clear_done();
      board.release_events();
      wait_drained();
      set_gate(0);
      check_all_counters();
      check_spectrum_lines();

      // Soft reset of channel 1 while its events wait in the FIFO during a clear
      for (int c = 0; c < 4; c++)
        adc.add_reset(c, adc.next_free_sample());
      repeat (20)
        @(posedge pins.adc_dco);
      reg_write(ADDR_CMD, 32'h1);
      clear_time = $realtime;
      spectrum_cleared();
      board.hold_events();
      wait_until(clear_time + 300ns);
      set_gate(1);
      start = adc.sample_at(clear_time + 1us);
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 3; i++)
          adc.add_step(c, start + 25 * i + 3 * c, clear_height(c));
      wait_until(clear_time + 3000ns - 2240ns);
      reg_write(ADDR_CTRL, {20'b0, 4'h0, 4'b0010, 4'hF});
      if ($realtime > clear_time + 3200ns)
        fail("bench setup: soft reset written late in the clear");
      dropped = board.discard_held(1);
      board.soft_reset[1] = 1;
      board.update_acquisition();
      check_equal(dropped, 3, "bench setup: channel 1 events held in its FIFO");
      reg_read(ADDR_STATUS, status);
      if (!status[8 + 1])
        fail("STATUS.channel_in_reset[1] clear during a soft reset");
      write_ctrl(4'hF, 4'h0, 4'h0);
      wait_clear_done();
      board.release_events();
      start = settle_sample(1);
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 3; i++)
          adc.add_step(c, start + 50 * i + 12 * c, clear_height(c));
      wait_drained();
      set_gate(0);
      check_all_counters();
      check_spectrum_lines();

      // Channel 0 at 12.5 Mcps during a clear fills its FIFO; the waiting events then reach the
      // histogram back to back, where some may skip a full queue
      write_ctrl(4'b0001, 4'h0, 4'b0001);
      write_shape(0, make_shape(2, 0, 1, 0));
      adc.add_reset(0, adc.next_free_sample());
      repeat (20)
        @(posedge pins.adc_dco);
      hist_snapshot(0, 5, 7);
      reg_read(counter_address(0, COUNTER_SKIPPED), skipped_before);
      reg_write(ADDR_CMD, 32'h1);
      clear_time = $realtime;
      spectrum_cleared();
      board.hold_events();
      wait_until(clear_time + 1us);
      set_gate(1);
      start = adc.sample_at(clear_time + 1500ns);
      for (int i = 0; i < 32; i++)
        adc.add_step(0, start + 4 * i, 400);
      wait_clear_done();
      board.release_events();
      wait_drained();
      set_gate(0);
      reg_read(counter_address(0, COUNTER_LOST), lost);
      if (lost == 0)
        fail("no event lost at a full FIFO");
      if (lost > 32)
        fail($sformatf("LOST reads %0d of 32 events", lost));
      else
        board.account_lost(0, 25, int'(lost));
      reg_read(counter_address(0, COUNTER_SKIPPED), skipped);
      skipped -= skipped_before;
      $display("clear: %0d events lost, %0d skipped their histogram", lost, skipped);
      board.skipped[0] += skipped;
      board.expected_hist[0][6] -= skipped;
      check_all_counters();
      check_spectrum_lines();
      check_hist(0, 5, 7);

      // Channel 0 into bin 1 (histogram bin 0), channel 1 into bin 2047 (histogram bin 511). Each
      // clear is followed at once by one read of the spectrum and one of a histogram, both in the
      // clear's 512 cycles; one read of each pair is of a word that the clear reaches late
      // whichever order it takes.
      configure_channel(0, make_shape(2, 0, 1, 0), 100, 0, 32768, -24 * 1024);
      configure_channel(1, make_shape(2, 0, 1, 0), 100, 0, 32768, 2022 * 1024);
      write_ctrl(4'b0011, 4'h0, 4'b0011);
      for (int round = 0; round < 2; round++) begin
        logic [31:0] value;
        int spectrum_address;
        int histogram_address;
        for (int c = 0; c < 2; c++)
          adc.add_reset(c, adc.next_free_sample());
        set_gate(1);
        start = settle_sample(0);
        for (int c = 0; c < 2; c++)
          offer_line(c, start + 12 * c, 30, 3 + c, clear_height(0));
        wait_drained();
        set_gate(0);
        check_spectrum(0, 1);
        check_spectrum(2046, 2047);
        check_hist(0, 0, 0);
        check_hist(1, 511, 511);

        spectrum_address = ADDR_SPECTRUM + ((round == 0) ? 1 : 2047);
        histogram_address = ADDR_HISTOGRAM + ((round == 0) ? 512 + 511 : 0);
        reg_write(ADDR_CMD, 32'h1);
        clear_time = $realtime;
        spectrum_cleared();
        reg_read(spectrum_address, value);
        check_equal(value, 0, $sformatf("spectrum word 0x%04h read during a clear", spectrum_address));
        if ($realtime > clear_time + 2700ns)
          fail("bench setup: second read would fall after the clear");
        reg_read(histogram_address, value);
        check_equal(value, 0, $sformatf("histogram word 0x%04h read during a clear", histogram_address));
        wait_clear_done();
        check_spectrum(0, 1);
        check_spectrum(2046, 2047);
        check_zero(ADDR_HISTOGRAM, 8, "histogram 0 after CMD.clear_spectrum");
        check_zero(ADDR_HISTOGRAM + 512 + 511, 1, "histogram 1 after CMD.clear_spectrum");
      end
      check_all_counters();
    endtask

    // ------------------------------------------------------------------
    // Run resets: first frame after rst_n, rst_n in a write burst, each reset alone in
    // mid-traffic with an access right after it ends
    // ------------------------------------------------------------------

    task run_resets();
      logic [31:0] words[$];
      logic [31:0] unused[$];
      logic [31:0] expected[$];
      logic [31:0] masks[$];
      logic [31:0] value;
      logic [63:0] data;
      longint start;
      longint pulse;
      realtime frame_start;

      watchdog_limit = 2ms;
      start_chip();

      // First frame after rst_n writes, the next reads back
      pulse_rst(100ns);
      repeat (3)
        @(posedge pins.core_clk);
      reg_write(channel_address(0, CHANNEL_THRESHOLD), 32'h0000_1234);
      reg_check(channel_address(0, CHANNEL_THRESHOLD), 32'h0000_1234, "THRESHOLD written in the first frame after rst_n");
      pulse_rst(100ns);
      repeat (3)
        @(posedge pins.core_clk);
      reg_check(ADDR_ID, CHIP_ID, "ID read in the first frame after rst_n");
      reg_check(channel_address(0, CHANNEL_THRESHOLD), 32'h0, "THRESHOLD after rst_n");

      // Frames that start while rst_n is low are ignored
      fork
        reg_write(channel_address(0, CHANNEL_THRESHOLD), 32'h0000_5555);
        begin
          pins.rst_n = 0;
          #300ns;
          pins.rst_n = 1;
        end
      join
      reg_check(channel_address(0, CHANNEL_THRESHOLD), 32'h0, "THRESHOLD written by a frame started in reset");
      fork
        begin
          spi.read_word(ADDR_ID, value);
          check_equal(value, 0, "ID read by a frame started in reset");
        end
        begin
          pins.rst_n = 0;
          #300ns;
          pins.rst_n = 1;
        end
      join

      // rst_n pulsed during a long write burst and released up to four bits before word 5, which
      // reads as a write command to THRESHOLD if framing were to resume near there
      words.delete();
      for (int i = 0; i < 11; i++)
        words.push_back(32'h0000_0101 * (i + 3));
      words[0] = shape_word(make_shape(40, 10, 3, 1));
      words[5] = {8'h02, 16'(channel_address(2, CHANNEL_THRESHOLD)), 8'h00};
      words[6] = 32'h1234_5678;
      for (int early = 0; early < 4; early++)
        fork
          spi.write_burst(channel_address(2, CHANNEL_SHAPE), words);
          begin
            #(20ns + (24 + 5 * 32 - early) * 40ns - 70ns);
            pins.rst_n = 0;
            #60ns;
            pins.rst_n = 1;
          end
        join
      board.reset();
      expected = '{SHAPE_RESET, 32'h0, 32'h0, 32'(GAIN_RESET), 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      burst_check(channel_address(2, CHANNEL_SHAPE), expected, "channel 2 registers after rst_n in a write burst", masks);
      reg_write(channel_address(2, CHANNEL_MIN_COUNT), 32'h0000_0077);
      reg_check(channel_address(2, CHANNEL_MIN_COUNT), 32'h0000_0077, "MIN_COUNT written after the cut burst");

      // Traffic for the resets below
      clear_spectrum();
      for (int c = 0; c < 4; c++) begin
        adc.set_base(c, 1000);
        configure_channel(c, make_shape(8, 4, 2, 0), 100, 0, 32768, 0);
      end
      jtag.reset_by_tms();
      jtag.instruction(IR_BYPASS);
      write_ctrl(4'hF, 4'h0, 4'h0);
      set_gate(1);
      start = settle_sample(0);
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 12; i++)
          adc.add_step(c, start + 50 * i + 12 * c, clear_height(c));

      // rst_n in mid-traffic during a read frame, then again between frames with a read in the
      // first cycles after its release
      adc.wait_sample(start + 250);
      fork
        spi.read_burst(ADDR_SPECTRUM + 100, 1, words);
        begin
          #1500ns;
          pulse_rst(100ns);
        end
      join
      adc.wait_sample(adc.sample_index + 37);
      pulse_rst(100ns);
      repeat (3)
        @(posedge pins.core_clk);
      reg_check(ADDR_ID, CHIP_ID, "ID read right after rst_n in mid-traffic");
      reg_check(ADDR_CTRL, 32'h0, "CTRL after rst_n in mid-traffic");
      reg_check(ADDR_EVENTS_COUNTED, 32'h0, "EVENTS_COUNTED after rst_n in mid-traffic");
      check_counters(0);
      data = 64'h0;
      jtag.shift_dr(8, 64'hA5, data);
      check_equal(data[7:0], 8'h4A, "BYPASS register after rst_n: the TAP is not reset by rst_n");

      // Restart the traffic and account from a clear
      while (!adc.stimulus_done())
        @(posedge pins.adc_dco);
      set_gate(0);
      repeat (20)
        @(posedge pins.adc_dco);
      clear_spectrum();
      for (int c = 0; c < 4; c++)
        configure_channel(c, make_shape(8, 4, 2, 0), 100, 0, 32768, 0);
      write_ctrl(4'hF, 4'h0, 4'h0);
      for (int c = 0; c < 4; c++)
        adc.add_reset(c, adc.next_free_sample());
      set_gate(1);
      start = settle_sample(0);
      for (int c = 0; c < 4; c++)
        if (c != 2)
          offer_line(c, start + 12 * c, 50, 40, clear_height(c));

      // Soft reset of channel 2 with an event between its trigger and its energy sample
      configure_channel(2, make_shape(48, 8, 2, 0), 100, 0, 32768, 0);
      frame_start = $realtime + 200ns;
      pulse = adc.sample_at(frame_start + 20ns + 55 * 40ns - 300ns);
      if (pulse < settle_sample(2))
        pulse = settle_sample(2);
      frame_start = adc.sample_time(pulse) + 300ns - 20ns - 55 * 40ns;
      adc.add_step(2, pulse, 500);
      wait_until(frame_start);
      write_ctrl(4'hF, 4'b0100, 4'h0);
      if (board.shaper[2].triggers != 1)
        fail("bench setup: channel 2 trigger not before its soft reset");
      reg_read(ADDR_STATUS, value);
      if (!value[8 + 2])
        fail("STATUS.channel_in_reset[2] clear during its soft reset");
      write_ctrl(4'hF, 4'h0, 4'h0);
      start = settle_sample(2);
      adc.add_step(2, start, 500);
      adc.add_step(2, start + 100, 900);

      // spi_cs_n framing reset: a word cut short is not written, and the next frame follows at once
      spi.gap = 20ns;
      words = '{32'h0000_0111, 32'h0000_0222};
      spi.frame(8'h02, 16'(channel_address(3, CHANNEL_WIN1)), words, 0, unused, 24 + 32 + 16);
      spi.read_burst(channel_address(3, CHANNEL_WIN1), 2, words);
      check_equal(words[0], 32'h0000_0111, "WIN1 written before a cut word");
      check_equal(words[1], 32'h0, "WIN2 of a word cut short");
      words = '{32'h0000_0333};
      spi.frame(8'h02, 16'(channel_address(3, CHANNEL_WIN2)), words, 0, unused, 12);
      reg_check(channel_address(3, CHANNEL_WIN2), 32'h0, "WIN2 after a frame cut in its address");
      spi.gap = 40ns;

      // jtag_trst_n in mid-shift, then IDCODE from the first TCK cycles
      jtag.instruction(IR_BYPASS);
      jtag.shift_dr_partial(10);
      jtag.pulse_trst(100ns);
      jtag.idle(1);
      jtag.shift_dr(32, 64'h0, data);
      check_equal(data[31:0], TAP_IDCODE, "IDCODE after jtag_trst_n");
      jtag.instruction(IR_BYPASS);
      jtag.reset_by_tms();
      jtag.shift_dr(32, 64'h0, data);
      check_equal(data[31:0], TAP_IDCODE, "IDCODE after five TCK cycles with TMS high");

      wait_drained();
      set_gate(0);
      check_all_counters();
      check_spectrum_lines();
    endtask

    // ------------------------------------------------------------------
    // Run lanes: collisions on one bank, same bin back to back, both banks at once, and single
    // events after idle on both cycle parities
    // ------------------------------------------------------------------

    task lane_bins(input int targets[4]);
      for (int c = 0; c < 4; c++)
        write_offset(c, (targets[c] - 8) * 1024);
    endtask

    task lane_pulses(input int mask, input int count, input int spacing);
      longint start;
      for (int c = 0; c < 4; c++)
        adc.add_reset(c, adc.next_free_sample());
      start = adc.next_free_sample() + 20;
      for (int c = 0; c < 4; c++)
        if (mask[c])
          for (int i = 0; i < count; i++)
            adc.add_step(c, start + spacing * i, 128);
      wait_drained();
    endtask

    // One round of collisions: events wait in the FIFOs during a clear and then reach the lanes
    // back to back, so that the bank queues fill to depth. Channel c takes bins base[c] + t from
    // heights of 16 t, which have no fraction, and t = 4 w + h keeps bin[1:0] at base[1:0] + h.
    task collision_round(input int base[4], input string what);
      int spread[6] = '{127, 1, 64, 42, 2, 11};
      realtime clear_time;
      longint start;
      logic [31:0] words[$];

      for (int c = 0; c < 4; c++) begin
        write_offset(c, base[c] * 1024);
        adc.add_reset(c, adc.next_free_sample());
      end
      repeat (20)
        @(posedge pins.adc_dco);
      reg_write(ADDR_CMD, 32'h1);
      clear_time = $realtime;
      spectrum_cleared();
      board.hold_events();
      wait_until(clear_time + 200ns);
      set_gate(1);
      start = settle_sample(0);
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 6; i++)
          adc.add_step(c, start + 12 * i, 16 * (4 * spread[(i + c) % 6] + (i + c) % 2));
      adc.wait_sample(start + 70);
      if ($realtime > clear_time + 3us)
        fail($sformatf("bench setup: %s events not offered during the clear", what));
      wait_clear_done();

      // A FIFO that overflowed lost its latest events
      for (int c = 0; c < 4; c++) begin
        spi.read_burst(counter_address(c, COUNTER_LOST), 1, words);
        if (words[0] > board.lost[c]) begin
          $display("lanes: channel %0d lost %0d events in the %s round", c, words[0] - board.lost[c], what);
          board.discard_latest_held(c, int'(words[0] - board.lost[c]));
        end
      end
      board.release_events();
      wait_drained();
      set_gate(0);
      check_spectrum_lines(0);
    endtask

    task run_lanes();
      longint pulse;
      realtime bound;
      logic [31:0] value;
      longint earlier[2];
      int heights[$];

      watchdog_limit = 2ms;
      start_chip();
      clear_spectrum();
      for (int c = 0; c < 4; c++) begin
        adc.set_base(c, 200);
        configure_channel(c, make_shape(2, 0, 1, 0), 60, 0, 32768, 0);
      end
      write_ctrl(4'hF, 4'h0, 4'b0001);
      hist_snapshot(0, 23, 27);
      hist_snapshot(0, 48, 52);
      hist_snapshot(0, 73, 77);
      set_gate(1);
      adc.wait_sample(settle_sample(0));

      // Four lanes at once into bank 0
      lane_bins('{100, 101, 104, 105});
      lane_pulses(4'hF, 40, 10);
      check_spectrum_lines();

      // Same bin from four lanes at once, and from two lanes per half-word in bank 1
      lane_bins('{100, 100, 100, 100});
      lane_pulses(4'hF, 40, 10);
      lane_bins('{102, 102, 103, 103});
      lane_pulses(4'hF, 40, 10);
      check_spectrum_lines();

      // Both banks at once
      lane_bins('{200, 202, 201, 203});
      lane_pulses(4'hF, 40, 10);
      check_spectrum_lines();

      // Single events after idle; each is read back once its latency has passed
      lane_bins('{300, 300, 300, 300});
      for (int i = 0; i < 12; i++) begin
        adc.add_reset(0, adc.next_free_sample());
        pulse = adc.next_free_sample() + 60 + 3 * i;
        adc.add_step(0, pulse, 128);
        bound = adc.sample_time(pulse) + 10 * 20ns + 16 * core_period;
        wait_until(bound - 20ns - 23 * 40ns);
        reg_read(ADDR_SPECTRUM + 300, value);
        check_equal(value, i + 1, $sformatf("bin 300 after single event %0d", i));
        adc.wait_sample(pulse + 80 + 7 * i);
      end
      wait_drained();
      set_gate(0);
      check_all_counters();
      check_spectrum_lines();
      check_hist(0, 23, 27);
      check_hist(0, 48, 52);
      check_hist(0, 73, 77);

      // One period of the dither, channel 0 alone on lane 0: E = 256 and G = 32,780 give
      // E G / 1024 = 8 * 1024 + 3, so p = 408 * 1024 + 3 and bin 409 takes exactly r - 1 = 2 of 1,023
      write_ctrl(4'b0001, 4'h0, 4'b0001);
      write_gain_offset(0, 32780, 400 * 1024);
      earlier[0] = board.expected_bins[408];
      earlier[1] = board.expected_bins[409];
      heights = '{128};
      adc.add_reset(0, adc.next_free_sample());
      set_gate(1);
      adc.add_pulse_train(0, settle_sample(0), 8, 1023, heights, 16383, 4);
      wait_drained();
      set_gate(0);
      if (board.expected_bins[408] - earlier[0] != 1021 || board.expected_bins[409] - earlier[1] != 2)
        fail("bench setup: the model does not put 2 of 1,023 events into bin 409");
      reg_read(ADDR_SPECTRUM + 409, value);
      check_equal(value, 2, "bin + 1 over one dither period with r = 3");
      check_spectrum(406, 411);

      // Collisions with full queues: every lane into bank 1, every lane into bank 0, then one lane
      // alternating between the banks while the other fills one of them, so that its event for the
      // idle bank waits behind its own event in the full queue. Each channel takes one pair of word
      // address bits 8:7.
      write_ctrl(4'hF, 4'h0, 4'h0);
      write_gain_offset(0, 32768, 0);
      collision_round('{2, 514, 1026, 1538}, "bank 1");
      collision_round('{0, 512, 1024, 1536}, "bank 0");
      collision_round('{1024, 1538, 0, 512}, "lane 0 split");
      collision_round('{2, 514, 1026, 1536}, "lane 1 split");
      check_all_counters();
    endtask

    task write_gain_offset(input int channel, input int gain, input int offset);
      logic [31:0] words[$];
      words = '{32'(gain), 32'(offset) & 32'h003F_FFFF};
      spi.write_burst(channel_address(channel, CHANNEL_GAIN), words);
      board.gain[channel] = gain;
      board.offset[channel] = offset;
    endtask

    // ------------------------------------------------------------------
    // Run bist: memory BIST through the TAP right after reset with acq_gate low
    // ------------------------------------------------------------------

    task run_bist();
      logic [63:0] data;
      int polls;
      int count[4];

      watchdog_limit = 2ms;
      start_chip();
      jtag.idle(1);
      jtag.shift_dr(32, 64'h0, data);
      check_equal(data[31:0], TAP_IDCODE, "IDCODE after reset");
      jtag.instruction(IR_MBIST_CTRL);
      jtag.shift_dr(1, 64'h1, data);

      reg_check(ADDR_STATUS, 32'h0001_0000, "STATUS.bist_active during BIST", 32'h0001_0000);
      reg_check(ADDR_SPECTRUM + 5, 32'h0, "spectrum read during BIST");
      reg_check(ADDR_HISTOGRAM + 512 * 3 + 7, 32'h0, "histogram read during BIST");

      jtag.instruction(IR_MBIST_STAT);
      polls = 0;
      do begin
        #5us;
        jtag.shift_dr(10, 64'h0, data);
        polls++;
      end while (data[4:0] != 5'h1F && polls < 100);
      $display("bist: done 0b%05b fail 0b%05b after %0d polls", data[4:0], data[9:5], polls);
      check_equal(data[4:0], 5'h1F, "MBIST_STAT.done");
      check_equal(data[9:5], 5'h00, "MBIST_STAT.fail");
      jtag.shift_dr(10, 64'h0, data);
      check_equal(data[9:0], 10'h01F, "MBIST_STAT held after done");

      jtag.instruction(IR_MBIST_CTRL);
      jtag.shift_dr(1, 64'h0, data);
      jtag.instruction(IR_MBIST_STAT);
      #2us;
      jtag.shift_dr(10, 64'h0, data);
      check_equal(data[9:0], 10'h000, "MBIST_STAT after MBIST_CTRL = 0");
      reg_check(ADDR_STATUS, 32'h0, "STATUS.bist_active after BIST", 32'h0001_0000);

      // BYPASS and an unlisted code are one-bit registers; IDCODE stays selectable
      jtag.instruction(IR_BYPASS);
      jtag.shift_dr(8, 64'h96, data);
      check_equal(data[7:0], 8'h2C, "BYPASS register");
      jtag.instruction(4'b0110);
      jtag.shift_dr(8, 64'h96, data);
      check_equal(data[7:0], 8'h2C, "unlisted instruction as BYPASS");
      jtag.instruction(IR_IDCODE);
      jtag.shift_dr(32, 64'h0, data);
      check_equal(data[31:0], TAP_IDCODE, "IDCODE selected by its code");

      // Shifts that pause and resume: BYPASS loaded through Pause-IR, then IDCODE through Pause-DR
      jtag.shift_paused(1'b1, 4, 2, 64'(IR_BYPASS), data);
      check_equal(data[1:0], 2'b01, "IR capture in a paused shift");
      jtag.shift_dr(8, 64'h96, data);
      check_equal(data[7:0], 8'h2C, "BYPASS loaded by a paused IR shift");
      jtag.instruction(IR_IDCODE);
      jtag.shift_paused(1'b0, 32, 13, 64'h0, data);
      check_equal(data[31:0], TAP_IDCODE, "IDCODE in a paused DR shift");

      // The macros hold BIST patterns: clear, then acquire
      clear_spectrum();
      check_spectrum(0, 15);
      setup_rate_channels(4'hF, 4'h0);
      for (int c = 0; c < 4; c++)
        count[c] = 10;
      set_gate(1);
      offer_rate_pulses(4'hF, settle_sample(0), count);
      wait_drained();
      set_gate(0);
      check_all_counters();
      check_spectrum_lines();
      reg_check(ADDR_EVENTS_DROPPED, 32'h0, "EVENTS_DROPPED");
    endtask

    // ------------------------------------------------------------------
    // Run registers: reset values, field masks, unmapped addresses, commands, counters,
    // histograms and the W1C bits
    // ------------------------------------------------------------------

    task check_zero(input int address, input int count, input string what);
      logic [31:0] words[$];
      spi.read_burst(address, count, words);
      foreach (words[i])
        if (words[i] != 0)
          fail($sformatf("%s 0x%04h: read 0x%08h, expected 0", what, address + i, words[i]));
    endtask

    task check_channel_registers(input int channel, input logic [31:0] expected[$], input string what);
      logic [31:0] masks[$];
      for (int i = 0; i < expected.size(); i++)
        masks.push_back(32'hFFFF_FFFF);
      burst_check(channel_address(channel, 0), expected, $sformatf("%s, channel %0d", what, channel), masks);
    endtask

    task run_registers();
      logic [31:0] words[$];
      logic [31:0] expected[$];
      logic [31:0] masks[$];
      logic [31:0] rx[$];
      longint start;

      watchdog_limit = 3ms;
      start_chip();

      // Reset values
      #2us;
      expected = '{CHIP_ID, 32'h0, 32'h0, 32'h2, 32'h0, 32'h0, 32'h0};
      masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      burst_check(ADDR_ID, expected, "registers after reset", masks);
      for (int c = 0; c < 4; c++)
        check_channel_registers(c, '{SHAPE_RESET, 32'h0, 32'h0, 32'(GAIN_RESET), 32'h0, 32'h0, 32'h0, 32'h0,
                                     32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0}, "reset values");
      check_zero('h50, 32, "counters after reset");

      // Unmapped addresses read 0
      check_zero('h07, 9, "unmapped");
      check_zero('h4D, 3, "unmapped");
      check_zero('h70, 4, "unmapped");
      check_zero('hFE, 4, "unmapped");
      check_zero('h0FFF, 1, "unmapped");
      check_zero('h1800, 1, "unmapped");
      check_zero('h1FFF, 1, "unmapped");
      check_zero('h2800, 2, "unmapped");
      check_zero('hFFFF, 1, "unmapped");

      // Field masks with all ones, then a second pattern
      for (int c = 0; c < 4; c++) begin
        words = '{shape_word(make_shape(64, 63, 8, 15)) | 32'hF0F8_0000, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                  32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                  32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
        spi.write_burst(channel_address(c, 0), words);
        check_channel_registers(c, '{32'h0F07_3F40, 32'h0000_FFFF, 32'h0000_000F, 32'h0000_FFFF, 32'h003F_FFFF,
                                     32'h01FF_01FF, 32'h01FF_01FF, 32'h0001_FFFF, 32'h0001_FFFF, 32'hFFFF_FFFF,
                                     32'h00FF_FFFF, 32'h0, 32'h0}, "all ones");
        words = '{shape_word(make_shape(17, 3, 1, 5)), 32'h5A5A_A5A5, 32'h1234_5676, 32'h8765_9ABC,
                  32'h5A2A_5A5A, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0123_4567,
                  32'h5A5A_A5A5};
        spi.write_burst(channel_address(c, 0), words);
        check_channel_registers(c, '{32'h0500_0311, 32'h0000_A5A5, 32'h0000_0006, 32'h0000_9ABC, 32'h002A_5A5A,
                                     32'h01A5_005A, 32'h005A_01A5, 32'h0001_5A5A, 32'h0000_A5A5, 32'h0123_4567,
                                     32'h005A_A5A5}, "pattern");
      end

      // CTRL, CAL and the read-only registers
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
      reg_check(ADDR_CTRL, 32'h0000_0FFF, "CTRL with all ones");
      #1us;
      reg_check(ADDR_STATUS, 32'h0000_0F00, "STATUS.channel_in_reset with every soft_reset set", 32'h0000_0F00);
      reg_write(ADDR_CTRL, 32'h0000_0A5A);
      reg_check(ADDR_CTRL, 32'h0000_0A5A, "CTRL pattern");
      reg_write(ADDR_CTRL, 32'h0);
      #1us;
      reg_check(ADDR_STATUS, 32'h0, "STATUS.channel_in_reset after soft reset", 32'h0000_0F00);
      for (int c = 0; c < 4; c++)
        reg_write(channel_address(c, CHANNEL_FIT), 32'h00FF_FFFF);
      reg_write(ADDR_CAL, 32'hFFFF_FFFF);
      reg_check(ADDR_CAL, 32'h0000_000F, "CAL with all ones");
      reg_write(ADDR_CAL, 32'h0);
      reg_write(ADDR_ID, 32'h0);
      reg_write(ADDR_EVENTS_COUNTED, 32'h55);
      reg_write(ADDR_EVENTS_DROPPED, 32'h55);
      reg_write('h53, 32'h55);
      reg_write('h08, 32'h55);
      reg_write('h1800, 32'h55);
      reg_check(ADDR_ID, CHIP_ID, "ID after a write");
      reg_check(ADDR_CMD, 32'h0, "CMD reads 0");
      reg_check(ADDR_EVENTS_COUNTED, 32'h0, "EVENTS_COUNTED after a write");
      reg_check(ADDR_EVENTS_DROPPED, 32'h0, "EVENTS_DROPPED after a write");
      reg_check('h53, 32'h0, "LOST after a write");
      reg_check('h08, 32'h0, "unmapped 0x08 after a write");
      reg_check('h1800, 32'h0, "unmapped 0x1800 after a write");

      // Other commands: the rest of the frame is ignored and spi_miso stays 0
      words = '{32'h0000_4321};
      spi.frame(8'h0A, 16'(channel_address(0, CHANNEL_THRESHOLD)), words, 0, rx);
      reg_check(channel_address(0, CHANNEL_THRESHOLD), 32'h0000_A5A5, "THRESHOLD after a frame with command 0x0A");
      words.delete();
      spi.frame(8'h0B, 16'(ADDR_ID), words, 2, rx);
      foreach (rx[i])
        check_equal(rx[i], 0, "spi_miso in a frame with command 0x0B");

      // Stimulus for the counters
      pulse_rst(100ns);
      clear_spectrum();
      for (int c = 0; c < 4; c++) begin
        adc.set_base(c, 1000);
        configure_channel(c, make_shape(8, 4, 2, 0), 100, 0, 32768, (c == 3) ? -200 * 1024 : 0);
      end
      write_ctrl(4'hF, 4'h0, 4'b1011);
      hist_snapshot(0, 24, 26);
      hist_snapshot(0, 49, 51);
      hist_snapshot(1, 24, 26);
      set_gate(1);
      start = settle_sample(0);
      for (int i = 0; i < 5; i++) begin
        adc.add_step(0, start + 50 * i, 400);
        adc.add_step(0, start + 50 * i + 25, 800);
      end
      adc.add_step(0, start + 300, 400);
      adc.add_step(0, start + 305, 400);
      adc.add_step(0, start + 350, 400);
      adc.add_step(0, start + 355, 400);
      adc.add_step(0, start + 400, 400);
      adc.add_step(0, start + 404, 400);
      adc.add_step(0, start + 408, 400);
      for (int i = 0; i < 5; i++)
        adc.add_step(1, start + 60 * i + 10, 400);
      for (int i = 0; i < 6; i++)
        adc.add_step(2, start + 40 * i + 20, 800);
      for (int i = 0; i < 4; i++)
        adc.add_step(3, start + 40 * i + 30, 400);
      adc.wait_sample(start + 70);
      adc.set_over_range(1, 37);

      // A clear while acquiring is refused
      reg_write(ADDR_CMD, 32'h1);
      reg_check(ADDR_STATUS, 32'h9, "STATUS.clear_refused while acquiring", 32'hD);
      reg_write(ADDR_STATUS, 32'h8);
      reg_check(ADDR_STATUS, 32'h1, "STATUS after clear_refused W1C", 32'hD);
      wait_drained();
      set_gate(0);
      check_all_counters();
      check_spectrum_lines();
      check_hist(0, 24, 26);
      check_hist(0, 49, 51);
      check_hist(1, 24, 26);

      // Counter clear leaves the spectrum
      clear_counters();
      check_zero('h50, 32, "counters after CMD.clear_counters");
      reg_check(ADDR_EVENTS_COUNTED, 32'h0, "EVENTS_COUNTED after CMD.clear_counters");
      check_spectrum_lines();

      // Both commands in one write; the histograms that held counts read 0 after it
      reg_write(ADDR_CMD, 32'h3);
      spectrum_cleared();
      board.clear_counters();
      wait_clear_done();
      check_spectrum(96, 103);
      check_spectrum(196, 203);
      check_zero('h50, 32, "counters after CMD = 3");
      check_zero(ADDR_HISTOGRAM + 24, 3, "histogram 0 after CMD.clear_spectrum");
      check_zero(ADDR_HISTOGRAM + 49, 3, "histogram 0 after CMD.clear_spectrum");
      check_zero(ADDR_HISTOGRAM + 512 + 24, 3, "histogram 1 after CMD.clear_spectrum");
    endtask

    // ------------------------------------------------------------------
    // Run calibration: fits with known histograms, the loop filter and its clamps, and a
    // failing window
    // ------------------------------------------------------------------

    // Pulses of given heights, with preamplifier resets half a spacing ahead where needed
    task offer_events(input int channel, input int heights[$], input longint start, input int spacing);
      adc.add_pulse_train(channel, start, spacing, heights.size(), heights, 16383, spacing / 2);
    endtask

    // Events on channels 0 and 1, then a wait until each channel in mask has fitted or failed
    task fit_round(input logic [1:0] mask, input int heights[2][$]);
      int fits_before[2];
      int fits;
      logic [31:0] status;
      longint start;
      int polls;
      bit pending;

      for (int c = 0; c < 2; c++) begin
        read_fit_done(c, fits_before[c]);
        adc.add_reset(c, adc.next_free_sample());
      end
      set_gate(1);
      start = settle_sample(0);
      for (int c = 0; c < 2; c++)
        offer_events(c, heights[c], start + 25 * c, 50);
      wait_drained();
      set_gate(0);

      polls = 0;
      do begin
        pending = 0;
        reg_read(ADDR_STATUS, status);
        for (int c = 0; c < 2; c++) begin
          read_fit_done(c, fits);
          if (mask[c] && fits == fits_before[c] && !status[12 + c])
            pending = 1;
        end
        polls++;
      end while (pending && polls < 40);
      if (pending)
        fail("calibration: a fitter did not run after FIT_COUNT events");
    endtask

    // A successful fit against the model, after which the histogram reads 0
    task check_fit(input int channel, input fit_setting_t setting, output fit_result_t result);
      longint hist[512];
      logic [31:0] words[$];
      foreach (hist[i])
        hist[i] = board.expected_hist[channel][i];
      result = fit_model(hist, setting, board.gain[channel], board.offset[channel]);
      if (!result.fits)
        fail($sformatf("bench setup: channel %0d windows do not fit", channel));
      spi.read_burst(channel_address(channel, CHANNEL_GAIN), 2, words);
      check_equal(words[0], result.gain, $sformatf("channel %0d GAIN after a fit", channel));
      check_equal(words[1], 32'(result.offset) & 32'h003F_FFFF, $sformatf("channel %0d OFFSET after a fit", channel));
      spi.read_burst(channel_address(channel, CHANNEL_CENTROID1), 2, words);
      check_equal(words[0] & 32'h1FFFF, result.centroid1, $sformatf("channel %0d CENTROID1", channel));
      check_equal(words[1] & 32'h1FFFF, result.centroid2, $sformatf("channel %0d CENTROID2", channel));
      board.gain[channel] = result.gain;
      board.offset[channel] = result.offset;
      board.clear_hist_channel(channel);
      check_zero(ADDR_HISTOGRAM + 512 * channel + setting.low1, setting.high1 - setting.low1 + 1,
                 "histogram after a fit");
      check_zero(ADDR_HISTOGRAM + 512 * channel + setting.low2, setting.high2 - setting.low2 + 1,
                 "histogram after a fit");
    endtask

    task run_calibration();
      fit_setting_t setting[2];
      fit_result_t result[2];
      int heights[2][$];
      int fits_before[2];
      int fits;
      logic [31:0] words[$];
      logic [31:0] status;
      logic [31:0] skipped;
      logic [31:0] skipped_before;
      logic [31:0] bottom_count;
      logic [31:0] top_count;
      logic [31:0] centroids_before[$];
      longint start;
      realtime clear_time;

      watchdog_limit = 2ms;
      start_chip();
      clear_spectrum();

      // Channel 0: eight events in each window, exactly MIN_COUNT, at bins 200/204 and 600/604
      setting[0] = '{low1: 45, high1: 55, low2: 145, high2: 155, target1: 13000, target2: 38000,
                     fit_count: 16, gain_shift: 3, offset_shift: 2, min_count: 8};
      heights[0] = '{800, 2400, 800, 2416, 800, 2400, 816, 2400, 800, 2416, 800, 2400, 816, 2416, 800, 2400};

      // Channel 1: dithered lines; the gain clamps at 65,535 and the offset turns negative
      setting[1] = '{low1: 30, high1: 40, low2: 80, high2: 90, target1: 5000, target2: 60000,
                     fit_count: 20, gain_shift: 0, offset_shift: 1, min_count: 4};
      heights[1].delete();
      for (int i = 0; i < 10; i++) begin
        heights[1].push_back(300);
        heights[1].push_back(700);
      end

      for (int c = 0; c < 4; c++)
        adc.set_base(c, 1000);
      configure_channel(0, make_shape(8, 4, 2, 0), 100, 0, 32768, 0);
      configure_channel(1, make_shape(8, 4, 2, 0), 100, 0, 65000, -3000);
      for (int c = 0; c < 2; c++)
        write_calibration(c, setting[c]);
      write_ctrl(4'b0011, 4'h0, 4'b0011);
      reg_write(ADDR_CAL, 32'h3);

      // Priming round: the fits clear the histograms, and gain and offset are restored
      fit_round(2'b11, heights);
      for (int c = 0; c < 2; c++) begin
        words = '{32'(board.gain[c]), 32'(board.offset[c]) & 32'h003F_FFFF};
        spi.write_burst(channel_address(c, CHANNEL_GAIN), words);
        board.clear_hist_channel(c);
      end
      reg_write(ADDR_STATUS, 32'h0000_F000);

      // Round against the model
      for (int c = 0; c < 2; c++)
        read_fit_done(c, fits_before[c]);
      fit_round(2'b11, heights);
      reg_check(ADDR_STATUS, 32'h0, "STATUS.fit_failed after fits", 32'h0000_F000);
      for (int c = 0; c < 2; c++) begin
        check_fit(c, setting[c], result[c]);
        read_fit_done(c, fits);
        check_equal((fits - fits_before[c]) & 255, 1, $sformatf("channel %0d FIT_DONE", c));
      end

      // A failing fit: seven events in window 2 of channel 0, one short of MIN_COUNT
      reg_write(ADDR_CAL, 32'h1);
      heights[0].delete();
      for (int i = 0; i < 16; i++)
        heights[0].push_back((i % 2 == 1 && i < 14) ? 2400 : 800);
      heights[1].delete();
      fit_round(2'b01, heights);
      reg_read(ADDR_STATUS, status);
      if (!status[12])
        fail("STATUS.fit_failed[0] not set by a window below MIN_COUNT");
      if (status[13])
        fail("STATUS.fit_failed[1] set without a fit on channel 1");
      spi.read_burst(channel_address(0, CHANNEL_GAIN), 2, words);
      check_equal(words[0], board.gain[0], "channel 0 GAIN kept after a failed fit");
      check_equal(words[1], 32'(board.offset[0]) & 32'h003F_FFFF, "channel 0 OFFSET kept after a failed fit");
      spi.read_burst(channel_address(0, CHANNEL_CENTROID1), 2, words);
      check_equal(words[0] & 32'h1FFFF, result[0].centroid1, "channel 0 CENTROID1 kept after a failed fit");
      check_equal(words[1] & 32'h1FFFF, result[0].centroid2, "channel 0 CENTROID2 kept after a failed fit");
      reg_write(ADDR_STATUS, 32'h0000_1000);
      reg_check(ADDR_STATUS, 32'h0, "STATUS.fit_failed after W1C", 32'h0000_F000);
      board.clear_hist_channel(0);
      check_zero(ADDR_HISTOGRAM + setting[0].low1, setting[0].high1 - setting[0].low1 + 1,
                 "histogram after a failed fit");

      // Clamps: the gain of channel 0 below 0, the offset of channel 1 below -2^21 from a line
      // in histogram bin 510
      setting[0] = '{low1: 45, high1: 55, low2: 145, high2: 155, target1: 131071, target2: 0,
                     fit_count: 16, gain_shift: 0, offset_shift: 4, min_count: 4};
      setting[1] = '{low1: 505, high1: 511, low2: 74, high2: 84, target1: 0, target2: 19968,
                     fit_count: 20, gain_shift: 15, offset_shift: 0, min_count: 4};
      for (int c = 0; c < 2; c++)
        write_calibration(c, setting[c]);
      reg_write(ADDR_CAL, 32'h3);
      heights[0].delete();
      heights[1].delete();
      for (int i = 0; i < 8; i++) begin
        heights[0].push_back(800);
        heights[0].push_back(2400);
      end
      for (int i = 0; i < 10; i++) begin
        heights[1].push_back(4154);
        heights[1].push_back(700);
      end
      fit_round(2'b11, heights);
      reg_check(ADDR_STATUS, 32'h0, "STATUS.fit_failed after clamped fits", 32'h0000_F000);
      for (int c = 0; c < 2; c++)
        check_fit(c, setting[c], result[c]);
      if (result[0].gain != 0 || result[1].offset != -(1 << 21))
        fail("bench setup: the clamp round does not reach the clamps");

      // Upper offset clamp: with the gain at 0 every event of channel 0 lands at bin O / 1024.
      // At bin 4h + 3 the centroid is 256 h, and 16 (TARGET - c) carries O past 2^21 - 1.
      setting[0] = '{low1: 95, high1: 105, low2: 95, high2: 105, target1: 131071, target2: 131071,
                     fit_count: 8, gain_shift: 0, offset_shift: 0, min_count: 4};
      write_calibration(0, setting[0]);
      write_offset(0, 4096 * 100 + 3072);
      reg_write(ADDR_CAL, 32'h1);
      heights[0].delete();
      heights[1].delete();
      for (int i = 0; i < 8; i++)
        heights[0].push_back(800);
      fit_round(2'b01, heights);
      check_fit(0, setting[0], result[0]);
      if (result[0].offset != (1 << 21) - 1)
        fail("bench setup: the offset does not reach its upper clamp");

      // Windows at both ends, lo = 0 and hi = 511. With k = 8, a threshold of 2 and O = -1024, a
      // step of A lands in bin A / 4 - 1, so steps of 4 to 52 reach histogram bins 0 to 3 and
      // steps of 8132 to 8188 bins 508 to 511; bins 3 and 508 lie just outside the windows.
      configure_channel(0, make_shape(8, 4, 2, 0), 2, 0, 32768, -1024);
      setting[0] = '{low1: 0, high1: 2, low2: 509, high2: 511, target1: 300, target2: 130000,
                     fit_count: 15, gain_shift: 3, offset_shift: 2, min_count: 4};
      write_calibration(0, setting[0]);
      heights[0] = '{4, 8188, 4, 8164, 4, 8188, 16, 8148, 20, 8164, 20, 8188, 36, 52, 8132};
      heights[1].delete();
      fit_round(2'b01, heights);
      if (board.expected_hist[0][0] != 4 || board.expected_hist[0][3] != 1 ||
          board.expected_hist[0][508] != 1 || board.expected_hist[0][511] != 3)
        fail("bench setup: events not at the ends of histogram 0");
      reg_check(ADDR_STATUS, 32'h0, "STATUS.fit_failed after a fit at both ends", 32'h0000_F000);
      check_fit(0, setting[0], result[0]);

      // A clear written while the fitter holds histogram 0 is refused. Acquisition stops 21 samples
      // after the step that completes FIT_COUNT, and the clear takes effect 1.42 us after that
      // step, when the event has been counted and the fit, which clears 512 words, is still running.
      write_gain_offset(0, 32768, -1024);
      setting[0].fit_count = 4;
      setting[0].min_count = 2;
      write_calibration(0, setting[0]);
      read_fit_done(0, fits_before[0]);
      adc.add_reset(0, adc.next_free_sample());
      set_gate(1);
      start = settle_sample(0);
      heights[0] = '{4, 8188, 4, 8188};
      offer_events(0, heights[0], start, 50);
      fork
        begin
          wait_until(adc.sample_time(start + 150) + 1420ns - 20ns - 55 * 40ns);
          reg_write(ADDR_CMD, 32'h1);
        end
        begin
          adc.wait_sample(start + 150 + 21);
          set_gate(0);
        end
      join
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_CLEAR_REFUSED])
        fail("clear while the fitter holds a histogram: STATUS.clear_refused not set");
      if (status[STATUS_CLEAR_BUSY])
        fail("clear while the fitter holds a histogram: STATUS.clear_busy set");
      if (status[STATUS_ACQUIRING] || !status[STATUS_BACK_END_EMPTY])
        fail("bench setup: acquisition running or back end busy at the refused clear");
      wait_fit_done(0, fits_before[0]);
      check_fit(0, setting[0], result[0]);
      check_spectrum_lines();
      reg_write(ADDR_STATUS, 32'h8);
      reg_check(ADDR_STATUS, 32'h0, "STATUS after the refused clear", 32'h0000_F00C);

      // Events during a fit skip the held histogram until its clear is complete. 24 events 1 us
      // apart alternate between histogram bins 0 and 511, at both ends of the clear, with
      // FIT_COUNT = 8: the first eight are cleared by the fit, each later one is either skipped or
      // counted after the release. FIT_COUNT is raised to 100 during the hold so that no second
      // fit follows, and MIN_COUNT = 100 fails the fit, which keeps G and O.
      write_gain_offset(0, 32768, -1024);
      setting[0].fit_count = 8;
      setting[0].min_count = 100;
      write_calibration(0, setting[0]);
      read_fit_done(0, fits_before[0]);
      reg_read(counter_address(0, COUNTER_SKIPPED), skipped_before);
      heights[0].delete();
      for (int i = 0; i < 24; i++)
        heights[0].push_back((i % 2 == 0) ? 4 : 8188);
      adc.add_reset(0, adc.next_free_sample());
      set_gate(1);
      start = settle_sample(0);
      offer_events(0, heights[0], start, 50);
      adc.wait_sample(start + 7 * 50 + 25);
      setting[0].fit_count = 100;
      reg_write(channel_address(0, CHANNEL_FIT), fit_word(setting[0]));
      wait_drained();
      set_gate(0);
      wait_fit_done(0, fits_before[0]);
      read_fit_done(0, fits);
      check_equal((fits - fits_before[0]) & 255, 1, "channel 0 FIT_DONE with events during the fit");
      reg_check(ADDR_STATUS, 32'h0000_1000, "STATUS.fit_failed below MIN_COUNT", 32'h0000_F000);
      reg_write(ADDR_STATUS, 32'h0000_1000);
      spi.read_burst(channel_address(0, CHANNEL_GAIN), 2, words);
      check_equal(words[0], 32768, "channel 0 GAIN kept by a failed fit");
      check_equal(words[1], 32'(-1024) & 32'h003F_FFFF, "channel 0 OFFSET kept by a failed fit");
      reg_read(counter_address(0, COUNTER_SKIPPED), skipped);
      skipped -= skipped_before;
      reg_read(ADDR_HISTOGRAM, bottom_count);
      reg_read(ADDR_HISTOGRAM + 511, top_count);
      $display("calibration: %0d events skipped the held histogram, %0d and %0d counted after it",
               skipped, bottom_count, top_count);
      if (skipped == 0)
        fail("no event skipped the histogram while the fitter held it");
      check_equal(skipped + bottom_count + top_count, 16,
                  "events after FIT_COUNT, skipped or counted after the fit");
      if (bottom_count + top_count == 0)
        fail("bench setup: no event counted in histogram 0 after the fit");
      board.skipped[0] += skipped;
      board.expected_hist[0][0] = bottom_count;
      board.expected_hist[0][511] = top_count;

      // An accepted clear after the fits and events empties the histograms too
      clear_spectrum();
      check_zero(ADDR_HISTOGRAM, 4, "histogram 0 after CMD.clear_spectrum");
      check_zero(ADDR_HISTOGRAM + 508, 4, "histogram 0 after CMD.clear_spectrum");
      check_spectrum(0, 3);
      check_spectrum(2044, 2047);

      // Events that pass the skip check just before the hold are summed by the fit. Six events
      // wait in the FIFO during a clear and then follow each other two core cycles apart, with
      // FIT_COUNT = 4: histogram bins 511, 0, 0, 0, then 2 and 2 at the top of window 1, which
      // the fit reads first. Each of the last two is either summed or skipped.
      setting[0] = '{low1: 0, high1: 2, low2: 509, high2: 511, target1: 300, target2: 130000,
                     fit_count: 4, gain_shift: 3, offset_shift: 2, min_count: 1};
      write_calibration(0, setting[0]);
      read_fit_done(0, fits_before[0]);
      reg_read(counter_address(0, COUNTER_SKIPPED), skipped_before);
      adc.add_reset(0, adc.next_free_sample());
      repeat (20)
        @(posedge pins.adc_dco);
      reg_write(ADDR_CMD, 32'h1);
      clear_time = $realtime;
      spectrum_cleared();
      board.hold_events();
      wait_until(clear_time + 200ns);
      set_gate(1);
      start = settle_sample(0);
      heights[0] = '{8188, 4, 4, 4, 36, 36};
      foreach (heights[0][i])
        adc.add_step(0, start + 16 * i, heights[0][i]);
      adc.wait_sample(start + 100);
      if ($realtime > clear_time + 3500ns)
        fail("bench setup: events not offered during the clear");
      wait_clear_done();
      board.release_events();
      wait_drained();
      set_gate(0);
      wait_fit_done(0, fits_before[0]);
      reg_read(counter_address(0, COUNTER_SKIPPED), skipped);
      skipped -= skipped_before;
      $display("calibration: %0d of the two events after FIT_COUNT skipped", skipped);
      if (skipped > 2)
        fail($sformatf("SKIPPED rose by %0d with two events after FIT_COUNT", skipped));
      else begin
        longint hist[512];
        foreach (hist[i])
          hist[i] = 0;
        hist[511] = 1;
        hist[0] = 3;
        hist[2] = 2 - skipped;
        result[0] = fit_model(hist, setting[0], board.gain[0], board.offset[0]);
        spi.read_burst(channel_address(0, CHANNEL_CENTROID1), 2, words);
        check_equal(words[0] & 32'h1FFFF, result[0].centroid1, "CENTROID1 with events up to the hold");
        check_equal(words[1] & 32'h1FFFF, result[0].centroid2, "CENTROID2 with events up to the hold");
        spi.read_burst(channel_address(0, CHANNEL_GAIN), 2, words);
        check_equal(words[0], result[0].gain, "channel 0 GAIN after a fit with events up to the hold");
        check_equal(words[1], 32'(result[0].offset) & 32'h003F_FFFF,
                    "channel 0 OFFSET after a fit with events up to the hold");
        board.gain[0] = result[0].gain;
        board.offset[0] = result[0].offset;
        board.skipped[0] += skipped;
        board.clear_hist_channel(0);
      end
      check_zero(ADDR_HISTOGRAM, 3, "histogram 0 after a fit");

      // CAL.enable set during a clear. Histogram 0 holds six events with FIT_COUNT = 4 while its
      // loop is off, then one burst writes CMD, STATUS and CAL. CAL takes effect 64 SCK periods
      // (294 core cycles) after CMD, and the STATUS read that follows samples within 3.9 us of
      // CMD, before the 512 cycles of the clear end, so clear_busy is still 1 there.
      reg_write(ADDR_CAL, 32'h0);
      write_gain_offset(0, 32768, -1024);
      setting[0] = '{low1: 0, high1: 2, low2: 509, high2: 511, target1: 300, target2: 130000,
                     fit_count: 4, gain_shift: 3, offset_shift: 2, min_count: 1};
      write_calibration(0, setting[0]);
      read_fit_done(0, fits_before[0]);
      adc.add_reset(0, adc.next_free_sample());
      set_gate(1);
      start = settle_sample(0);
      heights[0] = '{4, 8188, 4, 8188, 4, 8188};
      offer_events(0, heights[0], start, 50);
      wait_drained();
      set_gate(0);
      if (board.expected_hist[0][0] + board.expected_hist[0][511] != 6)
        fail("bench setup: histogram 0 does not hold six events before the clear");
      check_hist(0, 0, 3);
      check_hist(0, 508, 511);
      read_fit_done(0, fits);
      check_equal((fits - fits_before[0]) & 255, 0, "channel 0 FIT_DONE with CAL.enable at 0");
      reg_check(ADDR_STATUS, 32'h0000_0002, "STATUS before the clear and CAL burst", 32'h0000_F00F);

      words = '{32'h1, 32'h0, 32'h1};
      spi.write_burst(ADDR_CMD, words);
      spectrum_cleared();
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_CLEAR_REFUSED])
        fail("clear written with CAL in one burst: STATUS.clear_refused set");
      if (!status[STATUS_CLEAR_BUSY])
        fail("clear written with CAL in one burst: STATUS.clear_busy not set after CAL was written");
      wait_clear_done();

      // A fit of windows this narrow ends well within 20 us
      wait_until($realtime + 20us);
      read_fit_done(0, fits);
      check_equal((fits - fits_before[0]) & 255, 0, "channel 0 FIT_DONE after CAL.enable during a clear");
      reg_check(ADDR_STATUS, 32'h0, "STATUS.fit_failed after CAL.enable during a clear", 32'h0000_F00C);
      check_zero(ADDR_HISTOGRAM, 4, "histogram 0 after a clear with CAL.enable");
      check_zero(ADDR_HISTOGRAM + 508, 4, "histogram 0 after a clear with CAL.enable");
      check_spectrum(0, 3);
      check_spectrum(2044, 2047);

      // Exactly FIT_COUNT new events then start one fit
      heights[0] = '{4, 8188, 4, 8188};
      heights[1].delete();
      fit_round(2'b01, heights);
      read_fit_done(0, fits);
      check_equal((fits - fits_before[0]) & 255, 1, "channel 0 FIT_DONE after FIT_COUNT events past the clear");
      reg_check(ADDR_STATUS, 32'h0, "STATUS.fit_failed after FIT_COUNT events past the clear", 32'h0000_F000);
      check_fit(0, setting[0], result[0]);

      // The same burst with FIT_COUNT = 0, where a fit is due at once and only clear_busy keeps
      // the fitter off. The clear resets the event count as it starts and holds every event, so
      // a nonzero FIT_COUNT never lets a fit start during it. Every fit after the clear finds an
      // empty histogram and fails, which keeps G, O and the centroids. A fit started during the
      // clear shows at the pins only as an earlier FIT_DONE, and the core's own assertion
      // reports it.
      reg_write(ADDR_CAL, 32'h0);
      write_gain_offset(0, 32768, -1024);
      setting[0] = '{low1: 500, high1: 504, low2: 509, high2: 511, target1: 300, target2: 130000,
                     fit_count: 0, gain_shift: 3, offset_shift: 2, min_count: 1};
      write_calibration(0, setting[0]);
      spi.read_burst(channel_address(0, CHANNEL_CENTROID1), 2, centroids_before);
      read_fit_done(0, fits_before[0]);
      adc.add_reset(0, adc.next_free_sample());
      set_gate(1);
      start = settle_sample(0);
      heights[0] = '{8036, 8180, 8036, 8180, 8036, 8180};
      offer_events(0, heights[0], start, 50);
      wait_drained();
      set_gate(0);
      if (board.expected_hist[0][502] != 3 || board.expected_hist[0][511] != 3)
        fail("bench setup: events not in histogram 0 bins 502 and 511");
      check_hist(0, 500, 511);
      read_fit_done(0, fits);
      check_equal((fits - fits_before[0]) & 255, 0, "channel 0 FIT_DONE with CAL.enable at 0 and FIT_COUNT = 0");
      reg_check(ADDR_STATUS, 32'h0000_0002, "STATUS before the burst with FIT_COUNT = 0", 32'h0000_F00F);

      words = '{32'h1, 32'h0, 32'h1};
      spi.write_burst(ADDR_CMD, words);
      spectrum_cleared();
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_CLEAR_REFUSED])
        fail("clear written with CAL and FIT_COUNT = 0: STATUS.clear_refused set");
      if (!status[STATUS_CLEAR_BUSY])
        fail("clear written with CAL and FIT_COUNT = 0: STATUS.clear_busy not set after CAL was written");
      wait_clear_done();
      wait_until($realtime + 20us);
      reg_write(ADDR_CAL, 32'h0);
      wait_until($realtime + 20us);

      read_fit_done(0, fits);
      if (((fits - fits_before[0]) & 255) == 0)
        fail("channel 0: no fit after a clear with FIT_COUNT = 0");
      reg_check(ADDR_STATUS, 32'h0000_1000, "STATUS.fit_failed after fits on an empty histogram", 32'h0000_F00C);
      spi.read_burst(channel_address(0, CHANNEL_GAIN), 2, words);
      check_equal(words[0], 32768, "channel 0 GAIN kept by fits on an empty histogram");
      check_equal(words[1], 32'(-1024) & 32'h003F_FFFF, "channel 0 OFFSET kept by fits on an empty histogram");
      spi.read_burst(channel_address(0, CHANNEL_CENTROID1), 2, words);
      check_equal(words[0] & 32'h1FFFF, centroids_before[0] & 32'h1FFFF,
                  "channel 0 CENTROID1 kept by fits on an empty histogram");
      check_equal(words[1] & 32'h1FFFF, centroids_before[1] & 32'h1FFFF,
                  "channel 0 CENTROID2 kept by fits on an empty histogram");
      check_zero(ADDR_HISTOGRAM + 500, 12, "histogram 0 after a clear with FIT_COUNT = 0");
      check_spectrum(2000, 2047);
      reg_write(ADDR_STATUS, 32'h0000_1000);

      check_all_counters();
      check_spectrum_lines();
    endtask

    task wait_fit_done(input int channel, input int fits_before);
      int fits;
      int polls;
      polls = 0;
      do begin
        read_fit_done(channel, fits);
        polls++;
      end while (fits == fits_before && polls < 40);
      if (fits == fits_before)
        fail($sformatf("calibration: channel %0d did not complete a fit", channel));
    endtask

  endclass

endpackage
