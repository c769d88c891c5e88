// ------------------------------------------------------------------
// chukar_tb.sv   Self-checking top-level testbench of Chukar-DPP
// ------------------------------------------------------------------

`timescale 1ns/1ps

module chukar_tb;

  import chukar_tb_pkg::*;
  import chukar_hosts_pkg::*;
  import chukar_runs_pkg::*;

  chip_pins pins ();

  wire         adc_dco;
  wire [19:0]  adc_data_in;
  wire [7:0]   adc_data_io;
  wire [27:0]  adc_drive;
  wire [3:0]   adc_or;
  wire         spi_miso;
  wire         jtag_tdo;

  adc_source u_adc (
    .adc_dco  (adc_dco),
    .adc_data (adc_drive),
    .adc_or   (adc_or)
  );

  // The scan outputs drive the bidirectional pads in test mode, so the ADC lets go of them
  assign adc_data_in = adc_drive[19:0];
  assign adc_data_io = pins.test_mode ? 8'bz : adc_drive[27:20];
  assign pins.adc_dco = adc_dco;
  assign pins.adc_data = {adc_data_io, adc_data_in};
  assign pins.adc_or = adc_or;
  assign pins.spi_miso = spi_miso;
  assign pins.jtag_tdo = jtag_tdo;

  chukar dut (
    .core_clk    (pins.core_clk),
    .rst_n       (pins.rst_n),
    .acq_gate    (pins.acq_gate),
    .test_mode   (pins.test_mode),
    .adc_dco     (adc_dco),
    .adc_data_in (adc_data_in),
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

  // Pin levels at time 0, with both resets asserted; the run then applies them again
  real     period_ns = 8.695;
  realtime core_period;
  realtime first_rise;

  // The resets fall through nonblocking assignments, which land after every process has
  // started, so that an asynchronous reset sees the edge and the core reset is known from
  // time 0 on. The first edge of core_clk comes before the first fall of start_chip.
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

    // Edges are placed from the first rise and not from the last edge, because each delay
    // rounds to the precision, and half periods of 4.3475 ns would give 8.694 to 8.696 ns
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
  // Clock periods as simulated
  // ------------------------------------------------------------------

  // Shortest time between rising edges, which for spi_sck and jtag_tck is
  // one bit inside a transfer
  localparam int CLOCKS = 4;

  string   clock_name[CLOCKS] = '{"core_clk", "adc_dco", "spi_sck", "jtag_tck"};
  int      rise_count[CLOCKS] = '{default: 0};
  realtime last_rise[CLOCKS];
  realtime shortest[CLOCKS];

  function automatic void clock_rise(int index);
    if (rise_count[index] == 1 || (rise_count[index] > 1 && $realtime - last_rise[index] < shortest[index]))
      shortest[index] = $realtime - last_rise[index];
    last_rise[index] = $realtime;
    rise_count[index]++;
  endfunction

  always @(posedge pins.core_clk)
    clock_rise(0);

  always @(posedge adc_dco)
    clock_rise(1);

  always @(posedge pins.spi_sck)
    clock_rise(2);

  always @(posedge pins.jtag_tck)
    clock_rise(3);

  // Stated periods: core_clk as run, the others fixed by the ADC and the hosts
  function automatic void check_periods();
    realtime stated[CLOCKS];
    string   line;
    stated = '{core_period, 20ns, 40ns, 50ns};
    line = "clock periods:";
    for (int i = 0; i < CLOCKS; i++) begin
      if (rise_count[i] < 2) begin
        line = {line, $sformatf(" %s idle", clock_name[i])};
        continue;
      end
      line = {line, $sformatf(" %s %0.3f ns", clock_name[i], shortest[i] / 1ns)};
      if (shortest[i] < stated[i] - 1ps || shortest[i] > stated[i] + 1ps)
        fail($sformatf("%s runs at %0.4f ns, stated %0.4f ns", clock_name[i], shortest[i] / 1ns, stated[i] / 1ns));
    end
    $display("%s", line);
  endfunction

  // Run selection
  chukar_runs runs;

  initial begin
    string name;
    scoreboard board;
    adc_stimulus stimulus;

    #0;
    board = new(chukar_pkg::N_LANES);
    stimulus = new(pins);
    u_adc.board = board;
    u_adc.stimulus = stimulus;
    runs = new(pins, board, stimulus, core_period);
    if (!$value$plusargs("test=%s", name))
      name = "";
    if (chukar_pkg::N_LANES != 2 && chukar_pkg::N_LANES != 4)
      fail($sformatf("N_LANES = %0d has no lane mapping in the datasheet", chukar_pkg::N_LANES));
    $display("run %s, core_clk period %0.3f ns, %0d lanes", name, period_ns, chukar_pkg::N_LANES);
    runs.run(name);
    finish();
  end

  // Watchdog in simulated time; each run sets its own limit
  initial begin
    #1us;
    while ($realtime < runs.watchdog_limit)
      #10us;
    fail("watchdog: the run did not finish");
    finish();
  end

  task automatic finish();
    check_periods();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
