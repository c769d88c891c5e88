// ------------------------------------------------------------------
// cal_histogram.sv   Calibration histogram of one channel
// ------------------------------------------------------------------

module cal_histogram (
  input  logic        core_clk,
  input  logic        clk,
  input  logic        rst_n,

  // Events
  input  logic        event_valid,
  input  logic [8:0]  event_bin,
  input  logic        hist_enable,
  output logic        skipped,

  // Readout
  input  logic        read_req,
  input  logic [8:0]  read_bin,
  output logic        read_ack,
  output logic [15:0] read_data,

  // Fitter access
  input  logic        fit_hold,
  input  logic        fit_read_req,
  input  logic [8:0]  fit_bin,
  output logic        fit_read_ack,
  output logic [15:0] fit_read_data,
  input  logic        fit_clear_req,
  output logic        fit_clear_done,
  input  logic        clear_all,
  output logic        clear_busy,
  output logic [23:0] total_count,

  output logic        busy,

  // BIST port
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic        bist_value,
  output logic        bist_ones,
  output logic        bist_zeros
);

  // Requests, on the request gate of the back end, so that no pulse is lost while the channel gate is closed
  logic [1:0]       queue_valid;
  logic [1:0][8:0]  queue_bin;
  logic [1:0]       queue_next_valid;
  logic [1:0][8:0]  queue_next_bin;
  logic             accept;
  logic             read_pending;
  logic [8:0]       read_address;
  logic             fit_pending;
  logic [8:0]       fit_address;
  logic             clear_pending;
  logic             clear_all_pending;
  logic             clearing_seen;

  // Pipeline, on the channel's gated clock
  logic             slot;
  logic             mem_enable;
  logic             mem_write;
  logic             mem_read;
  logic [8:0]       mem_address;
  logic [15:0]      mem_data;
  logic [15:0]      mem_q;
  logic             r_event;
  logic             r_readout;
  logic             r_fit;
  logic             r_follows;
  logic             l_event;
  logic             l_readout;
  logic             l_fit;
  logic             l_follows;
  logic [8:0]       l_address;
  logic             u_event;
  logic             u_readout;
  logic             u_fit;
  logic             u_follows;
  logic [8:0]       u_address;
  logic [8:0]       last_address;
  logic             clearing;
  logic             clear_every_cycle;
  logic [8:0]       clear_address;
  logic             clear_start;
  logic             clear_write;

  logic             issue_readout;
  logic             issue_fit;
  logic             issue_event;
  logic             read_issue;
  logic [8:0]       issue_address;
  logic             forward;
  logic [15:0]      read_next;
  logic [15:0]      forward_next;
  logic [15:0]      result;

  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    return (&value) ? value : value + 16'd1;
  endfunction

  // Event queue of two
  // An entry leaves when the pipeline shows its read in stage R, which also covers a closed gate.
  assign accept = event_valid && hist_enable && !fit_hold && !queue_valid[1];

  always_comb begin
    queue_next_valid = queue_valid;
    queue_next_bin   = queue_bin;
    if (r_event) begin
      queue_next_valid = {1'b0, queue_valid[1]};
      queue_next_bin[0] = queue_bin[1];
    end
    if (accept) begin
      if (!queue_next_valid[0]) begin
        queue_next_valid[0] = 1'b1;
        queue_next_bin[0]   = event_bin;
      end else begin
        queue_next_valid[1] = 1'b1;
        queue_next_bin[1]   = event_bin;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n)
    if (!rst_n) begin
      queue_valid <= 2'b00;
      skipped     <= 1'b0;
    end else begin
      queue_valid <= queue_next_valid;
      skipped     <= event_valid && !accept;
    end

  always_ff @(posedge core_clk)
    if (r_event || accept)
      queue_bin <= queue_next_bin;

  // Readout and fitter requests
  always_ff @(posedge core_clk or negedge rst_n)
    if (!rst_n) begin
      read_pending  <= 1'b0;
      fit_pending   <= 1'b0;
      clear_pending <= 1'b0;
      clear_all_pending <= 1'b0;
    end else begin
      read_pending  <= read_req || (read_pending && !r_readout);
      fit_pending   <= fit_read_req || (fit_pending && !r_fit);
      clear_pending <= fit_clear_req || clear_all || (clear_pending && !clearing);
      clear_all_pending <= clear_all || (clear_all_pending && !clearing);
    end

  always_ff @(posedge core_clk)
    if (read_req)
      read_address <= read_bin;

  always_ff @(posedge core_clk)
    if (fit_read_req)
      fit_address <= fit_bin;

  // Replies
  always_ff @(posedge core_clk or negedge rst_n)
    if (!rst_n) begin
      read_ack       <= 1'b0;
      fit_read_ack   <= 1'b0;
      clearing_seen  <= 1'b0;
      fit_clear_done <= 1'b0;
    end else begin
      read_ack       <= u_readout;
      fit_read_ack   <= u_fit;
      clearing_seen  <= clearing;
      fit_clear_done <= clearing_seen && !clearing;
    end

  always_ff @(posedge core_clk)
    if (u_readout)
      read_data <= mem_q;

  always_ff @(posedge core_clk)
    if (u_fit)
      fit_read_data <= mem_q;

  // Slots: reads when slot is 1 at the issue, writes in the cycles between
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slot <= 1'b0;
    else
      slot <= !slot;

  // Q: host readout first, then the fitter, then events
  assign issue_readout = slot && read_pending;
  assign issue_fit     = slot && !read_pending && fit_pending;
  assign issue_event   = slot && !read_pending && !fit_pending && queue_valid[0];
  assign read_issue    = issue_readout || issue_fit || issue_event;
  assign issue_address = read_pending ? read_address : fit_pending ? fit_address : queue_bin[0];

  // U: increment, compare, select
  assign read_next    = saturating_increment(mem_q);
  assign forward_next = saturating_increment(mem_data);
  assign forward      = u_follows && (u_address == last_address);
  assign result       = forward ? forward_next : read_next;

  // Clear through the write slots that events leave free
  // The spectrum clear holds every event, so its clear writes in every
  // cycle that no read takes and ends with the spectrum's, in 512 cycles.
  assign clear_start = clear_pending && !clearing;
  assign clear_write = clearing && (clear_every_cycle ? !read_issue && !u_event : !slot && !u_event);
  assign clear_busy  = clear_all_pending || (clearing && clear_every_cycle);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clearing          <= 1'b0;
      clear_every_cycle <= 1'b0;
      clear_address     <= 9'd0;
      total_count       <= 24'd0;
    end else begin
      if (clear_start) begin
        clearing          <= 1'b1;
        clear_every_cycle <= clear_all_pending;
        clear_address     <= 9'd0;
      end else if (clear_write) begin
        clearing      <= clear_address != 9'd511;
        clear_address <= clear_address + 9'd1;
      end
      if (clear_start)
        total_count <= 24'd0;
      else if (u_event && !(&total_count))
        total_count <= total_count + 24'd1;
    end

  // Macro inputs
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
      mem_read   <= 1'b0;
    end else begin
      mem_enable <= read_issue || u_event || clear_write;
      mem_write  <= u_event || clear_write;
      mem_read   <= read_issue;
    end

  always_ff @(posedge clk)
    if (read_issue)
      mem_address <= issue_address;
    else if (u_event)
      mem_address <= u_address;
    else if (clear_write)
      mem_address <= clear_address;

  always_ff @(posedge clk)
    if (u_event)
      mem_data <= result;
    else if (clear_write)
      mem_data <= 16'd0;

  // Stage tags
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      r_event   <= 1'b0;
      r_readout <= 1'b0;
      r_fit     <= 1'b0;
      r_follows <= 1'b0;
      l_event   <= 1'b0;
      l_readout <= 1'b0;
      l_fit     <= 1'b0;
      l_follows <= 1'b0;
      u_event   <= 1'b0;
      u_readout <= 1'b0;
      u_fit     <= 1'b0;
      u_follows <= 1'b0;
    end else begin
      r_event   <= issue_event;
      r_readout <= issue_readout;
      r_fit     <= issue_fit;
      r_follows <= issue_event && l_event;
      l_event   <= r_event;
      l_readout <= r_readout;
      l_fit     <= r_fit;
      l_follows <= r_follows;
      u_event   <= l_event;
      u_readout <= l_readout;
      u_fit     <= l_fit;
      u_follows <= l_follows;
    end

  always_ff @(posedge clk)
    if (r_event || r_readout || r_fit)
      l_address <= mem_address;

  always_ff @(posedge clk)
    if (l_event || l_readout || l_fit)
      u_address <= l_address;

  always_ff @(posedge clk)
    if (u_event)
      last_address <= u_address;

  // Macro
  histogram_sram u_sram (
    .clk         (clk),
    .enable      (mem_enable),
    .write       (mem_write),
    .read        (mem_read),
    .address     (mem_address),
    .data        (mem_data),
    .q           (mem_q),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_ones   (bist_ones),
    .bist_zeros  (bist_zeros)
  );

  assign busy = queue_valid[0] || read_pending || fit_pending || clear_pending || clearing || mem_enable
                || l_event || l_readout || l_fit || u_event || u_readout || u_fit || bist_enable;

  // Forwarding: an event that read in the slot after an earlier event of the same bin writes one more
  forwarding_rule: assert property (@(posedge clk) disable iff (!rst_n)
    $past(u_event, 1) && $past(u_event, 3) && $past(u_address, 1) == $past(u_address, 3)
    |-> mem_data == saturating_increment($past(mem_data, 2)));

  writes_in_write_slots: assert property (@(posedge clk) disable iff (!rst_n)
    u_event |-> !slot);

endmodule
