// ------------------------------------------------------------------
// shaper.sv   Trapezoid and fast trigger filters of one channel
// ------------------------------------------------------------------

module shaper (
  input  logic               clk,
  input  logic               rst_n,

  // Run control
  input  logic               acquire,
  input  logic               reload,
  output logic               busy,
  output logic               macro_active,

  // Settings, steady between restarts
  input  logic [7:0]         shape_k,
  input  logic [7:0]         shape_m,
  input  logic [2:0]         shape_fast_length_minus_one,
  input  logic [3:0]         energy_shift,
  input  logic [15:0]        threshold,
  input  logic [3:0]         baseline_shift,

  // Samples from the capture registers
  input  logic [13:0]        sample,
  input  logic               sample_over_range,

  // Events to the FIFO
  output logic               event_write,
  output logic [15:0]        event_energy,
  input  logic               event_full,

  // Counter increments and baseline
  output logic               count_trigger,
  output logic               count_pileup,
  output logic               count_event,
  output logic               count_lost,
  output logic               count_over_range,
  output logic signed [22:0] baseline,

  // BIST of both delay lines
  input  logic               bist_enable,
  input  logic               bist_write,
  input  logic               bist_read,
  input  logic [7:0]         bist_addr,
  input  logic               bist_value,
  output logic [1:0]         bist_ones,
  output logic [1:0]         bist_zeros
);

  // ------------------------------------------------------------------
  // Lengths
  // ------------------------------------------------------------------

  logic [8:0] rise_flat;
  logic [8:0] settle_length;

  // k + m is at most 255, refused otherwise by the register file
  assign rise_flat = {1'b0, shape_k} + {1'b0, shape_m};
  assign settle_length = rise_flat + {1'b0, shape_k};

  // ------------------------------------------------------------------
  // Restart and sample index
  // ------------------------------------------------------------------

  logic       acquiring;
  logic       restart;
  logic       take;
  logic       take_next;
  logic [8:0] next_index;
  logic [8:0] index;
  logic [8:0] index_step;

  // A restart takes no sample and clears the filters on its edge, so the
  // first sample taken after it has index 0.
  assign take_next = acquire & acquiring & ~reload;
  assign index = restart ? 9'd0 : next_index;
  assign index_step = (index == '1) ? index : index + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquiring <= 1'b0;
      restart <= 1'b0;
      take <= 1'b0;
      next_index <= '0;
    end else begin
      acquiring <= acquire;
      restart <= reload | (acquire & ~acquiring);
      take <= take_next;
      if (take_next) begin
        next_index <= index_step;
      end else if (restart) begin
        next_index <= '0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage flags, bit j at stage j
  // ------------------------------------------------------------------

  // line1_live[0] and line2_live[3] are the read enables of the lines, the
  // last bit of each selects the read data or 0.
  logic [6:1] valid;
  logic [6:0] settled;
  logic [6:2] trigger;
  logic [2:0] line1_live;
  logic [5:0] line2_live;
  logic       fast_live;
  logic       above;
  logic       above_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      settled <= '0;
      trigger <= '0;
      line1_live <= '0;
      line2_live <= '0;
      fast_live <= 1'b0;
      above_last <= 1'b0;
    end else begin
      valid <= {valid[5:1], take} & {6{~restart}};
      settled <= {settled[5:0], take_next & (index >= settle_length)} & {7{~restart}};
      trigger <= {trigger[5:2], valid[1] & settled[1] & above & ~above_last} & {5{~restart}};
      line1_live <= {line1_live[1:0], take_next & (index >= {1'b0, shape_k})} & {3{~restart}};
      line2_live <= {line2_live[4:0], take_next & (index >= rise_flat)} & {6{~restart}};
      fast_live <= take_next & (index > {6'd0, shape_fast_length_minus_one});
      if (restart) begin
        above_last <= 1'b0;
      end else if (valid[1]) begin
        above_last <= above;
      end
    end
  end

  // ------------------------------------------------------------------
  // Fast filter, stage 0 to 1
  // ------------------------------------------------------------------

  logic [7:0][13:0]   history;
  logic [2:0]         history_pointer;
  logic [13:0]        sample_back;
  logic signed [14:0] fast;

  // slot written L samples ago, L = fast_length_minus_one + 1
  assign sample_back = history[history_pointer + ~shape_fast_length_minus_one];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      history_pointer <= '0;
      fast <= '0;
    end else begin
      if (take) begin
        history[history_pointer] <= sample;
        history_pointer <= history_pointer + 3'd1;
      end
      fast <= fast_live ? signed'({1'b0, sample}) - signed'({1'b0, sample_back}) : 15'sd0;
    end
  end

  // f > T, stage 1
  assign above = 17'(fast) > signed'({1'b0, threshold});

  // ------------------------------------------------------------------
  // Delay line 1: x delayed by k, stages 0 to 2
  // ------------------------------------------------------------------

  logic [15:0] line1_q;
  logic [15:0] line2_q;

  delay_line u_line1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .delay        (shape_k),
    .write_enable (take),
    .write_data   ({2'b00, sample}),
    .read_enable  (line1_live[0]),
    .read_q       (line1_q),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_ones    (bist_ones[0]),
    .bist_zeros   (bist_zeros[0])
  );

  // ------------------------------------------------------------------
  // First difference d = x - a, stages 1 to 3
  // ------------------------------------------------------------------

  logic [13:0]        sample1;
  logic [13:0]        sample2;
  logic signed [15:0] difference3;
  logic signed [15:0] difference4;
  logic signed [15:0] difference5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample1 <= '0;
      sample2 <= '0;
      difference3 <= '0;
      difference4 <= '0;
      difference5 <= '0;
    end else begin
      sample1 <= sample;
      sample2 <= sample1;
      difference3 <= signed'({2'b00, sample2}) - signed'(line1_live[2] ? line1_q : 16'd0);
      difference4 <= difference3;
      difference5 <= difference4;
    end
  end

  // ------------------------------------------------------------------
  // Delay line 2: d delayed by k + m, stages 3 to 5
  // ------------------------------------------------------------------

  delay_line u_line2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .delay        (rise_flat[7:0]),
    .write_enable (valid[3]),
    .write_data   (difference3),
    .read_enable  (line2_live[3]),
    .read_q       (line2_q),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_ones    (bist_ones[1]),
    .bist_zeros   (bist_zeros[1])
  );

  // ------------------------------------------------------------------
  // Trapezoid s = s + d - b, stage 5 to 6
  // ------------------------------------------------------------------

  logic signed [15:0] delayed_difference;
  logic signed [22:0] trapezoid;

  assign delayed_difference = line2_live[5] ? signed'(line2_q) : 16'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trapezoid <= '0;
    end else if (restart) begin
      trapezoid <= '0;
    end else if (valid[5]) begin
      trapezoid <= trapezoid + 23'(difference5) - 23'(delayed_difference);
    end
  end

  // ------------------------------------------------------------------
  // Events and baseline, stage 6
  // ------------------------------------------------------------------

  logic builder_busy;

  event_builder u_event_builder (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .valid          (valid[6]),
    .trigger        (trigger[6]),
    .settled        (settled[6]),
    .trapezoid      (trapezoid),
    .shape_k        (shape_k),
    .shape_m        (shape_m),
    .energy_shift   (energy_shift),
    .baseline_shift (baseline_shift),
    .event_full     (event_full),
    .event_write    (event_write),
    .event_energy   (event_energy),
    .count_trigger  (count_trigger),
    .count_pileup   (count_pileup),
    .count_event    (count_event),
    .count_lost     (count_lost),
    .busy           (builder_busy),
    .baseline       (baseline)
  );

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  assign count_over_range = take & sample_over_range;
  assign macro_active = take | line1_live[0] | valid[3] | line2_live[3];
  assign busy = take | (|valid) | builder_busy;

endmodule
