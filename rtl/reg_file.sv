// ------------------------------------------------------------------
// reg_file.sv   Registers, counters and SPI word handshake
// ------------------------------------------------------------------

module reg_file
  import chukar_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Root gates: units whose events reach the counters, and the host side
  input  logic                       back_end_open,
  output logic                       host_open,

  // SPI word handshake, spi_sck domain
  input  logic                       spi_request_toggle,
  input  logic                       spi_request_write,
  input  logic [15:0]                spi_request_address,
  input  logic [31:0]                spi_request_data,
  output logic                       spi_acknowledge_toggle,
  output logic [31:0]                spi_acknowledge_data,

  // Asynchronous levels
  input  logic                       acq_gate,
  input  logic                       bist_run,
  output logic                       acquiring,
  output logic                       bist_active,

  // Channel control and status
  output logic [CHANNELS-1:0]        enable,
  output logic [CHANNELS-1:0]        soft_reset,
  output logic [CHANNELS-1:0]        shape_write,
  output logic [CHANNELS-1:0][7:0]   shape_k,
  output logic [CHANNELS-1:0][7:0]   shape_m,
  output logic [CHANNELS-1:0][2:0]   shape_fast_length_minus_one,
  output logic [CHANNELS-1:0][3:0]   energy_shift,
  output logic [CHANNELS-1:0][15:0]  threshold,
  output logic [CHANNELS-1:0][3:0]   baseline_shift,
  input  logic [CHANNELS-1:0][23:0]  baseline,
  input  logic [CHANNELS-1:0]        in_reset,
  output logic                       clear_counters,
  input  logic [CHANNELS-1:0][31:0]  triggers,
  input  logic [CHANNELS-1:0][31:0]  pileups,
  input  logic [CHANNELS-1:0][31:0]  events,
  input  logic [CHANNELS-1:0][31:0]  lost,
  input  logic [CHANNELS-1:0][31:0]  over_range,

  // Back end
  output logic [CHANNELS-1:0]        hist_enable,
  output logic [CHANNELS-1:0][15:0]  gain,
  output logic [CHANNELS-1:0][21:0]  offset,
  output logic                       clear_spectrum,
  input  logic                       clear_busy,
  input  logic                       clear_refused,
  input  logic                       back_end_empty,
  input  logic                       saturated,
  input  logic                       counted,
  input  logic [CHANNELS-1:0]        dropped,
  input  logic [CHANNELS-1:0]        out_of_range,
  input  logic [CHANNELS-1:0]        skipped,
  output logic                       spectrum_read_req,
  output logic [10:0]                spectrum_read_bin,
  input  logic                       spectrum_read_ack,
  input  logic [31:0]                spectrum_read_data,
  output logic [CHANNELS-1:0]        histogram_read_req,
  output logic [8:0]                 histogram_read_bin,
  input  logic [CHANNELS-1:0]        histogram_read_ack,
  input  logic [CHANNELS-1:0][15:0]  histogram_read_data,

  // Peak fitter
  output logic [CHANNELS-1:0]        cal_enable,
  output logic [CHANNELS-1:0][23:0]  fit_count,
  output logic [CHANNELS-1:0][3:0]   gain_shift,
  output logic [CHANNELS-1:0][3:0]   offset_shift,
  output logic [CHANNELS-1:0][8:0]   win1_lo,
  output logic [CHANNELS-1:0][8:0]   win1_hi,
  output logic [CHANNELS-1:0][8:0]   win2_lo,
  output logic [CHANNELS-1:0][8:0]   win2_hi,
  output logic [CHANNELS-1:0][16:0]  target1,
  output logic [CHANNELS-1:0][16:0]  target2,
  output logic [CHANNELS-1:0][23:0]  min_count,
  input  logic [CHANNELS-1:0]        gain_update,
  input  logic [15:0]                gain_value,
  input  logic [CHANNELS-1:0]        offset_update,
  input  logic [21:0]                offset_value,
  input  logic [CHANNELS-1:0][16:0]  centroid1,
  input  logic [CHANNELS-1:0][16:0]  centroid2,
  input  logic [CHANNELS-1:0][7:0]   fit_done_count,
  input  logic [CHANNELS-1:0]        fit_failed
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT_READ
  } access_state_t;

  access_state_t              state;
  logic                       host_request;
  logic                       status_request;
  logic                       status_open;
  logic                       host_clk;
  logic                       status_clk;
  logic                       request_sync;
  logic                       request_seen;
  logic                       request_new;
  logic                       access_toggle;
  logic                       access_write;
  logic [15:0]                access_address;
  logic [31:0]                access_data;
  logic [7:0]                 register_index;
  logic                       register_region;
  logic                       spectrum_region;
  logic                       histogram_region;
  logic                       memory_blocked;
  logic [CHANNEL_BITS-1:0]    histogram_channel;
  logic [31:0]                register_value;
  logic                       host_write;
  logic                       finish;
  logic [31:0]                finish_data;

  logic                       write_ctrl;
  logic                       write_cmd;
  logic                       write_status;
  logic                       write_cal;
  logic [CHANNELS-1:0]        write_shape;
  logic [CHANNELS-1:0]        write_threshold;
  logic [CHANNELS-1:0]        write_baseline;
  logic [CHANNELS-1:0]        write_gain;
  logic [CHANNELS-1:0]        write_offset;
  logic [CHANNELS-1:0]        write_win1;
  logic [CHANNELS-1:0]        write_win2;
  logic [CHANNELS-1:0]        write_target1;
  logic [CHANNELS-1:0]        write_target2;
  logic [CHANNELS-1:0]        write_fit;
  logic [CHANNELS-1:0]        write_min_count;
  logic                       shape_valid;

  logic                       clear_refused_flag;
  logic                       saturated_flag;
  logic                       config_refused_flag;
  logic [CHANNELS-1:0]        fit_failed_flag;
  logic [31:0]                status;

  logic [31:0]                events_counted;
  logic [31:0]                events_dropped;
  logic [CHANNELS-1:0][31:0]  out_of_range_count;
  logic [CHANNELS-1:0][31:0]  skipped_count;
  logic [CHANNEL_BITS:0]      dropped_sum;

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------

  synchronizer #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_request_toggle),
    .q     (request_sync)
  );

  synchronizer #(.WIDTH(1), .STAGES(2)) u_acq_gate_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acq_gate),
    .q     (acquiring)
  );

  synchronizer #(.WIDTH(1), .STAGES(2)) u_bist_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_run),
    .q     (bist_active)
  );

  // ------------------------------------------------------------------
  // Root gates
  // ------------------------------------------------------------------

  // The synchronizers, the access state and the request fields stay on the
  // root, so that a request that arrives opens the host gate in time for
  // the write strobes one cycle later. The status gate also follows every
  // unit whose pulses reach the counters and flags, one cycle ahead.
  assign host_request   = request_new | (state != IDLE) | bist_active;
  assign status_request = host_request | clear_spectrum | back_end_open;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      host_open   <= 1'b0;
      status_open <= 1'b0;
    end else begin
      host_open   <= host_request;
      status_open <= status_request;
    end

  clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_open),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_open),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // ------------------------------------------------------------------
  // Word handshake
  // ------------------------------------------------------------------

  assign request_new = request_sync ^ request_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      state <= IDLE;
    else
      case (state)
        IDLE:
          if (request_new)
            state <= DECODE;
        DECODE:
          if (!access_write & !memory_blocked & (spectrum_region | histogram_region))
            state <= WAIT_READ;
          else
            state <= IDLE;
        WAIT_READ:
          if (finish)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase

  // Request fields are held in the SPI domain from the toggle on, so they are stable here
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request_seen   <= 1'b0;
      access_toggle  <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else if ((state == IDLE) & request_new) begin
      request_seen   <= request_sync;
      access_toggle  <= request_sync;
      access_write   <= spi_request_write;
      access_address <= spi_request_address;
      access_data    <= spi_request_data;
    end

  // Address decode
  assign register_index    = access_address[7:0];
  assign register_region   = (access_address[15:8] == 8'h00);
  assign spectrum_region   = (access_address[15:11] == SPECTRUM_BASE[15:11]);
  assign histogram_region  = (access_address[15:11] == HISTOGRAM_BASE[15:11]);
  assign histogram_channel = access_address[9+CHANNEL_BITS-1:9];

  // Region reads
  // BIST and a clear hold the memories, and reads then return 0 at once
  assign memory_blocked = bist_active | clear_busy;

  always_ff @(posedge host_clk or negedge rst_n)
    if (!rst_n) begin
      spectrum_read_req  <= 1'b0;
      histogram_read_req <= '0;
    end else begin
      spectrum_read_req  <= (state == DECODE) & !access_write & !memory_blocked & spectrum_region;
      for (int c = 0; c < CHANNELS; c++)
        histogram_read_req[c] <= (state == DECODE) & !access_write & !memory_blocked & histogram_region
                                 & (histogram_channel == CHANNEL_BITS'(c));
    end

  assign spectrum_read_bin  = access_address[10:0];
  assign histogram_read_bin = access_address[8:0];

  // Completion
  // BIST takes the back end away from a read in flight, which then ends with 0.
  always_comb begin
    finish      = 1'b0;
    finish_data = '0;
    if (state == DECODE) begin
      finish = access_write | memory_blocked | !(spectrum_region | histogram_region);
      if (!access_write & register_region)
        finish_data = register_value;
    end else if (state == WAIT_READ) begin
      finish = bist_active | spectrum_read_ack | (|histogram_read_ack);
      if (spectrum_read_ack)
        finish_data = spectrum_read_data;
      for (int c = 0; c < CHANNELS; c++)
        if (histogram_read_ack[c])
          finish_data = {16'h0000, histogram_read_data[c]};
      if (bist_active)
        finish_data = '0;
    end
  end

  always_ff @(posedge host_clk or negedge rst_n)
    if (!rst_n)
      spi_acknowledge_toggle <= 1'b0;
    else if (finish)
      spi_acknowledge_toggle <= access_toggle;

  always_ff @(posedge host_clk or negedge rst_n)
    if (!rst_n)
      spi_acknowledge_data <= '0;
    else if (finish & !access_write)
      spi_acknowledge_data <= finish_data;

  // ------------------------------------------------------------------
  // Write strobes
  // ------------------------------------------------------------------

  assign host_write   = (state == DECODE) & access_write & register_region;
  assign write_ctrl   = host_write & (register_index == ADDRESS_CTRL);
  assign write_cmd    = host_write & (register_index == ADDRESS_CMD);
  assign write_status = host_write & (register_index == ADDRESS_STATUS);
  assign write_cal    = host_write & (register_index == ADDRESS_CAL);

  always_comb
    for (int c = 0; c < CHANNELS; c++) begin
      logic channel_hit;
      channel_hit        = host_write & (register_index[7:4] == CHANNEL_BASE[7:4] + 4'(c));
      write_shape[c]     = channel_hit & (register_index[3:0] == OFFSET_SHAPE);
      write_threshold[c] = channel_hit & (register_index[3:0] == OFFSET_THRESHOLD);
      write_baseline[c]  = channel_hit & (register_index[3:0] == OFFSET_BASELINE);
      write_gain[c]      = channel_hit & (register_index[3:0] == OFFSET_GAIN);
      write_offset[c]    = channel_hit & (register_index[3:0] == OFFSET_OFFSET);
      write_win1[c]      = channel_hit & (register_index[3:0] == OFFSET_WIN1);
      write_win2[c]      = channel_hit & (register_index[3:0] == OFFSET_WIN2);
      write_target1[c]   = channel_hit & (register_index[3:0] == OFFSET_TARGET1);
      write_target2[c]   = channel_hit & (register_index[3:0] == OFFSET_TARGET2);
      write_fit[c]       = channel_hit & (register_index[3:0] == OFFSET_FIT);
      write_min_count[c] = channel_hit & (register_index[3:0] == OFFSET_MIN_COUNT);
    end

  // SHAPE refusal: k = 0 or k + m > 255
  assign shape_valid = (access_data[7:0] != 8'd0) & ({1'b0, access_data[7:0]} + {1'b0, access_data[15:8]} <= 9'd255);

  // ------------------------------------------------------------------
  // Global registers
  // ------------------------------------------------------------------

  always_ff @(posedge host_clk or negedge rst_n)
    if (!rst_n) begin
      enable      <= '0;
      soft_reset  <= '0;
      hist_enable <= '0;
    end else if (write_ctrl) begin
      enable      <= access_data[3:0];
      soft_reset  <= access_data[7:4];
      hist_enable <= access_data[11:8];
    end

  always_ff @(posedge host_clk or negedge rst_n)
    if (!rst_n)
      cal_enable <= '0;
    else if (write_cal)
      cal_enable <= access_data[3:0];

  always_ff @(posedge host_clk or negedge rst_n)
    if (!rst_n) begin
      clear_spectrum <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      clear_spectrum <= write_cmd & access_data[0];
      clear_counters <= write_cmd & access_data[1];
    end

  // Status flags, write 1 to clear; a new event in the same cycle wins
  always_ff @(posedge status_clk or negedge rst_n)
    if (!rst_n) begin
      clear_refused_flag  <= 1'b0;
      saturated_flag      <= 1'b0;
      config_refused_flag <= 1'b0;
      fit_failed_flag     <= '0;
    end else begin
      clear_refused_flag  <= clear_refused | (clear_refused_flag & !(write_status & access_data[3]));
      saturated_flag      <= saturated | (saturated_flag & !(write_status & access_data[4]));
      config_refused_flag <= (|(write_shape & ~{CHANNELS{shape_valid}}))
                             | (config_refused_flag & !(write_status & access_data[5]));
      fit_failed_flag     <= fit_failed | (fit_failed_flag & ~({CHANNELS{write_status}} & access_data[15:12]));
    end

  always_comb begin
    status        = '0;
    status[0]     = acquiring;
    status[1]     = back_end_empty;
    status[2]     = clear_busy;
    status[3]     = clear_refused_flag;
    status[4]     = saturated_flag;
    status[5]     = config_refused_flag;
    status[11:8]  = in_reset;
    status[15:12] = fit_failed_flag;
    status[16]    = bist_active;
  end

  // ------------------------------------------------------------------
  // Channel registers
  // ------------------------------------------------------------------

  always_ff @(posedge host_clk or negedge rst_n)
    if (!rst_n) begin
      shape_k                     <= {CHANNELS{SHAPE_K_RESET}};
      shape_m                     <= {CHANNELS{SHAPE_M_RESET}};
      shape_fast_length_minus_one <= {CHANNELS{SHAPE_FAST_LENGTH_MINUS_ONE_RESET}};
      energy_shift                <= '0;
      shape_write                 <= '0;
    end else
      for (int c = 0; c < CHANNELS; c++) begin
        shape_write[c] <= write_shape[c] & shape_valid;
        if (write_shape[c] & shape_valid) begin
          shape_k[c]                     <= access_data[7:0];
          shape_m[c]                     <= access_data[15:8];
          shape_fast_length_minus_one[c] <= access_data[18:16];
          energy_shift[c]                <= access_data[27:24];
        end
      end

  always_ff @(posedge host_clk or negedge rst_n)
    if (!rst_n) begin
      threshold      <= '0;
      baseline_shift <= '0;
      win1_lo        <= '0;
      win1_hi        <= '0;
      win2_lo        <= '0;
      win2_hi        <= '0;
      target1        <= '0;
      target2        <= '0;
      fit_count      <= '0;
      gain_shift     <= '0;
      offset_shift   <= '0;
      min_count      <= '0;
    end else
      for (int c = 0; c < CHANNELS; c++) begin
        if (write_threshold[c])
          threshold[c] <= access_data[15:0];
        if (write_baseline[c])
          baseline_shift[c] <= access_data[3:0];
        if (write_win1[c]) begin
          win1_lo[c] <= access_data[8:0];
          win1_hi[c] <= access_data[24:16];
        end
        if (write_win2[c]) begin
          win2_lo[c] <= access_data[8:0];
          win2_hi[c] <= access_data[24:16];
        end
        if (write_target1[c])
          target1[c] <= access_data[16:0];
        if (write_target2[c])
          target2[c] <= access_data[16:0];
        if (write_fit[c]) begin
          fit_count[c]    <= access_data[23:0];
          gain_shift[c]   <= access_data[27:24];
          offset_shift[c] <= access_data[31:28];
        end
        if (write_min_count[c])
          min_count[c] <= access_data[23:0];
      end

  // Gain and offset: a host write wins over a fitter update in the same cycle
  always_ff @(posedge status_clk or negedge rst_n)
    if (!rst_n) begin
      gain   <= {CHANNELS{GAIN_RESET}};
      offset <= '0;
    end else
      for (int c = 0; c < CHANNELS; c++) begin
        if (write_gain[c])
          gain[c] <= access_data[15:0];
        else if (gain_update[c])
          gain[c] <= gain_value;
        if (write_offset[c])
          offset[c] <= access_data[21:0];
        else if (offset_update[c])
          offset[c] <= offset_value;
      end

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  always_comb begin
    dropped_sum = '0;
    for (int c = 0; c < CHANNELS; c++)
      dropped_sum = dropped_sum + (CHANNEL_BITS+1)'(dropped[c]);
  end

  always_ff @(posedge status_clk or negedge rst_n)
    if (!rst_n) begin
      events_counted <= '0;
      events_dropped <= '0;
    end else if (clear_counters) begin
      events_counted <= '0;
      events_dropped <= '0;
    end else begin
      if (counted)
        events_counted <= events_counted + 32'd1;
      if (|dropped)
        events_dropped <= events_dropped + 32'(dropped_sum);
    end

  always_ff @(posedge status_clk or negedge rst_n)
    if (!rst_n) begin
      out_of_range_count <= '0;
      skipped_count      <= '0;
    end else if (clear_counters) begin
      out_of_range_count <= '0;
      skipped_count      <= '0;
    end else
      for (int c = 0; c < CHANNELS; c++) begin
        if (out_of_range[c])
          out_of_range_count[c] <= out_of_range_count[c] + 32'd1;
        if (skipped[c])
          skipped_count[c] <= skipped_count[c] + 32'd1;
      end

  // ------------------------------------------------------------------
  // Register read
  // ------------------------------------------------------------------

  always_comb begin
    register_value = '0;
    case (register_index)
      ADDRESS_ID:             register_value = CHIP_ID;
      ADDRESS_CTRL:           register_value = {20'h00000, hist_enable, soft_reset, enable};
      ADDRESS_STATUS:         register_value = status;
      ADDRESS_CAL:            register_value = {28'h0000000, cal_enable};
      ADDRESS_EVENTS_COUNTED: register_value = events_counted;
      ADDRESS_EVENTS_DROPPED: register_value = events_dropped;
      default:                register_value = '0;
    endcase
    for (int c = 0; c < CHANNELS; c++) begin
      if (register_index[7:4] == CHANNEL_BASE[7:4] + 4'(c))
        case (register_index[3:0])
          OFFSET_SHAPE:     register_value = {4'h0, energy_shift[c], 5'h00, shape_fast_length_minus_one[c], shape_m[c], shape_k[c]};
          OFFSET_THRESHOLD: register_value = {16'h0000, threshold[c]};
          OFFSET_BASELINE:  register_value = {baseline[c], 4'h0, baseline_shift[c]};
          OFFSET_GAIN:      register_value = {16'h0000, gain[c]};
          OFFSET_OFFSET:    register_value = {10'h000, offset[c]};
          OFFSET_WIN1:      register_value = {7'h00, win1_hi[c], 7'h00, win1_lo[c]};
          OFFSET_WIN2:      register_value = {7'h00, win2_hi[c], 7'h00, win2_lo[c]};
          OFFSET_TARGET1:   register_value = {15'h0000, target1[c]};
          OFFSET_TARGET2:   register_value = {15'h0000, target2[c]};
          OFFSET_FIT:       register_value = {offset_shift[c], gain_shift[c], fit_count[c]};
          OFFSET_MIN_COUNT: register_value = {8'h00, min_count[c]};
          OFFSET_CENTROID1: register_value = {15'h0000, centroid1[c]};
          OFFSET_CENTROID2: register_value = {fit_done_count[c], 7'h00, centroid2[c]};
          default:          register_value = '0;
        endcase
      if (register_index[7:3] == COUNTER_BASE[7:3] + 5'(c))
        case (register_index[2:0])
          OFFSET_TRIGGERS:     register_value = triggers[c];
          OFFSET_PILEUPS:      register_value = pileups[c];
          OFFSET_EVENTS:       register_value = events[c];
          OFFSET_LOST:         register_value = lost[c];
          OFFSET_OVER_RANGE:   register_value = over_range[c];
          OFFSET_OUT_OF_RANGE: register_value = out_of_range_count[c];
          OFFSET_SKIPPED:      register_value = skipped_count[c];
          default:             register_value = '0;
        endcase
    end
  end

endmodule
