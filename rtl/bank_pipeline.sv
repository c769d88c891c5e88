// ------------------------------------------------------------------
// bank_pipeline.sv   Read-modify-write pipeline of one spectrum bank
// ------------------------------------------------------------------

module bank_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_slot,

  // Stage Q requests
  input  logic        event_issue,
  input  logic [9:0]  event_bin,
  input  logic        readout_issue,
  input  logic [9:0]  readout_bin,
  input  logic        clearing,
  input  logic [8:0]  clear_address,

  // Status
  output logic        busy,
  output logic        counted,
  output logic        saturated,
  output logic        readout_valid,
  output logic [31:0] readout_data,

  // BIST port
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic        bist_value,
  output logic        bist_ones,
  output logic        bist_zeros
);

  // Macro inputs, stages R and W
  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [8:0]  mem_address;
  logic        mem_write_low;
  logic        mem_write_high;
  logic [31:0] mem_data;
  logic [63:0] mem_q;

  // Stage tags
  logic        r_event;
  logic        r_readout;
  logic        r_follows;
  logic        r_half;
  logic        l_event;
  logic        l_readout;
  logic        l_follows;
  logic [9:0]  l_bin;
  logic        u_event;
  logic        u_readout;
  logic        u_follows;
  logic [9:0]  u_bin;
  logic [9:0]  last_bin;

  logic        read_issue;
  logic [9:0]  read_bin;
  logic [31:0] read_word;
  logic [31:0] read_next;
  logic [31:0] forward_next;
  logic        forward;
  logic [31:0] result;
  logic        at_limit;

  function automatic logic [31:0] saturating_increment(input logic [31:0] value);
    return (&value) ? value : value + 32'd1;
  endfunction

  assign read_issue = event_issue || readout_issue;
  assign read_bin   = readout_issue ? readout_bin : event_bin;

  // U: increment, compare, select
  // An event that read in the slot right after another event of this bank read before that write, so it
  // takes the earlier result when the bins match. Both sources are incremented side by side, which keeps
  // the select off the path from the read register.
  assign read_word     = u_bin[0] ? mem_q[63:32] : mem_q[31:0];
  assign read_next     = saturating_increment(read_word);
  assign forward_next  = saturating_increment(mem_data);
  assign forward       = u_follows && (u_bin == last_bin);
  assign result        = forward ? forward_next : read_next;
  assign at_limit      = forward ? &mem_data : &read_word;

  // Macro enables
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
      mem_read   <= 1'b0;
    end else begin
      mem_enable <= read_issue || u_event || clearing;
      mem_write  <= !read_issue && (u_event || clearing);
      mem_read   <= read_issue;
    end

  // Macro address and data
  always_ff @(posedge clk)
    if (read_issue)
      mem_address <= read_bin[9:1];
    else if (u_event)
      mem_address <= u_bin[9:1];
    else if (clearing)
      mem_address <= clear_address;

  always_ff @(posedge clk)
    if (u_event) begin
      mem_data       <= result;
      mem_write_low  <= !u_bin[0];
      mem_write_high <= u_bin[0];
    end else if (clearing) begin
      mem_data       <= 32'd0;
      mem_write_low  <= 1'b1;
      mem_write_high <= 1'b1;
    end

  // Stage tags
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      r_event   <= 1'b0;
      r_readout <= 1'b0;
      r_follows <= 1'b0;
      l_event   <= 1'b0;
      l_readout <= 1'b0;
      l_follows <= 1'b0;
      u_event   <= 1'b0;
      u_readout <= 1'b0;
      u_follows <= 1'b0;
      counted   <= 1'b0;
      saturated <= 1'b0;
    end else begin
      r_event   <= event_issue;
      r_readout <= readout_issue;
      r_follows <= event_issue && l_event;
      l_event   <= r_event;
      l_readout <= r_readout;
      l_follows <= r_follows;
      u_event   <= l_event;
      u_readout <= l_readout;
      u_follows <= l_follows;
      counted   <= u_event;
      saturated <= u_event && at_limit;
    end

  always_ff @(posedge clk)
    if (read_issue)
      r_half <= read_bin[0];

  always_ff @(posedge clk)
    if (r_event || r_readout)
      l_bin <= {mem_address, r_half};

  always_ff @(posedge clk)
    if (l_event || l_readout)
      u_bin <= l_bin;

  always_ff @(posedge clk)
    if (u_event)
      last_bin <= u_bin;

  // Macro
  // Mask bit 1 writes that bit, so one half of the word changes.
  spectrum_sram u_sram (
    .clk         (clk),
    .enable      (mem_enable),
    .write       (mem_write),
    .read        (mem_read),
    .address     (mem_address),
    .data        ({mem_data, mem_data}),
    .mask        ({{32{mem_write_high}}, {32{mem_write_low}}}),
    .q           (mem_q),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_ones   (bist_ones),
    .bist_zeros  (bist_zeros)
  );

  assign busy          = mem_enable || l_event || l_readout || u_event || u_readout;
  assign readout_valid = u_readout;
  assign readout_data  = read_word;

  // Slots
  reads_in_read_slots: assert property (@(posedge clk) disable iff (!rst_n)
    read_issue |-> read_slot);
  writes_in_write_slots: assert property (@(posedge clk) disable iff (!rst_n)
    u_event |-> !read_slot && !read_issue);
  clear_alone: assert property (@(posedge clk) disable iff (!rst_n)
    clearing |-> !read_issue && !u_event && !l_event && !r_event);

  // Forwarding: an event that read in the slot after an earlier event of the same bin writes one more
  forwarding_rule: assert property (@(posedge clk) disable iff (!rst_n)
    counted && $past(counted, 2) && ({mem_address, mem_write_high} == $past({mem_address, mem_write_high}, 2))
    |-> mem_data == saturating_increment($past(mem_data, 2)));

endmodule
