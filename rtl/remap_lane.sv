// ------------------------------------------------------------------
// remap_lane.sv   Gain, offset and dithered rebinning of events
// ------------------------------------------------------------------

module remap_lane #(
  parameter int INDEX    = 0,
  parameter int CHANNELS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  output logic                      clock_open,

  // Event FIFO read sides
  input  logic [CHANNELS-1:0]       event_valid,
  input  logic [CHANNELS-1:0][15:0] event_energy,
  output logic [CHANNELS-1:0]       event_pop,
  input  logic                      pop_enable,
  input  logic                      hold_pops,
  output logic [CHANNELS-1:0]       dropped,

  // Calibration
  input  logic [CHANNELS-1:0][15:0] gain,
  input  logic [CHANNELS-1:0][21:0] offset,

  // Toward the sum spectrum and histograms
  output logic [1:0]                bank_request,
  output logic                      out_valid,
  output logic [10:0]               out_bin,
  input  logic                      out_taken,
  output logic [CHANNELS-1:0]       hist_valid,
  output logic [CHANNELS-1:0]       out_of_range,
  output logic [CHANNELS-1:0]       busy
);

  // Stage registers, one event bit per served channel
  logic [CHANNELS-1:0] m1_event;
  logic [CHANNELS-1:0] m2_event;
  logic [CHANNELS-1:0] d_event;
  logic [CHANNELS-1:0] out_event;
  logic                out_fresh;

  logic [15:0]         m1_energy;
  logic [23:0]         m2_low;
  logic [23:0]         m2_high;
  logic [21:0]         d_scaled;
  logic [9:0]          dither;

  logic                open_request;
  logic                lane_clk;
  logic                advance;
  logic [CHANNELS-1:0] serve;
  logic [15:0]         pop_energy;
  logic [15:0]         m1_gain;
  logic [21:0]         d_offset;
  logic [23:0]         position;
  logic [13:0]         bin_wide;
  logic                round_up;
  logic                in_range;
  logic                d_valid;

  // Root gate
  // Pops are held to cycles that end with a gated edge, so a waiting event
  // opens the gate first and is popped one cycle later.
  assign open_request = (|event_valid) || (|busy) || hold_pops;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      clock_open <= 1'b0;
    else
      clock_open <= open_request;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_open),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Stall
  // The whole lane holds while its last event waits for a bank queue, which keeps the lane in order.
  assign out_valid = |out_event;
  assign d_valid   = |d_event;
  assign advance   = !out_valid || out_taken;

  // Channel turn
  if (CHANNELS == 2) begin : gen_pair
    logic turn;

    always_ff @(posedge lane_clk or negedge rst_n)
      if (!rst_n)
        turn <= 1'b0;
      else
        turn <= !turn;

    assign serve      = {turn, !turn};
    assign pop_energy = turn ? event_energy[1] : event_energy[0];
    assign m1_gain    = m1_event[1] ? gain[1] : gain[0];
    assign d_offset   = d_event[1] ? offset[1] : offset[0];
  end else begin : gen_single
    assign serve      = 1'b1;
    assign pop_energy = event_energy[0];
    assign m1_gain    = gain[0];
    assign d_offset   = offset[0];
  end

  // P: pop
  assign event_pop = event_valid & serve & {CHANNELS{advance && pop_enable && clock_open}};

  always_ff @(posedge lane_clk or negedge rst_n)
    if (!rst_n)
      dropped <= '0;
    else
      dropped <= event_pop & {CHANNELS{hold_pops}};

  always_ff @(posedge lane_clk or negedge rst_n)
    if (!rst_n)
      m1_event <= '0;
    else if (advance)
      m1_event <= event_pop & {CHANNELS{!hold_pops}};

  always_ff @(posedge lane_clk)
    if (|event_pop && !hold_pops)
      m1_energy <= pop_energy;

  // M1: partial products
  always_ff @(posedge lane_clk or negedge rst_n)
    if (!rst_n)
      m2_event <= '0;
    else if (advance)
      m2_event <= m1_event;

  always_ff @(posedge lane_clk)
    if (advance && |m1_event) begin
      m2_low  <= m1_energy * m1_gain[7:0];
      m2_high <= m1_energy * m1_gain[15:8];
    end

  // M2: product over 1024
  always_ff @(posedge lane_clk or negedge rst_n)
    if (!rst_n)
      d_event <= '0;
    else if (advance)
      d_event <= m2_event;

  always_ff @(posedge lane_clk)
    if (advance && |m2_event)
      d_scaled <= 22'(({m2_high, 8'h00} + {8'h00, m2_low}) >> 10);

  // D: offset, dither, range
  assign position = {2'b00, d_scaled} + {{2{d_offset[21]}}, d_offset};
  assign round_up = dither < position[9:0];
  assign bin_wide = position[23:10] + {13'd0, round_up};
  assign in_range = bin_wide[13:11] == 3'b000;

  assign bank_request[0] = d_valid && in_range && !bin_wide[1];
  assign bank_request[1] = d_valid && in_range && bin_wide[1];

  // Dither generator x^10 + x^7 + 1, feedback into bit 0
  always_ff @(posedge lane_clk or negedge rst_n)
    if (!rst_n)
      dither <= 10'(INDEX + 1);
    else if (advance && d_valid)
      dither <= {dither[8:0], dither[9] ^ dither[6]};

  // Q: output register
  always_ff @(posedge lane_clk or negedge rst_n)
    if (!rst_n) begin
      out_event    <= '0;
      out_fresh    <= 1'b0;
      out_of_range <= '0;
    end else begin
      out_fresh    <= advance && d_valid && in_range;
      out_of_range <= d_event & {CHANNELS{advance && !in_range}};
      if (advance)
        out_event <= d_event & {CHANNELS{in_range}};
    end

  always_ff @(posedge lane_clk)
    if (advance && d_valid && in_range)
      out_bin <= bin_wide[10:0];

  assign hist_valid = out_event & {CHANNELS{out_fresh}};
  assign busy       = m1_event | m2_event | d_event | out_event;

  // Fixed latency from pop to the bank queue when the lane never holds
  pop_to_queue: assert property (@(posedge clk) disable iff (!rst_n)
    $past(|event_pop && !hold_pops, 4) && $past(advance, 3) && $past(advance, 2) && $past(advance && in_range, 1)
    |-> out_fresh && out_valid);

  // One event per lane and cycle
  single_pop: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(event_pop));

endmodule
