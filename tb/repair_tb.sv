// ------------------------------------------------------------------
// repair_tb.sv   Settings with adc_dco stopped, rst_n pulses under load
// ------------------------------------------------------------------

`timescale 1ns/1ps

module repair_tb;

  import chukar_tb_pkg::*;
  import chukar_hosts_pkg::*;

  chip_pins pins ();

  logic        adc_dco;
  logic [27:0] adc_drive;
  logic [3:0]  adc_or;
  wire  [7:0]  adc_data_io;
  wire         spi_miso;
  wire         jtag_tdo;

  assign adc_data_io   = adc_drive[27:20];
  assign pins.adc_dco  = adc_dco;
  assign pins.adc_data = adc_drive;
  assign pins.adc_or   = adc_or;
  assign pins.spi_miso = spi_miso;
  assign pins.jtag_tdo = jtag_tdo;

  chukar dut (
    .core_clk    (pins.core_clk),
    .rst_n       (pins.rst_n),
    .acq_gate    (pins.acq_gate),
    .test_mode   (pins.test_mode),
    .adc_dco     (adc_dco),
    .adc_data_in (adc_drive[19:0]),
    .adc_data_io (adc_data_io),
    .adc_or      (adc_or),
    .spi_sck     (pins.spi_sck),
    .spi_cs_n    (pins.spi_cs_n),
    .spi_mosi    (pins.spi_mosi),
    .spi_miso    (spi_miso),
    .jtag_tck    (pins.jtag_tck),
    .jtag_tms    (pins.jtag_tms),
    .jtag_tdi    (pins.jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (pins.jtag_trst_n)
  );

  // ------------------------------------------------------------------
  // Pins and core_clk
  // ------------------------------------------------------------------

  real     period_ns = 8.0;
  realtime core_period;
  realtime first_rise;

  initial begin
    pins.core_clk = 0;
    pins.rst_n <= 0;
    pins.acq_gate = 0;
    pins.test_mode = 0;
    pins.spi_sck = 0;
    pins.spi_cs_n = 1;
    pins.spi_mosi = 0;
    pins.jtag_tck = 0;
    pins.jtag_tms = 1;
    pins.jtag_tdi = 0;
    pins.jtag_trst_n <= 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period = period_ns * 1ns;

    // Edges placed from the first rise, so that rounding does not accumulate
    #(core_period / 2);
    first_rise = $realtime;
    for (longint cycle = 0; ; cycle++) begin
      pins.core_clk = 1;
      #((cycle + 1) * core_period - $realtime);
      pins.core_clk = 0;
      #(first_rise + (cycle + 1) * core_period - $realtime);
    end
  end

  // ------------------------------------------------------------------
  // ADC with a clock that can be held low
  // ------------------------------------------------------------------

  // Rising edges stay on the grid 7 ns + 20 ns * s, and a stopped slot has no edge. The
  // sample completed at rising edge e is planned[c][e], or rest_level[c] if none is planned.
  localparam realtime FIRST_RISE = 7ns;
  localparam realtime HALF       = 10ns;
  localparam realtime DATA_DELAY = 2.5ns;

  bit     dco_running = 1;
  longint dco_edge = 0;
  int     rest_level[4] = '{default: 1000};
  int     planned[4][longint];
  int     taken[4][longint];
  int     current[4] = '{default: 1000};

  // Alternating load of the reset run: up by overload_height on every odd edge
  bit     overload = 0;
  int     overload_height = 600;

  function automatic int value_at(int channel, longint rise);
    if (overload)
      return rest_level[channel] + (((rise + channel) % 2) ? overload_height : 0);
    if (planned[channel].exists(rise))
      return planned[channel][rise];
    return rest_level[channel];
  endfunction

  initial begin
    adc_dco = 0;
    adc_drive = '0;
    adc_or = '0;
    #(FIRST_RISE);
    forever begin
      if (dco_running)
        adc_dco = 1;
      #(HALF);
      adc_dco = 0;
      #(HALF);
    end
  end

  always @(posedge adc_dco) begin
    dco_edge++;
    for (int c = 0; c < 4; c++) begin
      if (!overload)
        taken[c][dco_edge] = current[c];
      current[c] = value_at(c, dco_edge + 1);
    end
    #(DATA_DELAY);
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < 7; j++)
        adc_drive[7 * c + j] = current[c][2 * j];
  end

  always @(negedge adc_dco) begin
    #(DATA_DELAY);
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < 7; j++)
        adc_drive[7 * c + j] = current[c][2 * j + 1];
  end

  // Level wait, because an edge wait can wake ahead of the edge count
  task automatic wait_edge(input longint rise);
    wait (dco_edge >= rise);
  endtask

  // Held low from the next falling edge on; restarts on the grid
  task automatic stop_dco();
    @(negedge adc_dco);
    dco_running = 0;
  endtask

  task automatic start_dco();
    dco_running = 1;
    @(posedge adc_dco);
  endtask

  // ------------------------------------------------------------------
  // Host access
  // ------------------------------------------------------------------

  spi_master spi;

  task automatic reg_write(input int address, input logic [31:0] value);
    spi.write_word(address, value);
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    spi.read_word(address, value);
  endtask

  task automatic reg_check(input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    spi.read_word(address, value);
    check_equal(value, expected, what);
  endtask

  task automatic start_chip();
    pins.acq_gate = 0;
    repeat (2) begin
      pins.rst_n = 1;
      pins.jtag_trst_n = 1;
      #5ns;
      pins.rst_n = 0;
      pins.jtag_trst_n = 0;
      #200ns;
      pins.jtag_trst_n = 1;
      pins.rst_n = 1;
      #200ns;
    end
    reg_check(ADDR_ID, CHIP_ID, "ID after rst_n");
  endtask

  task automatic wait_back_end_empty();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (!status[STATUS_BACK_END_EMPTY] && polls < 10);
    if (!status[STATUS_BACK_END_EMPTY])
      fail("STATUS.back_end_empty stays clear");
  endtask

  task automatic clear_spectrum();
    logic [31:0] status;
    int polls;
    reg_write(ADDR_CMD, 32'h1);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[STATUS_CLEAR_BUSY] && polls < 20);
    if (status[STATUS_CLEAR_BUSY] || status[STATUS_CLEAR_REFUSED])
      fail($sformatf("spectrum clear not done (STATUS 0x%08h)", status));
  endtask

  // ------------------------------------------------------------------
  // Expected behaviour of one acquisition
  // ------------------------------------------------------------------

  typedef struct {
    shape_t shape;
    int     threshold;
    int     baseline_shift;
    int     gain;
    int     offset;
  } setting_t;

  typedef struct {
    longint rise;
    int     channel;
    int     energy;
  } emitted_t;

  setting_t   setting[4];
  logic [9:0] dither[4];

  function automatic setting_t reset_setting();
    setting_t value;
    value.shape.k = 16;
    value.shape.m = 8;
    value.shape.fast_length = 4;
    value.shape.energy_shift = 0;
    value.threshold = 0;
    value.baseline_shift = 0;
    value.gain = GAIN_RESET;
    value.offset = 0;
    return value;
  endfunction

  function automatic void chip_reset_model();
    foreach (setting[c])
      setting[c] = reset_setting();
    foreach (dither[lane])
      dither[lane] = 10'(lane + 1);
  endfunction

  // Pulses of one acquisition: steps of cycling heights on a ramp of slope per sample
  typedef struct {
    int slope;
    int heights[$];
    int first;
    int spacing;
    int count;
    int stagger;
  } pulses_t;

  // Samples planned for x[0] at edge first and the samples after it
  function automatic void plan_pulses(longint first, int samples, pulses_t pulses);
    for (int c = 0; c < 4; c++) begin
      int level;
      int next;
      level = rest_level[c];
      next = 0;
      for (int n = -8; n < samples + 16; n++) begin
        int value;
        if (next < pulses.count && n == pulses.first + pulses.stagger * c + pulses.spacing * next) begin
          level += pulses.heights[next % pulses.heights.size()];
          next++;
        end
        value = level + ((n > 0) ? pulses.slope * n : 0);
        planned[c][first + n] = value;
      end
    end
  endfunction

  // Acquisition of exactly samples samples, x[0] at edge E + 4 and the last one at F + 1
  // (interface datasheet, section 3.3); acq_gate changes midway between rising edges
  task automatic acquire(input int samples, input pulses_t pulses, output longint first);
    longint rise_edge;
    rise_edge = dco_edge + 4;
    first = rise_edge + 5;
    plan_pulses(first, samples, pulses);
    wait_edge(rise_edge);
    #(HALF);
    pins.acq_gate = 1;
    wait_edge(rise_edge + samples + 2);
    #(HALF);
    pins.acq_gate = 0;
    wait_edge(first + samples + 8);
    #1.5us;
  endtask

  function automatic longint bin_of(int channel, int energy, logic [9:0] u);
    longint p;
    longint q;
    longint r;
    p = ((longint'(energy) * longint'(setting[channel].gain)) >>> 10) + longint'(setting[channel].offset);
    q = p >>> 10;
    r = p & 1023;
    return (longint'(u) < r) ? q + 1 : q;
  endfunction

  task automatic check_bins(input string what, input int low, input int high, input int expected_bins[int]);
    logic [31:0] words[$];
    spi.read_burst(ADDR_SPECTRUM + low, high - low + 1, words);
    for (int b = low; b <= high; b++)
      check_equal(words[b - low], expected_bins.exists(b) ? expected_bins[b] : 0, $sformatf("%s: bin %0d", what, b));
  endtask

  // Replays the run of every channel with its settings, then checks counters, time base,
  // baseline and the sum spectrum against it. B is that of the last sample taken.
  task automatic check_run(input string what, input longint first, input int samples,
                           input logic [3:0] mask);
    shaper_model run[4];
    emitted_t    emitted[$];
    int          expected_bins[int];
    int          in_range;
    logic [31:0] words[$];
    logic [31:0] value;
    int          low;
    int          high;

    in_range = 0;
    for (int c = 0; c < 4; c++) begin
      run[c] = new();
      if (!mask[c])
        continue;
      run[c].shape = setting[c].shape;
      run[c].threshold = setting[c].threshold;
      run[c].baseline_shift = setting[c].baseline_shift;
      run[c].restart();
      run[c].clear_counters();
      for (longint i = first; i < first + samples; i++) begin
        int energies[$];
        if (!taken[c].exists(i)) begin
          fail($sformatf("%s: channel %0d sample at edge %0d not logged", what, c, i));
          break;
        end
        run[c].step(taken[c][i], energies);
        foreach (energies[j]) begin
          emitted_t entry;
          entry.rise = i;
          entry.channel = c;
          entry.energy = energies[j];
          emitted.push_back(entry);
        end
      end
    end

    // Lane order follows the time of the events; at two lanes a channel pair shares one
    // dither, and its pulses are staggered so that the order is fixed
    for (int i = 1; i < emitted.size(); i++)
      for (int j = i; j > 0 && emitted[j - 1].rise > emitted[j].rise; j--) begin
        emitted_t swap;
        swap = emitted[j];
        emitted[j] = emitted[j - 1];
        emitted[j - 1] = swap;
      end
    foreach (emitted[i]) begin
      int lane;
      longint bin;
      lane = (chukar_pkg::N_LANES == 4) ? emitted[i].channel : emitted[i].channel / 2;
      bin = bin_of(emitted[i].channel, emitted[i].energy, dither[lane]);
      dither[lane] = dither_next(dither[lane]);
      if (bin >= 0 && bin <= 2047) begin
        if (!expected_bins.exists(int'(bin)))
          expected_bins[int'(bin)] = 0;
        expected_bins[int'(bin)]++;
        in_range++;
      end
    end

    // Counters and time base
    for (int c = 0; c < 4; c++) begin
      if (!mask[c])
        continue;
      spi.read_burst(counter_address(c, COUNTER_TRIGGERS), 4, words);
      check_equal(words[0], run[c].triggers, $sformatf("%s: TRIGGERS(%0d)", what, c));
      check_equal(words[1], run[c].pileups, $sformatf("%s: PILEUPS(%0d)", what, c));
      check_equal(words[2], run[c].events, $sformatf("%s: EVENTS(%0d)", what, c));
      check_equal(words[3], 0, $sformatf("%s: LOST(%0d)", what, c));
      spi.read_burst(time_address(c, TIME_REAL), 2, words);
      check_equal(words[0], run[c].real_time, $sformatf("%s: REAL_TIME(%0d)", what, c));
      check_equal(words[1], run[c].live_time, $sformatf("%s: LIVE_TIME(%0d)", what, c));
      reg_read(channel_address(c, CHANNEL_BASELINE), value);
      check_equal(value[3:0], setting[c].baseline_shift, $sformatf("%s: BASELINE(%0d).bl_shift", what, c));
      check_equal(longint'($signed(value[31:8])), run[c].baseline, $sformatf("%s: BASELINE(%0d) B", what, c));
      $display("%s: channel %0d triggers %0d, events %0d, real %0d, live %0d, baseline %0d", what, c,
               run[c].triggers, run[c].events, run[c].real_time, run[c].live_time, run[c].baseline);
    end
    reg_check(ADDR_EVENTS_COUNTED, in_range, {what, ": EVENTS_COUNTED"});

    // Sum spectrum around each group of expected bins
    if (expected_bins.size() == 0)
      return;
    void'(expected_bins.first(low));
    high = low;
    forever begin
      int next;
      bit more;
      next = high;
      more = expected_bins.next(next);
      if (more && next <= high + 4) begin
        high = next;
        continue;
      end
      check_bins(what, (low >= 2) ? low - 2 : 0, (high <= 2045) ? high + 2 : 2047, expected_bins);
      if (!more)
        break;
      low = next;
      high = next;
    end
  endtask

  // ------------------------------------------------------------------
  // Settings written while adc_dco is stopped
  // ------------------------------------------------------------------

  // Integration notes, section 4: adc_dco must run for acquisition, for a channel to leave
  // reset and for memory BIST. A register write still takes effect (interface datasheet,
  // section 6.1), and the channel works with it once adc_dco runs again.
  localparam int RUN_SAMPLES = 650;

  task automatic write_setting(input int channel, input int index, input logic [31:0] word);
    reg_write(channel_address(channel, index), word);
  endtask

  task automatic write_setup_burst(input int channel, input setting_t value);
    logic [31:0] words[$];
    words.push_back(shape_word(value.shape));
    words.push_back(32'(value.threshold));
    words.push_back(32'(value.baseline_shift));
    words.push_back(32'(value.gain));
    words.push_back(32'(value.offset) & 32'h003F_FFFF);
    spi.write_burst(channel_address(channel, CHANNEL_SHAPE), words);
  endtask

  // Previous run drained and cleared, acq_gate low for 2 us, then adc_dco held low
  task automatic prepare_stop();
    wait_back_end_empty();
    clear_spectrum();
    reg_write(ADDR_CMD, 32'h2);
    #2us;
    stop_dco();
    #1us;
  endtask

  task automatic resume_and_check(input string what, input pulses_t pulses);
    longint first;
    logic [31:0] status;
    int errors_before;
    errors_before = errors;
    #1us;
    start_dco();
    #2us;
    acquire(RUN_SAMPLES, pulses, first);
    check_run(what, first, RUN_SAMPLES, 4'hF);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_CONFIG_REFUSED])
      fail({what, ": STATUS.config_refused set"});
    $display("case %s: %0d errors", what, errors - errors_before);
  endtask

  task automatic run_settings_stopped();
    pulses_t pulses;
    setting_t setup;
    longint first;
    shape_t shape;

    chip_reset_model();
    start_chip();
    clear_spectrum();

    // Setup and a first run at T = 250
    setup = reset_setting();
    setup.threshold = 250;
    setup.baseline_shift = 4;
    for (int c = 0; c < 4; c++) begin
      write_setup_burst(c, setup);
      setting[c] = setup;
    end
    reg_write(ADDR_CTRL, 32'h0000_000F);
    #2us;
    pulses.slope = 0;
    pulses.heights = '{400, 600};
    pulses.first = 100;
    pulses.spacing = 70;
    pulses.count = 7;
    pulses.stagger = 15;
    acquire(RUN_SAMPLES, pulses, first);
    check_run("setup", first, RUN_SAMPLES, 4'hF);

    // (a) THRESHOLD 1500 then 9000: no trigger, where 250 and 1500 give many
    prepare_stop();
    for (int c = 0; c < 4; c++) begin
      write_setting(c, CHANNEL_THRESHOLD, 32'd1500);
      write_setting(c, CHANNEL_THRESHOLD, 32'd9000);
      setting[c].threshold = 9000;
    end
    pulses.heights = '{1000, 2000};
    resume_and_check("threshold pair", pulses);

    // (b) two SHAPE writes; the energies follow the second one. THRESHOLD goes back to 250
    // first, with adc_dco running.
    for (int c = 0; c < 4; c++) begin
      write_setting(c, CHANNEL_THRESHOLD, 32'd250);
      setting[c].threshold = 250;
    end
    prepare_stop();
    for (int c = 0; c < 4; c++) begin
      shape.k = 32;
      shape.m = 4;
      shape.fast_length = 4;
      shape.energy_shift = 0;
      write_setting(c, CHANNEL_SHAPE, shape_word(shape));
      shape.k = 24;
      shape.m = 10;
      shape.fast_length = 3;
      shape.energy_shift = 1;
      write_setting(c, CHANNEL_SHAPE, shape_word(shape));
      setting[c].shape = shape;
    end
    pulses.heights = '{400, 600};
    resume_and_check("shape pair", pulses);

    // (c) THRESHOLD then BASELINE, on a ramp that the baseline follows
    prepare_stop();
    for (int c = 0; c < 4; c++) begin
      write_setting(c, CHANNEL_THRESHOLD, 32'd1500);
      write_setting(c, CHANNEL_BASELINE, 32'd12);
      setting[c].threshold = 1500;
      setting[c].baseline_shift = 12;
    end
    pulses.slope = 2;
    pulses.heights = '{1000, 2000};
    resume_and_check("threshold and baseline", pulses);

    // (d) setup burst of integration notes, section 3.1
    prepare_stop();
    for (int c = 0; c < 4; c++) begin
      setup.shape.k = 20;
      setup.shape.m = 6;
      setup.shape.fast_length = 2;
      setup.shape.energy_shift = 0;
      setup.threshold = 1200;
      setup.baseline_shift = 10;
      setup.gain = 36864;
      setup.offset = -2048;
      write_setup_burst(c, setup);
      setting[c] = setup;
    end
    pulses.slope = 1;
    pulses.heights = '{800, 1300};
    resume_and_check("setup burst", pulses);
  endtask

  // ------------------------------------------------------------------
  // Short rst_n pulses under overload
  // ------------------------------------------------------------------

  // Every channel triggers on every second sample (25 Mcps), and GAIN = 0 with OFFSET
  // puts all events into bins 100, 101, 104 and 105, which lie in bank 0, so the FIFOs
  // fill and the lanes wait on the bank's queue. rst_n then falls for 10 to 20 ns.
  localparam int PULSES = 16;

  int unsigned random_state = 32'd20261223;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return (random_state >> 8) % limit;
  endfunction

  task automatic setup_overload();
    setting_t load;
    load.shape.k = 1;
    load.shape.m = 0;
    load.shape.fast_length = 1;
    load.shape.energy_shift = 0;
    load.threshold = 100;
    load.baseline_shift = 15;
    load.gain = 0;
    for (int c = 0; c < 4; c++) begin
      load.offset = 1024 * (100 + (c % 2) + 4 * (c / 2));
      write_setup_burst(c, load);
    end
    reg_write(ADDR_CTRL, 32'h0000_0F0F);
  endtask

  task automatic check_after_reset(input int pulse);
    logic [31:0] words[$];
    string what;
    what = $sformatf("after rst_n pulse %0d", pulse);
    spi.read_burst(ADDR_ID, 4, words);
    check_equal(words[0], CHIP_ID, {what, ": ID"});
    check_equal(words[1], 0, {what, ": CTRL"});
    check_equal(words[3][STATUS_BACK_END_EMPTY], 1, {what, ": STATUS.back_end_empty"});
    check_equal(words[3][11:8], 0, {what, ": STATUS.channel_in_reset"});
    spi.read_burst(channel_address(pulse % 4, CHANNEL_SHAPE), 5, words);
    check_equal(words[0], SHAPE_RESET, $sformatf("%s: SHAPE(%0d)", what, pulse % 4));
    check_equal(words[1], 0, $sformatf("%s: THRESHOLD(%0d)", what, pulse % 4));
    check_equal(words[2][3:0], 0, $sformatf("%s: BASELINE(%0d).bl_shift", what, pulse % 4));
    check_equal(words[3], GAIN_RESET, $sformatf("%s: GAIN(%0d)", what, pulse % 4));
    check_equal(words[4], 0, $sformatf("%s: OFFSET(%0d)", what, pulse % 4));
    spi.read_burst(counter_address(pulse % 4, COUNTER_TRIGGERS), 4, words);
    foreach (words[i])
      check_equal(words[i], 0, $sformatf("%s: counter %0d of channel %0d", what, i, pulse % 4));
  endtask

  task automatic run_reset_pulses();
    logic [31:0] words[$];
    int seed;

    if ($value$plusargs("seed=%d", seed))
      random_state = seed;
    start_chip();
    clear_spectrum();
    overload = 1;
    pins.acq_gate = 1;
    setup_overload();

    for (int pulse = 0; pulse < PULSES; pulse++) begin
      realtime phase;
      realtime width;
      #(2us + 1ns * random_below(2000));

      // Overload seen once: 100 M events/s into one bank overflows a FIFO
      if (pulse == 0) begin
        int lost;
        lost = 0;
        for (int c = 0; c < 4; c++) begin
          spi.read_burst(counter_address(c, COUNTER_EVENTS), 2, words);
          $display("overload: channel %0d EVENTS %0d, LOST %0d", c, words[0], words[1]);
          lost += words[1];
        end
        if (lost == 0)
          fail("overload: no event lost at a full FIFO");
      end

      @(posedge pins.core_clk);
      phase = 1ps * random_below(int'(core_period / 1ps));
      width = 10ns + 1ps * random_below(10001);
      #(phase);
      pins.rst_n = 0;
      #(width);
      pins.rst_n = 1;
      $display("rst_n pulse %0d: %0.3f ns wide, %0.3f ns after a core_clk rise", pulse, width / 1ns, phase / 1ns);
      #400ns;
      check_after_reset(pulse);
      setup_overload();
    end

    // Traffic drained and a last reset seen at the pins
    #3us;
    pins.acq_gate = 0;
    #2us;
    wait_back_end_empty();
    pins.rst_n = 0;
    #15ns;
    pins.rst_n = 1;
    #400ns;
    check_after_reset(PULSES);
  endtask

  // ------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------

  realtime watchdog_limit = 3ms;

  initial begin
    string name;
    #0;
    spi = new(pins);
    if (!$value$plusargs("test=%s", name))
      name = "";
    $display("run %s, core_clk period %0.3f ns", name, period_ns);
    case (name)
      "settings_stopped": run_settings_stopped();
      "reset_pulses":     run_reset_pulses();
      default:            fail($sformatf("unknown run '%s'", name));
    endcase
    finish();
  end

  initial begin
    #(watchdog_limit);
    fail("watchdog: the run did not finish");
    finish();
  end

  task automatic finish();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
