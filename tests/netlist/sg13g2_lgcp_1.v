// ------------------------------------------------------------------
// sg13g2_lgcp_1.v   Clock gate model
// ------------------------------------------------------------------

module sg13g2_lgcp_1 (
  input  wire CLK,
  input  wire GATE,
  output wire GCLK
);

  reg enable;

  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;

endmodule
