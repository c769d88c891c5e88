// ------------------------------------------------------------------
// adc_gate_idle.sv   ADC root gate of each channel closed in idle
// ------------------------------------------------------------------

`timescale 1ns/1ps

module adc_gate_idle #(
  parameter int INDEX       = 0,
  parameter int QUIET_EDGES = 1024,
  parameter int OPEN_LIMIT  = 64
) (
  input logic adc_dco,
  input logic gated_clk,
  input logic rst_n,
  input logic test_mode,
  input logic bist_run,
  input logic acq_gate,
  input logic enable
);

  int quiet_edges;
  int open_periods;
  int longest_open;
  int idle_periods;
  realtime longest_end;
  bit gated_edge;
  bit reported;

  // Edges since the channel stopped, out of reset, test mode and BIST
  always @(posedge adc_dco)
    if (rst_n !== 1'b1 || test_mode !== 1'b0 || bist_run !== 1'b0 || (acq_gate !== 1'b0 && enable !== 1'b0))
      quiet_edges = 0;
    else if (quiet_edges < QUIET_EDGES)
      quiet_edges++;

  always @(posedge gated_clk)
    gated_edge = 1'b1;

  // A period is judged on the falling edge of adc_dco, by which time the
  // gated clock has given its rising edge or not, so that the two clocks
  // never race in one time step.
  always @(negedge adc_dco) begin
    if (quiet_edges < QUIET_EDGES) begin
      open_periods = 0;
    end else begin
      idle_periods++;
      open_periods = gated_edge ? open_periods + 1 : 0;
      if (open_periods > longest_open) begin
        longest_open = open_periods;
        longest_end = $realtime;
      end
      if (open_periods > OPEN_LIMIT && !reported) begin
        $error("GATE FAIL channel %0d: ADC gate open for %0d adc_dco periods in a row in idle, at %.3f us",
               INDEX, open_periods, $realtime / 1us);
        reported = 1'b1;
      end
    end
    gated_edge = 1'b0;
  end

  final
    $display("GATE channel %0d: %0d idle periods, longest open run %0d periods (limit %0d) to %.3f us",
             INDEX, idle_periods, longest_open, OPEN_LIMIT, longest_end / 1us);

endmodule

// Each channel's own ADC gate output, so that no other root gate is seen
bind channel adc_gate_idle #(.INDEX(INDEX)) u_adc_gate_idle (
  .adc_dco   (adc_dco),
  .gated_clk (adc_clk),
  .rst_n     (rst_n),
  .test_mode (test_mode),
  .bist_run  (bist_run),
  .acq_gate  (acq_gate),
  .enable    (enable)
);
