// ------------------------------------------------------------------
// chukar_tb_pkg.sv   Reference model and scoreboard of the testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

package chukar_tb_pkg;

  // Register map
  localparam int ADDR_ID              = 'h00;
  localparam int ADDR_CTRL            = 'h01;
  localparam int ADDR_CMD             = 'h02;
  localparam int ADDR_STATUS          = 'h03;
  localparam int ADDR_CAL             = 'h04;
  localparam int ADDR_EVENTS_COUNTED  = 'h05;
  localparam int ADDR_EVENTS_DROPPED  = 'h06;
  localparam int ADDR_SPECTRUM        = 'h1000;
  localparam int ADDR_HISTOGRAM       = 'h2000;

  localparam int CHANNEL_SHAPE        = 0;
  localparam int CHANNEL_THRESHOLD    = 1;
  localparam int CHANNEL_BASELINE     = 2;
  localparam int CHANNEL_GAIN         = 3;
  localparam int CHANNEL_OFFSET       = 4;
  localparam int CHANNEL_WIN1         = 5;
  localparam int CHANNEL_WIN2         = 6;
  localparam int CHANNEL_TARGET1      = 7;
  localparam int CHANNEL_TARGET2      = 8;
  localparam int CHANNEL_FIT          = 9;
  localparam int CHANNEL_MIN_COUNT    = 10;
  localparam int CHANNEL_CENTROID1    = 11;
  localparam int CHANNEL_CENTROID2    = 12;

  localparam int COUNTER_TRIGGERS     = 0;
  localparam int COUNTER_PILEUPS      = 1;
  localparam int COUNTER_EVENTS       = 2;
  localparam int COUNTER_LOST         = 3;
  localparam int COUNTER_OVER_RANGE   = 4;
  localparam int COUNTER_OUT_OF_RANGE = 5;
  localparam int COUNTER_SKIPPED      = 6;

  localparam int STATUS_ACQUIRING      = 0;
  localparam int STATUS_BACK_END_EMPTY = 1;
  localparam int STATUS_CLEAR_BUSY     = 2;
  localparam int STATUS_CLEAR_REFUSED  = 3;
  localparam int STATUS_SATURATED      = 4;
  localparam int STATUS_CONFIG_REFUSED = 5;
  localparam int STATUS_BIST_ACTIVE    = 16;

  localparam logic [31:0] CHIP_ID     = 32'h4348_4B01;
  localparam logic [31:0] TAP_IDCODE  = 32'h1C4D_0001;
  localparam logic [31:0] SHAPE_RESET = 32'h0003_0810;
  localparam int          GAIN_RESET  = 32768;

  localparam logic [3:0] IR_IDCODE     = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_BYPASS     = 4'b1111;

  function automatic int channel_address(int channel, int register_index);
    return 'h10 + 16 * channel + register_index;
  endfunction

  function automatic int counter_address(int channel, int counter_index);
    return 'h50 + 8 * channel + counter_index;
  endfunction

  // Failure accounting
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime / 1ns, message);
  endfunction

  function automatic void check_equal(longint actual, longint expected, string what);
    if (actual != expected)
      fail($sformatf("%s: read %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
  endfunction

  // Shaper settings
  typedef struct {
    int k;
    int m;
    int fast_length;
    int energy_shift;
  } shape_t;

  function automatic logic [31:0] shape_word(shape_t shape);
    logic [31:0] word;
    word = '0;
    word[7:0] = 8'(shape.k);
    word[15:8] = 8'(shape.m);
    word[18:16] = 3'(shape.fast_length - 1);
    word[27:24] = 4'(shape.energy_shift);
    return word;
  endfunction

  // Lane dither: Fibonacci LFSR x^10 + x^7 + 1, feedback into bit 0
  function automatic logic [9:0] dither_next(logic [9:0] state);
    return {state[8:0], state[9] ^ state[6]};
  endfunction

  // ------------------------------------------------------------------
  // Shaper of one channel, sample by sample
  // ------------------------------------------------------------------

  typedef struct {
    longint trigger_sample;
    longint energy;
    bit     rejected;
  } pending_t;

  class shaper_model;
    shape_t shape;
    int     threshold;
    int     baseline_shift;

    bit     running;
    longint n;
    int     x_ring[512];
    longint d_ring[512];
    longint s;
    longint q;
    longint baseline;
    longint fast_previous;
    longint last_trigger;
    pending_t pending[$];

    int unsigned triggers;
    int unsigned pileups;
    int unsigned events;

    function new();
      shape.k = 16;
      shape.m = 8;
      shape.fast_length = 4;
      shape.energy_shift = 0;
      threshold = 0;
      baseline_shift = 0;
      running = 0;
      baseline = 0;
    endfunction

    function void restart();
      running = 1;
      n = 0;
      s = 0;
      q = 0;
      baseline = 0;
      fast_previous = 0;
      last_trigger = -1000000;
      pending.delete();
    endfunction

    function void stop();
      running = 0;
      pending.delete();
    endfunction

    function void clear_counters();
      triggers = 0;
      pileups = 0;
      events = 0;
    endfunction

    // True while a trigger waits for its energy or its pile-up decision
    function bit busy();
      return pending.size() != 0;
    endfunction

    function void step(int x, ref int energies[$]);
      longint a;
      longint d;
      longint b;
      longint f;
      longint window;
      bit trigger;
      bit quiet;
      int k;
      int m;
      int length;

      if (!running)
        return;
      k = shape.k;
      m = shape.m;
      length = shape.fast_length;
      window = 2 * k + m;

      // Filters
      x_ring[int'(n % 512)] = x;
      a = (n >= k) ? longint'(x_ring[int'((n - k) % 512)]) : 0;
      d = x - a;
      d_ring[int'(n % 512)] = d;
      b = (n >= k + m) ? d_ring[int'((n - k - m) % 512)] : 0;
      s = s + d - b;
      f = (n >= length) ? longint'(x - x_ring[int'((n - length) % 512)]) : 0;

      // Trigger and pile-up
      trigger = (f > threshold) && (fast_previous <= threshold) && (n >= window);
      fast_previous = f;
      if (trigger) begin
        pending_t entry;
        triggers++;
        entry.trigger_sample = n;
        entry.energy = 0;
        entry.rejected = 0;
        if (pending.size() != 0 && n - pending[$].trigger_sample < k + m) begin
          if (!pending[$].rejected)
            pileups++;
          pending[$].rejected = 1;
          entry.rejected = 1;
          pileups++;
        end
        pending.push_back(entry);
        last_trigger = n;
      end

      // Baseline: the trigger sample itself is not quiet
      quiet = (n >= window) && (n - last_trigger >= window);
      if (quiet)
        q = q + s - baseline;
      baseline = q >>> baseline_shift;

      // Energy sample and final decision
      foreach (pending[i]) begin
        if (pending[i].trigger_sample + k - 1 + m / 2 == n) begin
          longint energy;
          energy = (s - baseline) >>> shape.energy_shift;
          if (energy < 0)
            energy = 0;
          if (energy > 65535)
            energy = 65535;
          pending[i].energy = energy;
        end
      end
      while (pending.size() != 0 && n >= pending[0].trigger_sample + k + m - 1) begin
        if (!pending[0].rejected) begin
          events++;
          energies.push_back(int'(pending[0].energy));
        end
        void'(pending.pop_front());
      end

      n++;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Scoreboard: channels, remap lanes, spectrum, histograms, counters
  // ------------------------------------------------------------------

  typedef struct {
    int channel;
    int energy;
  } held_event_t;

  class scoreboard;
    int          lanes;
    shaper_model shaper[4];
    bit          gate;
    bit          enable[4];
    bit          soft_reset[4];
    bit          acquiring[4];
    bit          restart_due[4];
    int          gain[4];
    int          offset[4];
    bit          hist_enable[4];

    // Clear while a fitter may hold histograms, which makes SKIPPED unpredictable
    bit          hist_tracked;
    logic [9:0]  dither[4];

    longint      expected_bins[2048];
    longint      expected_hist[4][512];
    bit          holding;
    held_event_t held[$];

    int unsigned over_range[4];
    int unsigned lost[4];
    int unsigned out_of_range[4];
    int unsigned skipped[4];
    int unsigned counted;

    function new(int lane_count);
      lanes = lane_count;
      foreach (shaper[c])
        shaper[c] = new();
      reset();
    endfunction

    // rst_n: registers, counters and lanes to their reset state
    function void reset();
      gate = 0;
      holding = 0;
      held.delete();
      hist_tracked = 1;
      foreach (shaper[c]) begin
        shaper[c] = new();
        enable[c] = 0;
        soft_reset[c] = 0;
        acquiring[c] = 0;
        restart_due[c] = 0;
        gain[c] = GAIN_RESET;
        offset[c] = 0;
        hist_enable[c] = 0;
        dither[c] = 10'(c + 1);
      end
      clear_counters();
      clear_hist_reference();
    endfunction

    function void clear_counters();
      foreach (shaper[c]) begin
        shaper[c].clear_counters();
        over_range[c] = 0;
        lost[c] = 0;
        out_of_range[c] = 0;
        skipped[c] = 0;
      end
      counted = 0;
    endfunction

    // CMD.clear_spectrum empties the histograms as well
    function void clear_spectrum();
      foreach (expected_bins[b])
        expected_bins[b] = 0;
      clear_hist_reference();
    endfunction

    function void clear_hist_reference();
      foreach (expected_hist[c, i])
        expected_hist[c][i] = 0;
    endfunction

    function void clear_hist_channel(int channel);
      foreach (expected_hist[channel][i])
        expected_hist[channel][i] = 0;
    endfunction

    // Acquisition state from acq_gate, CTRL.enable and CTRL.soft_reset
    function void update_acquisition();
      foreach (acquiring[c]) begin
        bit now;
        now = gate && enable[c] && !soft_reset[c];
        if (now && !acquiring[c])
          restart_due[c] = 1;
        if (!now && acquiring[c])
          shaper[c].stop();
        acquiring[c] = now;
      end
    endfunction

    function void restart(int channel);
      if (acquiring[channel])
        restart_due[channel] = 1;
    endfunction

    // One sample of one channel, as completed at its rising DCO edge
    function void sample(int channel, int x, bit over);
      int energies[$];
      if (!acquiring[channel])
        return;
      if (restart_due[channel]) begin
        shaper[channel].restart();
        restart_due[channel] = 0;
      end
      if (over)
        over_range[channel]++;
      shaper[channel].step(x, energies);
      foreach (energies[i]) begin
        if (holding) begin
          held_event_t entry;
          entry.channel = channel;
          entry.energy = energies[i];
          held.push_back(entry);
        end else begin
          remap(channel, energies[i]);
        end
      end
    endfunction

    function int lane_of(int channel);
      return (lanes == 4) ? channel : channel / 2;
    endfunction

    function longint bin_of(int channel, int energy, logic [9:0] u);
      longint p;
      longint q;
      longint r;
      p = ((longint'(energy) * longint'(gain[channel])) >>> 10) + longint'(offset[channel]);
      q = p >>> 10;
      r = p & 1023;
      return (longint'(u) < r) ? q + 1 : q;
    endfunction

    function void remap(int channel, int energy);
      int lane;
      longint bin;
      lane = lane_of(channel);
      bin = bin_of(channel, energy, dither[lane]);
      dither[lane] = dither_next(dither[lane]);
      if (bin < 0 || bin > 2047) begin
        out_of_range[channel]++;
        return;
      end
      expected_bins[bin]++;
      counted++;
      if (!hist_enable[channel])
        skipped[channel]++;
      else
        expected_hist[channel][bin >> 2]++;
    endfunction

    // Clear in progress: events wait in the FIFOs
    function void hold_events();
      holding = 1;
    endfunction

    function void release_events();
      held_event_t entry;
      holding = 0;
      while (held.size() != 0) begin
        entry = held.pop_front();
        remap(entry.channel, entry.energy);
      end
    endfunction

    // Soft reset empties the channel's FIFO
    function int discard_held(int channel);
      held_event_t kept[$];
      int dropped;
      dropped = 0;
      foreach (held[i]) begin
        if (held[i].channel == channel)
          dropped++;
        else
          kept.push_back(held[i]);
      end
      held = kept;
      return dropped;
    endfunction

    // Events lost at a full FIFO while held: the latest ones of the channel
    function void discard_latest_held(int channel, int count);
      for (int i = held.size() - 1; i >= 0 && count > 0; i--) begin
        if (held[i].channel != channel)
          continue;
        held.delete(i);
        shaper[channel].events--;
        lost[channel]++;
        count--;
      end
    endfunction

    // Events lost at a full FIFO, which the model had counted in one bin
    function void account_lost(int channel, int bin, int count);
      shaper[channel].events -= count;
      lost[channel] += count;
      expected_bins[bin] -= count;
      counted -= count;
      if (hist_enable[channel])
        expected_hist[channel][bin >> 2] -= count;
      else
        skipped[channel] -= count;
    endfunction

    function bit channels_busy();
      foreach (shaper[c])
        if (shaper[c].busy())
          return 1;
      return 0;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Peak fitter
  // ------------------------------------------------------------------

  typedef struct {
    int low1;
    int high1;
    int low2;
    int high2;
    int target1;
    int target2;
    int fit_count;
    int gain_shift;
    int offset_shift;
    int min_count;
  } fit_setting_t;

  typedef struct {
    bit     fits;
    longint centroid1;
    longint centroid2;
    int     gain;
    int     offset;
  } fit_result_t;

  function automatic fit_result_t fit_model(longint hist[512], fit_setting_t setting, int gain, int offset);
    fit_result_t result;
    longint total1;
    longint total2;
    longint moment1;
    longint moment2;
    longint error1;
    longint error2;
    longint new_gain;
    longint new_offset;
    total1 = 0;
    total2 = 0;
    moment1 = 0;
    moment2 = 0;
    for (int i = setting.low1; i <= setting.high1; i++) begin
      total1 += hist[i];
      moment1 += longint'(i) * hist[i];
    end
    for (int i = setting.low2; i <= setting.high2; i++) begin
      total2 += hist[i];
      moment2 += longint'(i) * hist[i];
    end
    result.gain = gain;
    result.offset = offset;
    result.centroid1 = 0;
    result.centroid2 = 0;
    result.fits = total1 >= setting.min_count && total2 >= setting.min_count && total1 > 0 && total2 > 0;
    if (!result.fits)
      return result;
    result.centroid1 = (256 * moment1) / total1;
    result.centroid2 = (256 * moment2) / total2;
    error1 = setting.target1 - result.centroid1;
    error2 = setting.target2 - result.centroid2;
    new_gain = gain + ((error2 - error1) >>> setting.gain_shift);
    new_offset = offset + ((16 * error1) >>> setting.offset_shift);
    if (new_gain < 0)
      new_gain = 0;
    if (new_gain > 65535)
      new_gain = 65535;
    if (new_offset < -(64'sd1 <<< 21))
      new_offset = -(64'sd1 <<< 21);
    if (new_offset > (64'sd1 <<< 21) - 1)
      new_offset = (64'sd1 <<< 21) - 1;
    result.gain = int'(new_gain);
    result.offset = int'(new_offset);
    return result;
  endfunction

  function automatic logic [31:0] window_word(int low, int high);
    return {7'b0, 9'(high), 7'b0, 9'(low)};
  endfunction

  function automatic logic [31:0] fit_word(fit_setting_t setting);
    return {4'(setting.offset_shift), 4'(setting.gain_shift), 24'(setting.fit_count)};
  endfunction

endpackage
