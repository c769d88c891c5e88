// ------------------------------------------------------------------
// gate_share_faults.v   Flops with known clock gating, 9 of 12 gated
// ------------------------------------------------------------------

module gate_share_faults (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  input  wire reset_n,
  input  wire d,
  output wire q
);

  wire gated_scan;
  wire gated_plain;
  wire buffered;
  wire inverted;
  wire restored;
  wire anded;
  wire [11:0] chain;

  // Library gates, then a buffer and an inverter pair
  sg13g2_slgcp_1 u_scan_gate (.CLK(clk), .GATE(enable), .SCE(test_enable), .GCLK(gated_scan));
  sg13g2_lgcp_1 u_plain_gate (.CLK(clk), .GATE(enable), .GCLK(gated_plain));
  sg13g2_buf_2 u_buffer (.A(gated_scan), .X(buffered));
  sg13g2_inv_1 u_inverter (.A(buffered), .Y(inverted));
  sg13g2_inv_1 u_restore (.A(inverted), .Y(restored));

  // Logic behind a gate does not count
  sg13g2_and2_1 u_and (.A(gated_plain), .B(enable), .X(anded));

  // Gated: four behind the buffer, two behind the inverter, three behind the plain gate
  sg13g2_dfrbpq_1 u_flop_0 (.CLK(buffered), .D(d), .RESET_B(reset_n), .Q(chain[0]));
  sg13g2_dfrbpq_1 u_flop_1 (.CLK(buffered), .D(chain[0]), .RESET_B(reset_n), .Q(chain[1]));
  sg13g2_dfrbpq_1 u_flop_2 (.CLK(restored), .D(chain[1]), .RESET_B(reset_n), .Q(chain[2]));
  sg13g2_dfrbpq_1 u_flop_3 (.CLK(restored), .D(chain[2]), .RESET_B(reset_n), .Q(chain[3]));
  sg13g2_dfrbpq_1 u_flop_4 (.CLK(inverted), .D(chain[3]), .RESET_B(reset_n), .Q(chain[4]));
  sg13g2_dfrbpq_1 u_flop_5 (.CLK(inverted), .D(chain[4]), .RESET_B(reset_n), .Q(chain[5]));
  sg13g2_dfrbpq_1 u_flop_6 (.CLK(gated_plain), .D(chain[5]), .RESET_B(reset_n), .Q(chain[6]));
  sg13g2_dfrbpq_1 u_flop_7 (.CLK(gated_plain), .D(chain[6]), .RESET_B(reset_n), .Q(chain[7]));
  sg13g2_dfrbpq_1 u_flop_8 (.CLK(gated_plain), .D(chain[7]), .RESET_B(reset_n), .Q(chain[8]));

  // Not gated: behind logic, and on the root clock
  sg13g2_dfrbpq_1 u_flop_9 (.CLK(anded), .D(chain[8]), .RESET_B(reset_n), .Q(chain[9]));
  sg13g2_dfrbpq_1 u_flop_10 (.CLK(clk), .D(chain[9]), .RESET_B(reset_n), .Q(chain[10]));
  sg13g2_dfrbpq_1 u_flop_11 (.CLK(clk), .D(chain[10]), .RESET_B(reset_n), .Q(chain[11]));

  assign q = chain[11];

endmodule
