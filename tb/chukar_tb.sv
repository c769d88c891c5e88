// ------------------------------------------------------------------
// chukar_tb.sv   Self-checking top-level testbench of Chukar-DPP
// ------------------------------------------------------------------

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

  // Pin levels at time 0; the run then asserts both resets
  real     period_ns = 8.695;
  realtime core_period;

  initial begin
    pins.core_clk = 0;
    pins.rst_n = 1;
    pins.acq_gate = 0;
    pins.test_mode = 0;
    pins.spi_sck = 0;
    pins.spi_cs_n = 1;
    pins.spi_mosi = 0;
    pins.jtag_tck = 0;
    pins.jtag_tms = 1;
    pins.jtag_tdi = 0;
    pins.jtag_trst_n = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period = period_ns * 1ns;
    forever begin
      #(core_period / 2);
      pins.core_clk = ~pins.core_clk;
    end
  end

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
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
