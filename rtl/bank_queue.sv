// ------------------------------------------------------------------
// bank_queue.sv   Bank event queue with round-robin lane arbitration
// ------------------------------------------------------------------

module bank_queue #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Lane outputs aimed at this bank
  input  logic [LANES-1:0]      request,
  input  logic [LANES-1:0][9:0] request_bin,
  output logic [LANES-1:0]      taken,

  // Read issue in the bank's next read slot
  input  logic                  issue_allowed,
  output logic                  issue_valid,
  output logic [9:0]            issue_bin,

  output logic [LANES-1:0]      queued_lanes,
  output logic                  busy
);

  localparam int DEPTH        = 4;
  localparam int POINTER_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Entries, head at 0, always packed toward the head
  logic [DEPTH-1:0]             entry_valid;
  logic [DEPTH-1:0][9:0]        entry_bin;
  logic [DEPTH-1:0][LANES-1:0]  entry_lane;
  logic [POINTER_BITS-1:0]      pointer;

  logic                         pop;
  logic                         bypass_open;
  logic                         bypass;
  logic [POINTER_BITS-1:0]      bypass_lane;
  logic [POINTER_BITS-1:0]      last_lane;
  logic [2:0]                   used;
  logic [2:0]                   base;
  logic [2:0]                   pushes;
  logic [DEPTH-1:0][POINTER_BITS-1:0] push_lane;

  logic [DEPTH-1:0]             next_valid;
  logic [DEPTH-1:0][9:0]        next_bin;
  logic [DEPTH-1:0][LANES-1:0]  next_lane;

  // Occupancy
  always_comb begin
    used = 3'd0;
    for (int s = 0; s < DEPTH; s++)
      used = used + {2'b00, entry_valid[s]};
  end

  assign pop         = issue_allowed && entry_valid[0];
  assign bypass_open = issue_allowed && !entry_valid[0];
  assign base        = used - {2'b00, pop};

  // Round robin over the lanes
  // The first lane in turn may go straight to the read when the queue is empty; the others take free
  // entries in turn, and a lane that finds no entry holds its event.
  always_comb begin
    logic [POINTER_BITS:0] lane;
    taken       = '0;
    bypass      = 1'b0;
    bypass_lane = '0;
    last_lane   = pointer;
    pushes      = 3'd0;
    push_lane   = '0;
    for (int k = 0; k < LANES; k++) begin
      lane = {1'b0, pointer} + (POINTER_BITS + 1)'(k);
      if (lane >= (POINTER_BITS + 1)'(LANES))
        lane = lane - (POINTER_BITS + 1)'(LANES);
      if (request[lane[POINTER_BITS-1:0]]) begin
        if (bypass_open && !bypass) begin
          bypass      = 1'b1;
          bypass_lane = lane[POINTER_BITS-1:0];
          taken[lane[POINTER_BITS-1:0]] = 1'b1;
          last_lane   = lane[POINTER_BITS-1:0];
        end else if (pushes < 3'(DEPTH) - used) begin
          push_lane[pushes[1:0]] = lane[POINTER_BITS-1:0];
          pushes      = pushes + 3'd1;
          taken[lane[POINTER_BITS-1:0]] = 1'b1;
          last_lane   = lane[POINTER_BITS-1:0];
        end
      end
    end
  end

  // Issue
  assign issue_valid = pop || bypass;
  assign issue_bin   = pop ? entry_bin[0] : request_bin[bypass_lane];

  // Next entries: shift on pop, then append the pushes
  always_comb begin
    logic [2:0] offset;
    for (int s = 0; s < DEPTH; s++) begin
      if (pop && s < DEPTH - 1) begin
        next_valid[s] = entry_valid[s+1];
        next_bin[s]   = entry_bin[s+1];
        next_lane[s]  = entry_lane[s+1];
      end else if (pop) begin
        next_valid[s] = 1'b0;
        next_bin[s]   = entry_bin[s];
        next_lane[s]  = entry_lane[s];
      end else begin
        next_valid[s] = entry_valid[s];
        next_bin[s]   = entry_bin[s];
        next_lane[s]  = entry_lane[s];
      end
      offset = 3'(s) - base;
      if (3'(s) >= base && offset < pushes) begin
        next_valid[s] = 1'b1;
        next_bin[s]   = request_bin[push_lane[offset[1:0]]];
        next_lane[s]  = LANES'(1) << push_lane[offset[1:0]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_valid <= '0;
      pointer     <= '0;
    end else begin
      entry_valid <= next_valid;
      if (|taken)
        pointer <= (last_lane == POINTER_BITS'(LANES - 1)) ? '0 : last_lane + 1'b1;
    end

  always_ff @(posedge clk)
    if (pop || pushes != 3'd0) begin
      entry_bin  <= next_bin;
      entry_lane <= next_lane;
    end

  // Lanes waiting in this queue
  always_comb begin
    queued_lanes = '0;
    for (int s = 0; s < DEPTH; s++)
      if (entry_valid[s])
        queued_lanes = queued_lanes | entry_lane[s];
  end

  assign busy = entry_valid[0];

  // Entries stay packed toward the head
  packed_entries: assert property (@(posedge clk) disable iff (!rst_n)
    (entry_valid == 4'b0000) || (entry_valid == 4'b0001) || (entry_valid == 4'b0011)
    || (entry_valid == 4'b0111) || (entry_valid == 4'b1111));

endmodule
