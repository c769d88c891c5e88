// ------------------------------------------------------------------
// delay_line.sv   Two-port 256x16 macro as a circular delay
// ------------------------------------------------------------------

module delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  delay,
  input  logic        write_enable,
  input  logic [15:0] write_data,
  input  logic        read_enable,
  output logic [15:0] read_q,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  output logic        bist_ones,
  output logic        bist_zeros
);

  logic [7:0]  write_address;
  logic [7:0]  write_address_next;
  logic [7:0]  read_address;
  logic [15:0] read_data;
  logic [15:0] unused_port_a_data;

  // Pointers
  // The read address trails the write address by delay, so the word read
  // at an edge was written delay writes earlier and is never the one written.
  assign write_address_next = write_address + {7'd0, write_enable};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
    end else begin
      write_address <= write_address_next;
      read_address <= write_address_next - delay;
    end
  end

  // Macro: port A writes, port B reads, also under BIST
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_port_a_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({16{bist_value}}),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (16'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   ({16{1'b1}})
  );

  // Read data register at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= read_data;
    end
  end

  assign bist_ones = &read_q;
  assign bist_zeros = ~|read_q;

  // The macro has no conflict handling: a read of the word written on the
  // same edge is undefined in silicon.
  logic       port_a_enable;
  logic       port_b_enable;
  logic [7:0] port_a_address;
  logic [7:0] port_b_address;

  assign port_a_enable = bist_enable ? bist_write : write_enable;
  assign port_b_enable = bist_enable ? bist_read : read_enable;
  assign port_a_address = bist_enable ? bist_addr : write_address;
  assign port_b_address = bist_enable ? bist_addr : read_address;

  one_word_per_edge: assert property (
    @(posedge clk)
    !(port_a_enable && port_b_enable && (port_a_address == port_b_address))
  ) else $error("delay line: both ports address word %0d", port_a_address);

endmodule
