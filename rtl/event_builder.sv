// ------------------------------------------------------------------
// event_builder.sv   Pile-up rejection, baseline and event energy
// ------------------------------------------------------------------

module event_builder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,

  // Sample n from the filters
  input  logic               valid,
  input  logic               trigger,
  input  logic               settled,
  input  logic signed [22:0] trapezoid,

  // Settings
  input  logic [7:0]         shape_k,
  input  logic [7:0]         shape_m,
  input  logic [3:0]         energy_shift,
  input  logic [3:0]         baseline_shift,

  // Events to the FIFO
  input  logic               event_full,
  output logic               event_write,
  output logic [15:0]        event_energy,

  // Counter increments
  output logic               count_trigger,
  output logic               count_pileup,
  output logic               count_event,
  output logic               count_lost,
  output logic               busy,

  output logic signed [22:0] baseline
);

  // ------------------------------------------------------------------
  // Ages counted from a trigger
  // ------------------------------------------------------------------

  logic [8:0] rise_flat;
  logic [8:0] settle_length;
  logic [8:0] energy_age;
  logic [8:0] window_last;

  assign rise_flat = {1'b0, shape_k} + {1'b0, shape_m};
  assign settle_length = rise_flat + {1'b0, shape_k};
  assign energy_age = {1'b0, shape_k} - 9'd1 + {2'b00, shape_m[7:1]};
  assign window_last = rise_flat - 9'd1;

  // ------------------------------------------------------------------
  // Trigger window and pile-up
  // ------------------------------------------------------------------

  logic       sample_in;
  logic [8:0] age;
  logic [8:0] age_step;
  logic [8:0] age_now;
  logic       piled;
  logic       pending;
  logic       pending_now;
  logic       rejected_last;
  logic       pileup_deferred;
  logic       capture;
  logic       emit;
  logic       quiet;

  // age is the number of samples since the last trigger, 511 for none
  assign sample_in = valid & ~restart;
  assign age_step = (age == '1) ? age : age + 9'd1;
  assign age_now = trigger ? 9'd0 : age_step;
  assign piled = trigger & (age_step < rise_flat);
  assign pending_now = trigger ? ~piled : pending;
  assign capture = sample_in & pending_now & (age_now == energy_age);
  assign emit = sample_in & pending_now & (age_now == window_last);
  assign quiet = settled & (age_now >= settle_length);

  // ------------------------------------------------------------------
  // Energy
  // ------------------------------------------------------------------

  logic signed [23:0] difference;
  logic signed [23:0] shifted;
  logic [15:0]        energy_now;
  logic [15:0]        energy_held;

  assign difference = 24'(trapezoid) - 24'(baseline);
  assign shifted = difference >>> energy_shift;

  always_comb begin
    if (shifted[23]) begin
      energy_now = 16'd0;
    end else if (|shifted[22:16]) begin
      energy_now = 16'hFFFF;
    end else begin
      energy_now = shifted[15:0];
    end
  end

  // ------------------------------------------------------------------
  // Baseline
  // ------------------------------------------------------------------

  // Q settles at 2^bl_shift times s, which for k = 255 and bl_shift = 15
  // stays inside 38 bits.
  logic signed [37:0] accumulator;
  logic signed [37:0] accumulator_next;
  logic signed [22:0] baseline_next;

  assign accumulator_next = quiet ? accumulator + 38'(trapezoid) - 38'(baseline) : accumulator;
  assign baseline_next = 23'(accumulator_next >>> baseline_shift);

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '1;
      pending <= 1'b0;
      rejected_last <= 1'b0;
      energy_held <= '0;
      accumulator <= '0;
      baseline <= '0;
    end else if (restart) begin
      age <= '1;
      pending <= 1'b0;
      rejected_last <= 1'b0;
      energy_held <= '0;
      accumulator <= '0;
      baseline <= '0;
    end else if (valid) begin
      age <= age_now;
      pending <= pending_now & ~emit;
      if (trigger) begin
        rejected_last <= piled;
      end
      if (capture) begin
        energy_held <= energy_now;
      end
      accumulator <= accumulator_next;
      baseline <= baseline_next;
    end
  end

  // A pile-up rejects two triggers at once: the earlier one is counted on
  // the next cycle, which never holds a trigger.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pileup_deferred <= 1'b0;
    end else begin
      pileup_deferred <= sample_in & piled & ~rejected_last;
    end
  end

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------

  assign event_write = emit;
  assign event_energy = capture ? energy_now : energy_held;
  assign count_trigger = sample_in & trigger;
  assign count_pileup = (sample_in & piled) | pileup_deferred;
  assign count_event = emit & ~event_full;
  assign count_lost = emit & event_full;
  assign busy = pileup_deferred;

endmodule
