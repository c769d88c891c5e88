// ------------------------------------------------------------------
// sum_spectrum.sv   Sum spectrum banks with read-modify-write
// ------------------------------------------------------------------

module sum_spectrum #(
  parameter int LANES    = 4,
  parameter int CHANNELS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   clock_open,

  // Lanes
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][10:0] lane_bin,
  output logic [LANES-1:0]       lane_taken,
  input  logic [LANES-1:0][1:0]  lane_bank_request,
  input  logic [LANES-1:0]       lane_busy,
  input  logic [CHANNELS-1:0]    event_valid,
  output logic                   pop_enable,

  // Readout
  input  logic                   read_req,
  input  logic [10:0]            read_bin,
  output logic                   read_ack,
  output logic [31:0]            read_data,

  // Clear and status
  input  logic                   clear_req,
  input  logic                   acquiring,
  output logic                   clear_busy,
  output logic                   clear_refused,
  output logic                   back_end_empty,
  output logic                   counted,
  output logic                   saturated,

  // BIST port, shared by both banks
  input  logic                   bist_enable,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic [8:0]             bist_addr,
  input  logic                   bist_value,
  output logic [1:0]             bist_ones,
  output logic [1:0]             bist_zeros
);

  logic                         slot;
  logic [1:0]                   read_slot;
  logic [1:0]                   gate_enable;
  logic [1:0]                   bank_clk;

  logic                         readout_pending;
  logic [10:0]                  readout_bin;
  logic [1:0]                   readout_issue;
  logic [1:0]                   readout_wake;
  logic                         readout_zero;

  logic                         clearing;
  logic [8:0]                   clear_address;
  logic                         clear_accept;
  logic                         idle;

  logic [LANES-1:0][9:0]        request_bin;
  logic [1:0][LANES-1:0]        request;
  logic [1:0][LANES-1:0]        taken;
  logic [1:0][LANES-1:0]        queued_lanes;
  logic [1:0]                   lane_hit;
  logic [1:0]                   lane_announce;
  logic [1:0]                   issue_allowed;
  logic [1:0]                   issue_valid;
  logic [1:0][9:0]              issue_bin;
  logic [1:0]                   queue_busy;
  logic [1:0]                   bank_busy;
  logic [1:0]                   bank_counted;
  logic [1:0]                   bank_saturated;
  logic [1:0]                   readout_valid;
  logic [1:0][31:0]             readout_data;
  logic [1:0][LANES-1:0]        alone;
  logic [LANES-1:0]             holding;

  // Slots
  // Bank 0 reads in even cycles and writes in odd ones, bank 1 the other way round.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slot <= 1'b0;
    else
      slot <= !slot;

  assign read_slot = {!slot, slot};

  // Lane requests
  // A lane with an event queued at one bank holds its events for the other bank, so that the events of a
  // lane are written in order.
  always_comb
    for (int l = 0; l < LANES; l++) begin
      request_bin[l] = {lane_bin[l][10:2], lane_bin[l][0]};
      request[0][l]  = lane_valid[l] && !lane_bin[l][1] && !queued_lanes[1][l];
      request[1][l]  = lane_valid[l] && lane_bin[l][1] && !queued_lanes[0][l];
    end

  assign lane_taken = taken[0] | taken[1];
  assign holding    = lane_valid & ~lane_taken;

  always_comb
    for (int b = 0; b < 2; b++) begin
      lane_hit[b]      = 1'b0;
      lane_announce[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        lane_hit[b]      = lane_hit[b] || (lane_valid[l] && (lane_bin[l][1] == b[0]));
        lane_announce[b] = lane_announce[b] || lane_bank_request[l][b];
      end
    end

  // Readout
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      readout_pending <= 1'b0;
    else if (read_req)
      readout_pending <= 1'b1;
    else if (|readout_issue || readout_zero)
      readout_pending <= 1'b0;

  always_ff @(posedge clk)
    if (read_req)
      readout_bin <= read_bin;

  assign readout_issue[0] = readout_pending && !clearing && !readout_bin[1] && read_slot[0];
  assign readout_issue[1] = readout_pending && !clearing && readout_bin[1] && read_slot[1];
  assign readout_wake[0]  = (readout_pending && !readout_bin[1]) || (read_req && !read_bin[1]);
  assign readout_wake[1]  = (readout_pending && readout_bin[1]) || (read_req && read_bin[1]);

  // A readout during a clear returns the cleared value at once, since the clear holds every slot.
  assign readout_zero = readout_pending && clearing;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_ack <= 1'b0;
    else
      read_ack <= |readout_valid || readout_zero;

  always_ff @(posedge clk)
    if (readout_zero)
      read_data <= 32'd0;
    else if (readout_valid[1])
      read_data <= readout_data[1];
    else if (readout_valid[0])
      read_data <= readout_data[0];

  // Clear
  assign idle = !(|event_valid) && !(|lane_busy) && !(|queue_busy) && !(|bank_busy) && !clearing && !bist_enable;
  assign clear_accept = clear_req && !acquiring && idle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clearing       <= 1'b0;
      clear_address  <= 9'd0;
      clear_refused  <= 1'b0;
      back_end_empty <= 1'b0;
    end else begin
      clear_refused  <= clear_req && !clear_accept;
      back_end_empty <= idle;
      if (clear_accept) begin
        clearing      <= 1'b1;
        clear_address <= 9'd0;
      end else if (clearing) begin
        clearing      <= clear_address != 9'd511;
        clear_address <= clear_address + 9'd1;
      end
    end

  assign clear_busy = clearing;
  assign pop_enable = !clearing && !clear_accept;

  // Banks
  for (genvar b = 0; b < 2; b++) begin : gen_bank

    // Root gate, enable loaded from stage D of the lanes
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        gate_enable[b] <= 1'b0;
      else
        gate_enable[b] <= lane_announce[b] || lane_hit[b] || queue_busy[b] || bank_busy[b] || readout_wake[b]
                          || clear_accept || clearing || bist_enable;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    assign issue_allowed[b] = read_slot[b] && !readout_issue[b];

    bank_queue #(
      .LANES (LANES)
    ) u_queue (
      .clk           (bank_clk[b]),
      .rst_n         (rst_n),
      .request       (request[b]),
      .request_bin   (request_bin),
      .taken         (taken[b]),
      .issue_allowed (issue_allowed[b]),
      .issue_valid   (issue_valid[b]),
      .issue_bin     (issue_bin[b]),
      .queued_lanes  (queued_lanes[b]),
      .busy          (queue_busy[b])
    );

    bank_pipeline u_pipeline (
      .clk           (bank_clk[b]),
      .rst_n         (rst_n),
      .read_slot     (read_slot[b]),
      .event_issue   (issue_valid[b]),
      .event_bin     (issue_bin[b]),
      .readout_issue (readout_issue[b]),
      .readout_bin   ({readout_bin[10:2], readout_bin[0]}),
      .clearing      (clearing),
      .clear_address (clear_address),
      .busy          (bank_busy[b]),
      .counted       (bank_counted[b]),
      .saturated     (bank_saturated[b]),
      .readout_valid (readout_valid[b]),
      .readout_data  (readout_data[b]),
      .bist_enable   (bist_enable),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_addr     (bist_addr),
      .bist_value    (bist_value),
      .bist_ones     (bist_ones[b]),
      .bist_zeros    (bist_zeros[b])
    );

    // The gate passes every edge that the bank needs
    gate_open: assert property (@(posedge clk) disable iff (!rst_n)
      (lane_hit[b] || readout_issue[b] || clearing) |-> gate_enable[b]);

    // Latency: an event that meets no other work of its bank in stage Q is written within five cycles,
    // which with the four lane stages makes at most ten after the pop.
    for (genvar l = 0; l < LANES; l++) begin : gen_latency
      assign alone[b][l] = request[b] == (LANES'(1) << l) && !queue_busy[b] && !readout_wake[b] && !bist_enable;

      latency_read_slot: assert property (@(posedge clk) disable iff (!rst_n)
        $past(alone[b][l] && read_slot[b], 4) && !$past(holding[l], 5)
        |-> u_pipeline.counted && {u_pipeline.mem_address, u_pipeline.mem_write_high} == $past(request_bin[l], 4));

      latency_write_slot: assert property (@(posedge clk) disable iff (!rst_n)
        $past(alone[b][l] && !read_slot[b], 5) && !$past(holding[l], 6)
        |-> u_pipeline.counted && {u_pipeline.mem_address, u_pipeline.mem_write_high} == $past(request_bin[l], 5));
    end

  end

  assign clock_open = |gate_enable;
  assign counted    = |bank_counted;
  assign saturated  = |bank_saturated;

  // The two banks write in opposite cycles, so one counted pulse serves both
  one_count: assert property (@(posedge clk) disable iff (!rst_n)
    !(bank_counted[0] && bank_counted[1]));

  clear_without_traffic: assert property (@(posedge clk) disable iff (!rst_n)
    clearing |-> !(|lane_valid) && !(|queue_busy));

endmodule
