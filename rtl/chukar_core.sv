// ------------------------------------------------------------------
// chukar_core.sv   Core: channels, back end, control and test
// ------------------------------------------------------------------

module chukar_core #(parameter int N_LANES = chukar_pkg::N_LANES) (
  input  logic        core_clk, rst_n, acq_gate, test_mode,
  input  logic        adc_dco,
  input  logic [27:0] adc_data,
  input  logic [3:0]  adc_or,
  input  logic        spi_sck, spi_cs_n, spi_mosi,
  output logic        spi_miso,
  input  logic        jtag_tck, jtag_tms, jtag_tdi, jtag_trst_n,
  output logic        jtag_tdo, jtag_tdo_enable,
  output logic [7:0]  scan_out,
  output logic        scan_out_enable);

  import chukar_pkg::CHANNELS;
  import chukar_pkg::BIST_ENGINES;

  localparam int LANE_CHANNELS = CHANNELS / N_LANES;

  // ------------------------------------------------------------------
  // Test mode: clocks, scan enable, scan outputs
  // ------------------------------------------------------------------

  logic adc_clock;
  logic spi_clock;
  logic        scan_en;
  logic [27:0] adc_data_capture;

  clock_mux u_adc_dco_mux (
    .clk_func (adc_dco),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (adc_clock)
  );

  clock_mux u_spi_sck_mux (
    .clk_func (spi_sck),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (spi_clock)
  );

  assign scan_en         = test_mode & adc_or[0];
  assign scan_out        = '0;
  assign scan_out_enable = test_mode;

  // In test mode adc_data[27:20] read back the chip's own scan outputs, so
  // they are held off the capture registers there
  assign adc_data_capture = {adc_data[27:20] & {8{~test_mode}}, adc_data[19:0]};

  // ------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------

  logic core_rst_n;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n)
  );

  // ------------------------------------------------------------------
  // Signals between units
  // ------------------------------------------------------------------

  // Register file to channels
  logic [CHANNELS-1:0]        enable;
  logic [CHANNELS-1:0]        soft_reset;
  logic [CHANNELS-1:0]        shape_write;
  logic [CHANNELS-1:0][7:0]   shape_k;
  logic [CHANNELS-1:0][7:0]   shape_m;
  logic [CHANNELS-1:0][2:0]   shape_fast_length_minus_one;
  logic [CHANNELS-1:0][3:0]   energy_shift;
  logic [CHANNELS-1:0][15:0]  threshold;
  logic [CHANNELS-1:0][3:0]   baseline_shift;
  logic [CHANNELS-1:0][23:0]  baseline;
  logic [CHANNELS-1:0]        in_reset;
  logic                       clear_counters;
  logic [CHANNELS-1:0][31:0]  triggers;
  logic [CHANNELS-1:0][31:0]  pileups;
  logic [CHANNELS-1:0][31:0]  events;
  logic [CHANNELS-1:0][31:0]  lost;
  logic [CHANNELS-1:0][31:0]  over_range;

  // Channel event FIFOs and gated core clocks
  logic [CHANNELS-1:0]        event_valid;
  logic [CHANNELS-1:0][15:0]  event_energy;
  logic [CHANNELS-1:0]        event_pop;
  logic [CHANNELS-1:0]        channel_acquiring;
  logic [CHANNELS-1:0]        core_clk_gated;

  // Lanes
  logic                       pop_enable;
  logic [CHANNELS-1:0]        dropped;
  logic [CHANNELS-1:0]        out_of_range;
  logic [CHANNELS-1:0]        lane_hist_valid;
  logic [N_LANES-1:0]         lane_valid;
  logic [N_LANES-1:0][10:0]   lane_bin;
  logic [N_LANES-1:0]         lane_taken;
  logic [N_LANES-1:0][1:0]    lane_bank_request;
  logic [N_LANES-1:0]         lane_busy;
  logic [CHANNELS-1:0][10:0]  channel_bin;
  logic [N_LANES-1:0]         lane_open;

  // Calibration
  logic [CHANNELS-1:0]        hist_enable;
  logic [CHANNELS-1:0][15:0]  gain;
  logic [CHANNELS-1:0][21:0]  offset;
  logic [CHANNELS-1:0]        cal_enable;
  logic [CHANNELS-1:0][23:0]  fit_count;
  logic [CHANNELS-1:0][3:0]   gain_shift;
  logic [CHANNELS-1:0][3:0]   offset_shift;
  logic [CHANNELS-1:0][8:0]   win1_lo;
  logic [CHANNELS-1:0][8:0]   win1_hi;
  logic [CHANNELS-1:0][8:0]   win2_lo;
  logic [CHANNELS-1:0][8:0]   win2_hi;
  logic [CHANNELS-1:0][16:0]  target1;
  logic [CHANNELS-1:0][16:0]  target2;
  logic [CHANNELS-1:0][23:0]  min_count;
  logic [CHANNELS-1:0]        gain_update;
  logic [15:0]                gain_value;
  logic [CHANNELS-1:0]        offset_update;
  logic [21:0]                offset_value;
  logic [CHANNELS-1:0][16:0]  centroid1;
  logic [CHANNELS-1:0][16:0]  centroid2;
  logic [CHANNELS-1:0][7:0]   fit_done_count;
  logic [CHANNELS-1:0]        fit_failed;

  // Histograms
  logic [CHANNELS-1:0]        skipped;
  logic [CHANNELS-1:0]        histogram_busy;
  logic [CHANNELS-1:0]        histogram_read_req;
  logic [8:0]                 histogram_read_bin;
  logic [CHANNELS-1:0]        histogram_read_ack;
  logic [CHANNELS-1:0][15:0]  histogram_read_data;
  logic [CHANNELS-1:0]        fit_hold;
  logic [CHANNELS-1:0]        fit_read_req;
  logic [8:0]                 fit_bin;
  logic [CHANNELS-1:0]        fit_read_ack;
  logic [CHANNELS-1:0][15:0]  fit_read_data;
  logic [CHANNELS-1:0]        fit_clear_req;
  logic [CHANNELS-1:0]        fit_clear_done;
  logic [CHANNELS-1:0][23:0]  total_count;

  // Sum spectrum
  logic                       spectrum_read_req;
  logic [10:0]                spectrum_read_bin;
  logic                       spectrum_read_ack;
  logic [31:0]                spectrum_read_data;
  logic                       clear_spectrum;
  logic                       acquiring;
  logic                       clear_busy;
  logic                       fit_blocked;
  logic                       clear_blocked;
  logic                       spectrum_clearing;
  logic                       spectrum_clearing_last;
  logic                       clear_all;
  logic [CHANNELS-1:0]        histogram_clearing;
  logic                       lane_pop_enable;
  logic                       clear_refused;
  logic                       back_end_empty;
  logic                       counted;
  logic                       saturated;
  logic                       spectrum_open;

  // SPI word handshake
  logic                       request_toggle;
  logic                       request_write;
  logic [15:0]                request_address;
  logic [31:0]                request_data;
  logic                       acknowledge_toggle;
  logic [31:0]                acknowledge_data;

  // Root gates of the back end and control
  logic                       fitter_open;
  logic                       host_open;
  logic                       back_end_open;
  logic                       histogram_open;
  logic                       histogram_clk;
  logic                       bist_open;
  logic                       bist_clk;

  // Memory BIST
  logic                       bist_run;
  logic                       bist_active;
  logic [BIST_ENGINES-1:0]    bist_done;
  logic [BIST_ENGINES-1:0]    bist_fail;
  logic                       bist_enable;
  logic                       bist_write;
  logic                       bist_read;
  logic                       bist_value;
  logic [8:0]                 bist_addr;
  logic [1:0]                 spectrum_bist_ones;
  logic [1:0]                 spectrum_bist_zeros;
  logic [CHANNELS-1:0]        histogram_bist_ones;
  logic [CHANNELS-1:0]        histogram_bist_zeros;

  // ------------------------------------------------------------------
  // Channels
  // ------------------------------------------------------------------

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    channel #(.INDEX(c)) u_channel (
      .adc_dco                     (adc_clock),
      .core_clk                    (core_clk),
      .rst_n                       (rst_n),
      .test_mode                   (test_mode),
      .scan_en                     (scan_en),
      .adc_data                    (adc_data_capture[7*c+6:7*c]),
      .adc_or                      (adc_or[c]),
      .acq_gate                    (acq_gate),
      .enable                      (enable[c]),
      .soft_reset                  (soft_reset[c]),
      .shape_write                 (shape_write[c]),
      .shape_k                     (shape_k[c]),
      .shape_m                     (shape_m[c]),
      .shape_fast_length_minus_one (shape_fast_length_minus_one[c]),
      .energy_shift                (energy_shift[c]),
      .threshold                   (threshold[c]),
      .baseline_shift              (baseline_shift[c]),
      .baseline                    (baseline[c]),
      .in_reset                    (in_reset[c]),
      .acquiring                   (channel_acquiring[c]),
      .clear_counters              (clear_counters),
      .triggers                    (triggers[c]),
      .pileups                     (pileups[c]),
      .events                      (events[c]),
      .lost                        (lost[c]),
      .over_range                  (over_range[c]),
      .event_valid                 (event_valid[c]),
      .event_energy                (event_energy[c]),
      .event_pop                   (event_pop[c]),
      .core_busy                   (histogram_busy[c]),
      .core_clk_gated              (core_clk_gated[c]),
      .bist_run                    (bist_run),
      .bist_done                   (bist_done[c]),
      .bist_fail                   (bist_fail[c])
    );
  end

  // ------------------------------------------------------------------
  // Remap lanes
  // ------------------------------------------------------------------

  // Lane l serves channels l * LANE_CHANNELS and up
  for (genvar l = 0; l < N_LANES; l++) begin : gen_lane
    localparam int FIRST = l * LANE_CHANNELS;

    logic [LANE_CHANNELS-1:0] lane_channel_busy_local;

    remap_lane #(.INDEX(l), .CHANNELS(LANE_CHANNELS)) u_lane (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .clock_open   (lane_open[l]),
      .event_valid  (event_valid[FIRST+:LANE_CHANNELS]),
      .event_energy (event_energy[FIRST+:LANE_CHANNELS]),
      .event_pop    (event_pop[FIRST+:LANE_CHANNELS]),
      .pop_enable   (lane_pop_enable),
      .hold_pops    (bist_active),
      .dropped      (dropped[FIRST+:LANE_CHANNELS]),
      .gain         (gain[FIRST+:LANE_CHANNELS]),
      .offset       (offset[FIRST+:LANE_CHANNELS]),
      .bank_request (lane_bank_request[l]),
      .out_valid    (lane_valid[l]),
      .out_bin      (lane_bin[l]),
      .out_taken    (lane_taken[l]),
      .hist_valid   (lane_hist_valid[FIRST+:LANE_CHANNELS]),
      .out_of_range (out_of_range[FIRST+:LANE_CHANNELS]),
      .busy         (lane_channel_busy_local)
    );

    assign lane_busy[l] = |lane_channel_busy_local;

    for (genvar j = 0; j < LANE_CHANNELS; j++) begin : gen_served
      assign channel_bin[FIRST+j] = lane_bin[l];
    end
  end

  // ------------------------------------------------------------------
  // Sum spectrum
  // ------------------------------------------------------------------

  sum_spectrum #(.LANES(N_LANES), .CHANNELS(CHANNELS)) u_sum_spectrum (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .clock_open        (spectrum_open),
    .lane_valid        (lane_valid),
    .lane_bin          (lane_bin),
    .lane_taken        (lane_taken),
    .lane_bank_request (lane_bank_request),
    .lane_busy         (lane_busy),
    .event_valid       (event_valid),
    .pop_enable        (pop_enable),
    .read_req          (spectrum_read_req),
    .read_bin          (spectrum_read_bin),
    .read_ack          (spectrum_read_ack),
    .read_data         (spectrum_read_data),
    .clear_req         (clear_spectrum),
    .acquiring         (clear_blocked),
    .clear_busy        (spectrum_clearing),
    .clear_refused     (clear_refused),
    .back_end_empty    (back_end_empty),
    .counted           (counted),
    .saturated         (saturated),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr),
    .bist_value        (bist_value),
    .bist_ones         (spectrum_bist_ones),
    .bist_zeros        (spectrum_bist_zeros)
  );

  // ------------------------------------------------------------------
  // Spectrum and histogram clear
  // ------------------------------------------------------------------

  // A clear is refused while the fitter holds a histogram, and it clears
  // the histograms beside the banks; pops wait until both are done.
  assign clear_blocked = acquiring | (|fit_hold);

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      spectrum_clearing_last <= 1'b0;
    else
      spectrum_clearing_last <= spectrum_clearing;

  assign clear_all       = spectrum_clearing & ~spectrum_clearing_last;
  assign clear_busy      = spectrum_clearing | (|histogram_clearing);
  assign lane_pop_enable = pop_enable & ~(|histogram_clearing);

  // ------------------------------------------------------------------
  // Calibration histograms
  // ------------------------------------------------------------------

  // The request side of the histograms opens one cycle ahead of every
  // request: lane events, host reads, fitter reads and clears, and the
  // spectrum clear. Their pipelines run on the channels' own gates.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      histogram_open <= 1'b0;
    else
      histogram_open <= (|lane_open) | fitter_open | host_open | clear_spectrum | spectrum_clearing
                        | (|histogram_busy) | bist_active;

  clock_gate u_histogram_gate (
    .clk         (core_clk),
    .enable      (histogram_open),
    .test_enable (scan_en),
    .gated_clk   (histogram_clk)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_histogram
    cal_histogram u_histogram (
      .core_clk       (histogram_clk),
      .clk            (core_clk_gated[c]),
      .rst_n          (core_rst_n),
      .event_valid    (lane_hist_valid[c]),
      .event_bin      (channel_bin[c][10:2]),
      .hist_enable    (hist_enable[c]),
      .skipped        (skipped[c]),
      .read_req       (histogram_read_req[c]),
      .read_bin       (histogram_read_bin),
      .read_ack       (histogram_read_ack[c]),
      .read_data      (histogram_read_data[c]),
      .fit_hold       (fit_hold[c]),
      .fit_read_req   (fit_read_req[c]),
      .fit_bin        (fit_bin),
      .fit_read_ack   (fit_read_ack[c]),
      .fit_read_data  (fit_read_data[c]),
      .fit_clear_req  (fit_clear_req[c]),
      .fit_clear_done (fit_clear_done[c]),
      .clear_all      (clear_all),
      .clear_busy     (histogram_clearing[c]),
      .total_count    (total_count[c]),
      .busy           (histogram_busy[c]),
      .bist_enable    (bist_enable),
      .bist_write     (bist_write),
      .bist_read      (bist_read),
      .bist_addr      (bist_addr),
      .bist_value     (bist_value),
      .bist_ones      (histogram_bist_ones[c]),
      .bist_zeros     (histogram_bist_zeros[c])
    );
  end

  // ------------------------------------------------------------------
  // Peak fitter
  // ------------------------------------------------------------------

  // No fit starts in the cycle of a clear request or during a clear, and a
  // clear is refused while a fit holds a histogram, so the two never meet
  assign fit_blocked = bist_active | clear_spectrum | clear_busy;

  clear_excludes_fit: assert property (@(posedge core_clk) disable iff (!core_rst_n) !(clear_busy && (|fit_hold)))
    else $error("a fit holds a histogram during a clear");

  peak_fitter u_peak_fitter (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clock_open     (fitter_open),
    .cal_enable     (cal_enable),
    .bist_active    (fit_blocked),
    .fit_count      (fit_count),
    .gain_shift     (gain_shift),
    .offset_shift   (offset_shift),
    .win1_lo        (win1_lo),
    .win1_hi        (win1_hi),
    .win2_lo        (win2_lo),
    .win2_hi        (win2_hi),
    .target1        (target1),
    .target2        (target2),
    .min_count      (min_count),
    .gain           (gain),
    .offset         (offset),
    .gain_update    (gain_update),
    .gain_value     (gain_value),
    .offset_update  (offset_update),
    .offset_value   (offset_value),
    .centroid1      (centroid1),
    .centroid2      (centroid2),
    .fit_done_count (fit_done_count),
    .fit_failed     (fit_failed),
    .total_count    (total_count),
    .fit_hold       (fit_hold),
    .fit_read_req   (fit_read_req),
    .fit_bin        (fit_bin),
    .fit_read_ack   (fit_read_ack),
    .fit_read_data  (fit_read_data),
    .fit_clear_req  (fit_clear_req),
    .fit_clear_done (fit_clear_done)
  );

  // ------------------------------------------------------------------
  // Register file and SPI
  // ------------------------------------------------------------------

  // Units whose pulses reach the register file's counters and flags
  assign back_end_open = (|lane_open) | spectrum_open | fitter_open;

  reg_file u_reg_file (
    .clk                         (core_clk),
    .rst_n                       (core_rst_n),
    .scan_en                     (scan_en),
    .back_end_open               (back_end_open),
    .host_open                   (host_open),
    .spi_request_toggle          (request_toggle),
    .spi_request_write           (request_write),
    .spi_request_address         (request_address),
    .spi_request_data            (request_data),
    .spi_acknowledge_toggle      (acknowledge_toggle),
    .spi_acknowledge_data        (acknowledge_data),
    .acq_gate                    (acq_gate),
    .bist_run                    (bist_run),
    .acquiring                   (acquiring),
    .bist_active                 (bist_active),
    .enable                      (enable),
    .soft_reset                  (soft_reset),
    .shape_write                 (shape_write),
    .shape_k                     (shape_k),
    .shape_m                     (shape_m),
    .shape_fast_length_minus_one (shape_fast_length_minus_one),
    .energy_shift                (energy_shift),
    .threshold                   (threshold),
    .baseline_shift              (baseline_shift),
    .baseline                    (baseline),
    .in_reset                    (in_reset),
    .clear_counters              (clear_counters),
    .triggers                    (triggers),
    .pileups                     (pileups),
    .events                      (events),
    .lost                        (lost),
    .over_range                  (over_range),
    .hist_enable                 (hist_enable),
    .gain                        (gain),
    .offset                      (offset),
    .clear_spectrum              (clear_spectrum),
    .clear_busy                  (clear_busy),
    .clear_refused               (clear_refused),
    .back_end_empty              (back_end_empty),
    .saturated                   (saturated),
    .counted                     (counted),
    .dropped                     (dropped),
    .out_of_range                (out_of_range),
    .skipped                     (skipped),
    .spectrum_read_req           (spectrum_read_req),
    .spectrum_read_bin           (spectrum_read_bin),
    .spectrum_read_ack           (spectrum_read_ack),
    .spectrum_read_data          (spectrum_read_data),
    .histogram_read_req          (histogram_read_req),
    .histogram_read_bin          (histogram_read_bin),
    .histogram_read_ack          (histogram_read_ack),
    .histogram_read_data         (histogram_read_data),
    .cal_enable                  (cal_enable),
    .fit_count                   (fit_count),
    .gain_shift                  (gain_shift),
    .offset_shift                (offset_shift),
    .win1_lo                     (win1_lo),
    .win1_hi                     (win1_hi),
    .win2_lo                     (win2_lo),
    .win2_hi                     (win2_hi),
    .target1                     (target1),
    .target2                     (target2),
    .min_count                   (min_count),
    .gain_update                 (gain_update),
    .gain_value                  (gain_value),
    .offset_update               (offset_update),
    .offset_value                (offset_value),
    .centroid1                   (centroid1),
    .centroid2                   (centroid2),
    .fit_done_count              (fit_done_count),
    .fit_failed                  (fit_failed)
  );

  spi_slave u_spi_slave (
    .spi_sck            (spi_clock),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .core_ready         (core_rst_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_data   (acknowledge_data)
  );

  // ------------------------------------------------------------------
  // Test access and core memory BIST
  // ------------------------------------------------------------------

  jtag_tap u_jtag_tap (
    .jtag_tck        (jtag_tck),
    .jtag_trst_n     (jtag_trst_n),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .jtag_tdo        (jtag_tdo),
    .jtag_tdo_enable (jtag_tdo_enable),
    .bist_run        (bist_run),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // The engine stays open until it has seen run fall and cleared its outputs
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      bist_open <= 1'b0;
    else
      bist_open <= bist_active | bist_enable | bist_done[4] | bist_fail[4];

  clock_gate u_bist_gate (
    .clk         (core_clk),
    .enable      (bist_open),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // Engine 4: both spectrum banks, then the four histograms
  mbist_engine #(.ADDR_BITS(9), .MACROS(6)) u_core_bist (
    .clk         (bist_clk),
    .rst_n       (core_rst_n),
    .run         (bist_run),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_value  (bist_value),
    .bist_addr   (bist_addr),
    .ones        ({histogram_bist_ones, spectrum_bist_ones}),
    .zeros       ({histogram_bist_zeros, spectrum_bist_zeros}),
    .done        (bist_done[4]),
    .fail        (bist_fail[4])
  );

endmodule
