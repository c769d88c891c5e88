// ------------------------------------------------------------------
// sg13g2_IOPadIn.v   Input pad model whose core side is dumped
// ------------------------------------------------------------------

// A wave dump from Verilator never shows a change of the testbench's
// pin interface, nor of any net that merely aliases it, so a plain
// pass-through would leave the core_clk tree and every input without
// activity. The core side is computed through an XOR with a public zero,
// which no optimization removes, and is dumped.
module sg13g2_IOPadIn (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  input  wire pad,
  output wire p2c
);

  reg zero /*verilator public_flat_rw*/ = 1'b0;

  assign p2c = pad ^ zero;

endmodule
