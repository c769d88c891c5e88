// ------------------------------------------------------------------
// peak_fitter.sv   Line centroids and gain/offset loop filter
// ------------------------------------------------------------------

module peak_fitter
  import chukar_pkg::CHANNELS;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  output logic                         clock_open,

  // Calibration settings
  input  logic [CHANNELS-1:0]          cal_enable,
  input  logic                         bist_active,
  input  logic [CHANNELS-1:0][23:0]    fit_count,
  input  logic [CHANNELS-1:0][3:0]     gain_shift,
  input  logic [CHANNELS-1:0][3:0]     offset_shift,
  input  logic [CHANNELS-1:0][8:0]     win1_lo,
  input  logic [CHANNELS-1:0][8:0]     win1_hi,
  input  logic [CHANNELS-1:0][8:0]     win2_lo,
  input  logic [CHANNELS-1:0][8:0]     win2_hi,
  input  logic [CHANNELS-1:0][16:0]    target1,
  input  logic [CHANNELS-1:0][16:0]    target2,
  input  logic [CHANNELS-1:0][23:0]    min_count,
  input  logic [CHANNELS-1:0][15:0]    gain,
  input  logic [CHANNELS-1:0][21:0]    offset,

  // Loop filter updates and results
  output logic [CHANNELS-1:0]          gain_update,
  output logic [15:0]                  gain_value,
  output logic [CHANNELS-1:0]          offset_update,
  output logic [21:0]                  offset_value,
  output logic [CHANNELS-1:0][16:0]    centroid1,
  output logic [CHANNELS-1:0][16:0]    centroid2,
  output logic [CHANNELS-1:0][7:0]     fit_done_count,
  output logic [CHANNELS-1:0]          fit_failed,

  // Histogram access
  input  logic [CHANNELS-1:0][23:0]    total_count,
  output logic [CHANNELS-1:0]          fit_hold,
  output logic [CHANNELS-1:0]          fit_read_req,
  output logic [8:0]                   fit_bin,
  input  logic [CHANNELS-1:0]          fit_read_ack,
  input  logic [CHANNELS-1:0][15:0]    fit_read_data,
  output logic [CHANNELS-1:0]          fit_clear_req,
  input  logic [CHANNELS-1:0]          fit_clear_done
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam logic [CHANNEL_BITS-1:0] LAST_CHANNEL = CHANNEL_BITS'(CHANNELS - 1);

  // Events already past the histogram's skip check are given this many cycles
  // to land before the first read, so that every fit sees a settled histogram.
  localparam logic [8:0] SETTLE_CYCLES = 9'd15;

  // 17 quotient bits, since S1 / S0 never exceeds 511
  localparam logic [8:0] DIVIDE_STEPS = 9'd16;

  typedef enum logic [3:0] {
    SCAN,
    SETTLE,
    STEP,
    WAIT,
    ACCUMULATE,
    DIVIDE,
    ERROR_TERM,
    SCALE,
    CLEAR_WAIT,
    REPORT
  } state_t;

  state_t                    state;
  logic [CHANNEL_BITS-1:0]   channel;
  logic                      window;
  logic [8:0]                bin_index;
  logic [24:0]               partial_sum;
  logic [41:0]               work;
  logic                      read_ack_q;
  logic [15:0]               read_data_q;
  logic                      clear_seen;
  logic [16:0]               first_centroid;
  logic                      first_fits;
  logic                      both_fit;
  logic signed [17:0]        error1;
  logic signed [17:0]        error2;
  logic signed [18:0]        gain_step;
  logic signed [21:0]        offset_step;

  logic                      open_request;
  logic                      fitter_clk;
  logic [CHANNELS-1:0]       count_reached;
  logic                      ready;
  logic [8:0]                window_lo;
  logic [8:0]                window_hi;
  logic                      window_fits;
  logic                      last_bin;
  logic [32:0]               moment_sum;
  logic [25:0]               trial;
  logic                      borrow;
  logic [24:0]               difference;
  logic                      quotient_bit;
  logic [41:0]               divided;
  logic signed [18:0]        error_difference;
  logic signed [19:0]        gain_sum;
  logic signed [22:0]        offset_sum;

  // Root gate
  // SCAN only turns the channel pointer until a channel is ready, so the
  // gate opens for a ready channel or a fit in progress.
  always_comb
    for (int c = 0; c < CHANNELS; c++)
      count_reached[c] = total_count[c] >= fit_count[c];

  assign open_request = (|(cal_enable & count_reached)) || (state != SCAN) || bist_active;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      clock_open <= 1'b0;
    else
      clock_open <= open_request;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_open),
    .test_enable (scan_en),
    .gated_clk   (fitter_clk)
  );

  // Channel selection
  assign ready     = cal_enable[channel] && count_reached[channel] && !bist_active;
  assign window_lo = window ? win2_lo[channel] : win1_lo[channel];
  assign window_hi = window ? win2_hi[channel] : win1_hi[channel];

  // Bins are read from hi down to lo, so partial_sum holds the sum of h[i] for
  // i >= bin_index. Adding it to the first moment once for every step
  // k = hi .. 1 counts each h[i] exactly i times. Below lo the steps add
  // partial_sum without a read.
  assign moment_sum = work[40:8] + {8'd0, partial_sum};
  assign last_bin   = (bin_index == '0);

  // An empty window has no centroid, so it fails even with MIN_COUNT at 0
  assign window_fits = (partial_sum >= {1'b0, min_count[channel]}) && (partial_sum != '0);

  // Restoring divide of {S1, 8'b0} by S0, one quotient bit a cycle. A trial
  // of 2^25 or more always exceeds S0, and then the 25-bit difference is exact.
  assign trial                = {work[41:17], work[16]};
  assign {borrow, difference} = {1'b0, trial[24:0]} - {1'b0, partial_sum};
  assign quotient_bit         = trial[25] || !borrow;
  assign divided              = {quotient_bit ? difference : trial[24:0], work[15:0], quotient_bit};

  // Loop filter. The new values are formed from GAIN and OFFSET as they stand
  // in the update cycle, so a host write one cycle earlier still gets the step.
  assign error_difference = 19'(error2) - 19'(error1);
  assign gain_sum         = $signed({4'd0, gain[channel]}) + 20'(gain_step);
  assign offset_sum       = 23'($signed(offset[channel])) + 23'(offset_step);

  always_comb begin
    if (gain_sum[19]) begin
      gain_value = 16'h0000;
    end else if (gain_sum[18:16] != 3'd0) begin
      gain_value = 16'hFFFF;
    end else begin
      gain_value = gain_sum[15:0];
    end
  end

  always_comb begin
    if (offset_sum[22] && !offset_sum[21]) begin
      offset_value = 22'h200000;
    end else if (!offset_sum[22] && offset_sum[21]) begin
      offset_value = 22'h1FFFFF;
    end else begin
      offset_value = offset_sum[21:0];
    end
  end

  // Histogram read data, registered at the input
  always_ff @(posedge fitter_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ack_q  <= 1'b0;
      read_data_q <= '0;
    end else begin
      read_ack_q <= fit_read_ack[channel];
      if (fit_read_ack[channel]) begin
        read_data_q <= fit_read_data[channel];
      end
    end
  end

  // Sequencer and datapath
  always_ff @(posedge fitter_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= SCAN;
      channel        <= '0;
      window         <= 1'b0;
      bin_index      <= '0;
      partial_sum    <= '0;
      work           <= '0;
      clear_seen     <= 1'b0;
      first_centroid <= '0;
      first_fits     <= 1'b0;
      both_fit       <= 1'b0;
      error1         <= '0;
      error2         <= '0;
      gain_step      <= '0;
      offset_step    <= '0;
      fit_hold       <= '0;
      fit_read_req   <= '0;
      fit_bin        <= '0;
      fit_clear_req  <= '0;
      gain_update    <= '0;
      offset_update  <= '0;
      fit_failed     <= '0;
      centroid1      <= '0;
      centroid2      <= '0;
      fit_done_count <= '0;
    end else begin
      fit_read_req  <= '0;
      fit_clear_req <= '0;
      gain_update   <= '0;
      offset_update <= '0;
      fit_failed    <= '0;

      if (fit_clear_done[channel]) begin
        clear_seen <= 1'b1;
      end

      case (state)
        SCAN: begin
          if (ready) begin
            fit_hold[channel] <= 1'b1;
            window            <= 1'b0;
            bin_index         <= SETTLE_CYCLES;
            clear_seen        <= 1'b0;
            state             <= SETTLE;
          end else if (cal_enable != '0) begin
            channel <= (channel == LAST_CHANNEL) ? '0 : channel + 1'b1;
          end
        end

        SETTLE: begin
          if (bin_index == '0) begin
            bin_index   <= window_hi;
            partial_sum <= '0;
            work        <= '0;
            state       <= STEP;
          end else begin
            bin_index <= bin_index - 1'b1;
          end
        end

        STEP: begin
          if (bin_index >= window_lo) begin
            fit_read_req[channel] <= 1'b1;
            fit_bin               <= bin_index;
            state                 <= WAIT;
          end else if (!last_bin) begin
            work[40:8] <= moment_sum;
            bin_index  <= bin_index - 1'b1;
          end else begin
            fit_clear_req[channel] <= window;
            bin_index              <= DIVIDE_STEPS;
            state                  <= DIVIDE;
          end
        end

        WAIT: begin
          if (read_ack_q) begin
            partial_sum <= partial_sum + {9'd0, read_data_q};
            state       <= ACCUMULATE;
          end
        end

        ACCUMULATE: begin
          if (!last_bin) begin
            work[40:8] <= moment_sum;
            bin_index  <= bin_index - 1'b1;
            state      <= STEP;
          end else begin
            fit_clear_req[channel] <= window;
            bin_index              <= DIVIDE_STEPS;
            state                  <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (bin_index != '0) begin
            work      <= divided;
            bin_index <= bin_index - 1'b1;
          end else if (!window) begin
            first_centroid <= divided[16:0];
            first_fits     <= window_fits;
            window         <= 1'b1;
            bin_index      <= win2_hi[channel];
            partial_sum    <= '0;
            work           <= '0;
            state          <= STEP;
          end else begin
            work     <= divided;
            both_fit <= first_fits && window_fits;
            state    <= ERROR_TERM;
          end
        end

        ERROR_TERM: begin
          error1 <= $signed({1'b0, target1[channel]}) - $signed({1'b0, first_centroid});
          error2 <= $signed({1'b0, target2[channel]}) - $signed({1'b0, work[16:0]});
          state  <= SCALE;
        end

        SCALE: begin
          gain_step   <= error_difference >>> gain_shift[channel];
          offset_step <= $signed({error1, 4'd0}) >>> offset_shift[channel];
          state       <= CLEAR_WAIT;
        end

        CLEAR_WAIT: begin
          if (clear_seen) begin
            fit_hold                <= '0;
            gain_update[channel]    <= both_fit;
            offset_update[channel]  <= both_fit;
            fit_failed[channel]     <= !both_fit;
            fit_done_count[channel] <= fit_done_count[channel] + 1'b1;
            if (both_fit) begin
              centroid1[channel] <= first_centroid;
              centroid2[channel] <= work[16:0];
            end
            state <= REPORT;
          end
        end

        // Report cycle
        default: begin
          channel <= (channel == LAST_CHANNEL) ? '0 : channel + 1'b1;
          state   <= SCAN;
        end
      endcase
    end
  end

endmodule
