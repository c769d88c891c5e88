// ------------------------------------------------------------------
// channel.sv   One ADC channel: capture, shaper, FIFO and gating
// ------------------------------------------------------------------

module channel #(
  parameter int INDEX = 0
) (
  input  logic        adc_dco,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [6:0]  adc_data,
  input  logic        adc_or,
  input  logic        acq_gate,
  input  logic        enable,
  input  logic        soft_reset,
  input  logic        shape_write,
  input  logic [7:0]  shape_k,
  input  logic [7:0]  shape_m,
  input  logic [2:0]  shape_fast_length_minus_one,
  input  logic [3:0]  energy_shift,
  input  logic [15:0] threshold,
  input  logic [3:0]  baseline_shift,
  output logic [23:0] baseline,
  output logic        in_reset,
  output logic        acquiring,
  input  logic        clear_counters,
  output logic [31:0] triggers,
  output logic [31:0] pileups,
  output logic [31:0] events,
  output logic [31:0] lost,
  output logic [31:0] over_range,
  output logic        event_valid,
  output logic [15:0] event_energy,
  input  logic        event_pop,
  input  logic        core_busy,
  output logic        core_clk_gated,
  input  logic        bist_run,
  output logic        bist_done,
  output logic        bist_fail
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic channel_reset_request_n;
  logic adc_chip_rst_n;
  logic adc_rst_n;
  logic core_chip_rst_n;
  logic adc_ready;
  logic adc_out_of_reset;
  logic read_reset_request_n;
  logic read_rst_n;

  // soft reset is ignored in test mode, so that scan controls every reset
  assign channel_reset_request_n = rst_n & (~soft_reset | test_mode);

  reset_sync u_adc_chip_reset (
    .clk        (adc_dco),
    .rst_n      (rst_n),
    .rst_n_sync (adc_chip_rst_n)
  );

  reset_sync u_adc_reset (
    .clk        (adc_dco),
    .rst_n      (channel_reset_request_n),
    .rst_n_sync (adc_rst_n)
  );

  reset_sync u_core_chip_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_chip_rst_n)
  );

  // The FIFO read side leaves reset only after the write side has been
  // reset and released, so that it never reads a half-reset Gray pointer.
  always_ff @(posedge adc_dco or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      adc_ready <= 1'b0;
    end else begin
      adc_ready <= 1'b1;
    end
  end

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_adc_ready_core (
    .clk   (core_clk),
    .rst_n (channel_reset_request_n),
    .d     (adc_ready),
    .q     (adc_out_of_reset)
  );

  assign read_reset_request_n = channel_reset_request_n & (adc_out_of_reset | test_mode);

  reset_sync u_read_reset (
    .clk        (core_clk),
    .rst_n      (read_reset_request_n),
    .rst_n_sync (read_rst_n)
  );

  assign in_reset = ~read_rst_n;

  // ------------------------------------------------------------------
  // Settings toward the ADC domain, core side
  // ------------------------------------------------------------------

  // SHAPE is held by the register file and announced by a toggle. THRESHOLD
  // and bl_shift come without a write strobe, so a change of either is caught
  // here, held and announced by the threshold toggle.
  logic        shape_toggle;
  logic        threshold_toggle;
  logic        threshold_change;
  logic [15:0] threshold_held;
  logic [3:0]  baseline_shift_held;

  assign threshold_change = (threshold != threshold_held) | (baseline_shift != baseline_shift_held);

  always_ff @(posedge core_clk or negedge core_chip_rst_n) begin
    if (!core_chip_rst_n) begin
      shape_toggle <= 1'b0;
      threshold_toggle <= 1'b0;
      threshold_held <= '0;
      baseline_shift_held <= '0;
    end else begin
      if (shape_write) begin
        shape_toggle <= ~shape_toggle;
      end
      if (threshold_change) begin
        threshold_toggle <= ~threshold_toggle;
        threshold_held <= threshold;
        baseline_shift_held <= baseline_shift;
      end
    end
  end

  // ------------------------------------------------------------------
  // ADC root: synchronizers and gate
  // ------------------------------------------------------------------

  logic adc_acq_gate;
  logic adc_enable;
  logic adc_bist;
  logic adc_shape_toggle;
  logic adc_threshold_toggle;
  logic adc_open_request;
  logic adc_gate_enable;
  logic adc_clk;
  logic config_pending;
  logic adc_activity;

  // acq_gate is sampled on the ungated root, so that it can open a closed gate
  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acq_gate_adc (
    .clk   (adc_dco),
    .rst_n (adc_chip_rst_n),
    .d     (acq_gate),
    .q     (adc_acq_gate)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_enable_adc (
    .clk   (adc_dco),
    .rst_n (adc_chip_rst_n),
    .d     (enable),
    .q     (adc_enable)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_bist_adc (
    .clk   (adc_dco),
    .rst_n (adc_chip_rst_n),
    .d     (bist_run),
    .q     (adc_bist)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_shape_toggle_adc (
    .clk   (adc_dco),
    .rst_n (adc_chip_rst_n),
    .d     (shape_toggle),
    .q     (adc_shape_toggle)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_threshold_toggle_adc (
    .clk   (adc_dco),
    .rst_n (adc_chip_rst_n),
    .d     (threshold_toggle),
    .q     (adc_threshold_toggle)
  );

  // The gate stays open until the shaper has dropped every macro enable and
  // the crossings have settled, and while the BIST engine is active.
  assign adc_open_request = adc_bist
                          | (adc_acq_gate & adc_enable)
                          | config_pending
                          | adc_activity;

  always_ff @(posedge adc_dco or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      adc_gate_enable <= 1'b0;
    end else begin
      adc_gate_enable <= adc_open_request;
    end
  end

  clock_gate u_adc_gate (
    .clk         (adc_dco),
    .enable      (adc_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (adc_clk)
  );

  // ------------------------------------------------------------------
  // Settings, ADC side
  // ------------------------------------------------------------------

  logic        config_valid;
  logic        shape_seen;
  logic        threshold_seen;
  logic        shape_load;
  logic        threshold_load;
  logic [7:0]  adc_shape_k;
  logic [7:0]  adc_shape_m;
  logic [2:0]  adc_fast_length_minus_one;
  logic [3:0]  adc_energy_shift;
  logic [15:0] adc_threshold;
  logic [3:0]  adc_baseline_shift;

  // Both groups load on the first edge after a reset. A SHAPE load restarts
  // the shaper, a threshold or bl_shift load does not.
  assign shape_load = ~config_valid | (adc_shape_toggle != shape_seen);
  assign threshold_load = ~config_valid | (adc_threshold_toggle != threshold_seen);
  assign config_pending = shape_load | threshold_load;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      config_valid <= 1'b0;
      shape_seen <= 1'b0;
      threshold_seen <= 1'b0;
      adc_shape_k <= '0;
      adc_shape_m <= '0;
      adc_fast_length_minus_one <= '0;
      adc_energy_shift <= '0;
      adc_threshold <= '0;
      adc_baseline_shift <= '0;
    end else begin
      config_valid <= 1'b1;
      if (shape_load) begin
        shape_seen <= adc_shape_toggle;
        adc_shape_k <= shape_k;
        adc_shape_m <= shape_m;
        adc_fast_length_minus_one <= shape_fast_length_minus_one;
        adc_energy_shift <= energy_shift;
      end
      if (threshold_load) begin
        threshold_seen <= adc_threshold_toggle;
        adc_threshold <= threshold_held;
        adc_baseline_shift <= baseline_shift_held;
      end
    end
  end

  // ------------------------------------------------------------------
  // Capture and shaper
  // ------------------------------------------------------------------

  logic               acquire;
  logic               restart_request;
  logic [13:0]        sample;
  logic               sample_over_range;
  logic               shaper_busy;
  logic               macro_active;
  logic               event_write;
  logic [15:0]        event_write_energy;
  logic               event_full;
  logic               count_trigger;
  logic               count_pileup;
  logic               count_event;
  logic               count_lost;
  logic               count_over_range;
  logic signed [22:0] adc_baseline;
  logic               bist_enable;
  logic               bist_write;
  logic               bist_read;
  logic [7:0]         bist_addr;
  logic               bist_value;
  logic [1:0]         bist_ones;
  logic [1:0]         bist_zeros;

  // No sampling while BIST owns the delay lines. The samples in flight are
  // flushed rather than drained, because their reads would return BIST data.
  assign acquire = adc_acq_gate & adc_enable & ~adc_bist & config_valid;
  assign restart_request = shape_load | adc_bist;

  adc_capture u_capture (
    .clk        (adc_clk),
    .rst_n      (adc_rst_n),
    .adc_data   (adc_data),
    .adc_or     (adc_or),
    .sample     (sample),
    .over_range (sample_over_range)
  );

  shaper u_shaper (
    .clk                         (adc_clk),
    .rst_n                       (adc_rst_n),
    .acquire                     (acquire),
    .reload                      (restart_request),
    .busy                        (shaper_busy),
    .macro_active                (macro_active),
    .shape_k                     (adc_shape_k),
    .shape_m                     (adc_shape_m),
    .shape_fast_length_minus_one (adc_fast_length_minus_one),
    .energy_shift                (adc_energy_shift),
    .threshold                   (adc_threshold),
    .baseline_shift              (adc_baseline_shift),
    .sample                      (sample),
    .sample_over_range           (sample_over_range),
    .event_write                 (event_write),
    .event_energy                (event_write_energy),
    .event_full                  (event_full),
    .count_trigger               (count_trigger),
    .count_pileup                (count_pileup),
    .count_event                 (count_event),
    .count_lost                  (count_lost),
    .count_over_range            (count_over_range),
    .baseline                    (adc_baseline),
    .bist_enable                 (bist_enable),
    .bist_write                  (bist_write),
    .bist_read                   (bist_read),
    .bist_addr                   (bist_addr),
    .bist_value                  (bist_value),
    .bist_ones                   (bist_ones),
    .bist_zeros                  (bist_zeros)
  );

  // ------------------------------------------------------------------
  // Memory BIST of the two delay lines
  // ------------------------------------------------------------------

  mbist_engine #(
    .ADDR_BITS (8),
    .MACROS    (2)
  ) u_mbist (
    .clk         (adc_clk),
    .rst_n       (adc_rst_n),
    .run         (bist_run),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_value  (bist_value),
    .bist_addr   (bist_addr),
    .ones        (bist_ones),
    .zeros       (bist_zeros),
    .done        (bist_done),
    .fail        (bist_fail)
  );

  // ------------------------------------------------------------------
  // Hold-open after activity
  // ------------------------------------------------------------------

  // Fifteen cycles after the last sample cover two baseline handshakes and
  // the last counter step, while the synchronized enable of this gate holds
  // the core gate open.
  logic [3:0] adc_linger;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      adc_linger <= '0;
    end else if (acquire | shaper_busy) begin
      adc_linger <= '1;
    end else if (adc_linger != 4'd0) begin
      adc_linger <= adc_linger - 4'd1;
    end
  end

  assign adc_activity = shaper_busy | (adc_linger != 4'd0) | bist_enable;

  // ------------------------------------------------------------------
  // Core root: synchronizers and gate
  // ------------------------------------------------------------------

  logic core_acq_gate;
  logic core_bist;
  logic adc_open;
  logic clear_delayed;
  logic fifo_valid;
  logic core_open_request;
  logic core_gate_enable;

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acq_gate_core (
    .clk   (core_clk),
    .rst_n (core_chip_rst_n),
    .d     (acq_gate),
    .q     (core_acq_gate)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_bist_core (
    .clk   (core_clk),
    .rst_n (core_chip_rst_n),
    .d     (bist_run),
    .q     (core_bist)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_adc_open_core (
    .clk   (core_clk),
    .rst_n (core_chip_rst_n),
    .d     (adc_gate_enable),
    .q     (adc_open)
  );

  assign acquiring = core_acq_gate & enable;

  // A request in one cycle gives gated edges from the end of the next cycle
  // on. The counters clear one cycle late, on the first such edge.
  assign core_open_request = core_bist
                           | adc_open
                           | fifo_valid
                           | core_busy
                           | clear_counters;

  always_ff @(posedge core_clk or negedge core_chip_rst_n) begin
    if (!core_chip_rst_n) begin
      core_gate_enable <= 1'b0;
      clear_delayed <= 1'b0;
    end else begin
      core_gate_enable <= core_open_request;
      clear_delayed <= clear_counters;
    end
  end

  clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk_gated)
  );

  // ------------------------------------------------------------------
  // Event FIFO
  // ------------------------------------------------------------------

  // A new event is seen only while the ADC side is open, which holds the gate
  // open, and a waiting event keeps it open, so every pop finds its edge.
  event_fifo u_fifo (
    .write_clk     (adc_clk),
    .write_rst_n   (adc_rst_n),
    .write_request (event_write),
    .write_data    (event_write_energy),
    .full          (event_full),
    .read_clk      (core_clk_gated),
    .read_rst_n    (read_rst_n),
    .read_valid    (fifo_valid),
    .read_data     (event_energy),
    .read_pop      (event_pop)
  );

  assign event_valid = fifo_valid;

  // ------------------------------------------------------------------
  // Counters and baseline into the core domain
  // ------------------------------------------------------------------

  count_crossing u_triggers (
    .source_clk   (adc_clk),
    .source_rst_n (adc_rst_n),
    .increment    (count_trigger),
    .target_clk   (core_clk_gated),
    .target_rst_n (read_rst_n),
    .count_rst_n  (core_chip_rst_n),
    .clear        (clear_delayed),
    .count        (triggers)
  );

  count_crossing u_pileups (
    .source_clk   (adc_clk),
    .source_rst_n (adc_rst_n),
    .increment    (count_pileup),
    .target_clk   (core_clk_gated),
    .target_rst_n (read_rst_n),
    .count_rst_n  (core_chip_rst_n),
    .clear        (clear_delayed),
    .count        (pileups)
  );

  count_crossing u_events (
    .source_clk   (adc_clk),
    .source_rst_n (adc_rst_n),
    .increment    (count_event),
    .target_clk   (core_clk_gated),
    .target_rst_n (read_rst_n),
    .count_rst_n  (core_chip_rst_n),
    .clear        (clear_delayed),
    .count        (events)
  );

  count_crossing u_lost (
    .source_clk   (adc_clk),
    .source_rst_n (adc_rst_n),
    .increment    (count_lost),
    .target_clk   (core_clk_gated),
    .target_rst_n (read_rst_n),
    .count_rst_n  (core_chip_rst_n),
    .clear        (clear_delayed),
    .count        (lost)
  );

  count_crossing u_over_range (
    .source_clk   (adc_clk),
    .source_rst_n (adc_rst_n),
    .increment    (count_over_range),
    .target_clk   (core_clk_gated),
    .target_rst_n (read_rst_n),
    .count_rst_n  (core_chip_rst_n),
    .clear        (clear_delayed),
    .count        (over_range)
  );

  value_crossing #(
    .WIDTH (24)
  ) u_baseline (
    .source_clk   (adc_clk),
    .source_rst_n (adc_rst_n),
    .source_value (24'(adc_baseline)),
    .target_clk   (core_clk_gated),
    .target_rst_n (read_rst_n),
    .target_value (baseline)
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  gate_closes_idle: assert property (
    @(posedge adc_dco)
    !adc_gate_enable |-> !(macro_active | bist_write | bist_read)
  ) else $error("channel %0d: ADC gate closing with a macro enable high", INDEX);

  offer_with_edge: assert property (
    @(posedge core_clk)
    event_valid |-> core_gate_enable
  ) else $error("channel %0d: event offered while the core gate closes", INDEX);

  pop_only_valid: assert property (
    @(posedge core_clk)
    event_pop |-> event_valid
  ) else $error("channel %0d: event popped while none is offered", INDEX);

endmodule
