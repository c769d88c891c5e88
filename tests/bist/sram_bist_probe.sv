// ------------------------------------------------------------------
// sram_bist_probe.sv   BIST accesses seen at each SRAM port
// ------------------------------------------------------------------

`timescale 1ns/1ps

module sram_bist_probe #(
  parameter int    ADDR_BITS = 9,
  parameter string PORT      = "A"
) (
  input logic                 clk,
  input logic                 enable,
  input logic                 select,
  input logic                 write,
  input logic                 read,
  input logic [ADDR_BITS-1:0] addr
);

  int      cycles;
  int      writes;
  int      reads;
  realtime first;
  realtime last;
  bit      seen [2**ADDR_BITS];

  always @(posedge clk)
    if (enable === 1'b1) begin
      cycles++;
      if (select === 1'b1 && (write === 1'b1 || read === 1'b1)) begin
        if (writes + reads == 0)
          first = $realtime;
        last = $realtime;
        if (write === 1'b1)
          writes++;
        if (read === 1'b1)
          reads++;
        if (!$isunknown(addr))
          seen[addr] = 1'b1;
      end
    end

  final begin
    int words;
    words = 0;
    foreach (seen[i])
      words += seen[i];
    $display("bist: macro %m port %s: %0d cycles enabled, %0d writes, %0d reads, %0d of %0d words, %.3f to %.3f us",
             PORT, cycles, writes, reads, words, 2**ADDR_BITS, first / 1us, last / 1us);
  end

endmodule

// Port A of every macro, and port B of the two-port delay lines
bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_bist_probe #(.ADDR_BITS(9), .PORT("A")) u_bist_probe_a (
  .clk(A_BIST_CLK), .enable(A_BIST_EN), .select(A_BIST_MEN), .write(A_BIST_WEN), .read(A_BIST_REN),
  .addr(A_BIST_ADDR));
bind RM_IHPSG13_1P_512x16_c2_bm_bist sram_bist_probe #(.ADDR_BITS(9), .PORT("A")) u_bist_probe_a (
  .clk(A_BIST_CLK), .enable(A_BIST_EN), .select(A_BIST_MEN), .write(A_BIST_WEN), .read(A_BIST_REN),
  .addr(A_BIST_ADDR));
bind RM_IHPSG13_2P_256x16_c2_bm_bist sram_bist_probe #(.ADDR_BITS(8), .PORT("A")) u_bist_probe_a (
  .clk(A_BIST_CLK), .enable(A_BIST_EN), .select(A_BIST_MEN), .write(A_BIST_WEN), .read(A_BIST_REN),
  .addr(A_BIST_ADDR));
bind RM_IHPSG13_2P_256x16_c2_bm_bist sram_bist_probe #(.ADDR_BITS(8), .PORT("B")) u_bist_probe_b (
  .clk(B_BIST_CLK), .enable(B_BIST_EN), .select(B_BIST_MEN), .write(B_BIST_WEN), .read(B_BIST_REN),
  .addr(B_BIST_ADDR));
