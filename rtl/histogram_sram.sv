// ------------------------------------------------------------------
// histogram_sram.sv   Calibration histogram macro with read register
// ------------------------------------------------------------------

module histogram_sram (
  input  logic        clk,

  // Functional port
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [15:0] data,
  output logic [15:0] q,

  // BIST port
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic        bist_value,
  output logic        bist_ones,
  output logic        bist_zeros
);

  logic [15:0] read_data;

  // Macro
  // The BIST clock shares the functional net because read timing is only characterized from the clock pins.
  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_write | bist_read),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({16{bist_value}}),
    .A_BIST_BM   ({16{1'b1}})
  );

  // Read register at the macro pins
  always_ff @(posedge clk)
    q <= read_data;

  // BIST compare
  assign bist_ones  = &q;
  assign bist_zeros = ~|q;

endmodule
