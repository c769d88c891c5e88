// ------------------------------------------------------------------
// event_fifo.sv   Asynchronous FIFO of eight events, Gray pointers
// ------------------------------------------------------------------

module event_fifo (
  // Write side
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_request,
  input  logic [15:0] write_data,
  output logic        full,

  // Read side
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [15:0] read_data,
  input  logic        read_pop
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [7:0][15:0] storage;
  logic [3:0]       write_pointer;
  logic [3:0]       write_pointer_next;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_seen;
  logic             write_accept;
  logic [3:0]       read_pointer;
  logic [3:0]       read_pointer_next;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_seen;

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------

  // full when the write pointer is one lap ahead of the read pointer
  assign full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_accept = write_request & ~full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      storage <= '0;
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      storage[write_pointer[2:0]] <= write_data;
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  synchronizer #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------

  // A word is read only after its write pointer has been synchronized,
  // so the storage is steady while the read side looks at it.
  assign read_valid = read_gray != write_gray_seen;
  assign read_data = storage[read_pointer[2:0]];
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop & read_valid) begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
    end
  end

  synchronizer #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

endmodule
