// ------------------------------------------------------------------
// reset_x_tb.sv   Control outputs after reset, from unknown start
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  logic       core_clk = 0;
  logic       adc_dco = 0;
  logic       jtag_tck = 0;
  logic       rst_n = 0;
  logic       jtag_trst_n = 0;
  wire [27:0] adc_data;
  wire        spi_miso;
  wire        jtag_tdo;

  // Quiet inputs: SPI deselected, ADC at a fixed code, TAP idle
  assign adc_data = 28'h0A5_A5A5;

  chukar dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .acq_gate    (1'b0),
    .test_mode   (1'b0),
    .adc_dco     (adc_dco),
    .adc_data_in (adc_data[19:0]),
    .adc_data_io (adc_data[27:20]),
    .adc_or      (4'b0000),
    .spi_sck     (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n)
  );

  always #4.3475 core_clk = ~core_clk;
  always #10     adc_dco = ~adc_dco;
  always #25     jtag_tck = ~jtag_tck;

  // Probes on the pad cells that drive out, and on every macro; a
  // netlist run may add probes on named flip-flops
`ifdef RESET_X_EXTRA
  localparam int PROBES = 24 + `RESET_X_EXTRA;
  reset_x_extra u_extra ();
`else
  localparam int PROBES = 24;
`endif

  initial begin
    #500;
    rst_n = 1;
    jtag_trst_n = 1;

    // Synchronizers and gate enables settle, then every core cycle is sampled
    #2000;
    repeat (250) begin
      @(negedge core_clk);
      reset_x_pkg::sample = 1;
      @(posedge core_clk);
      reset_x_pkg::sample = 0;
    end
    if ($isunknown(spi_miso)) begin
      reset_x_pkg::unknown++;
      $display("RESET-X unknown spi_miso = %b", spi_miso);
    end

    $display("RESET-X %0d probes, %0d with unknown pins", reset_x_pkg::probes, reset_x_pkg::unknown);
    if (reset_x_pkg::probes != PROBES)
      $display("RESET-X FAIL: %0d probes bound, expected %0d", reset_x_pkg::probes, PROBES);
    else if (reset_x_pkg::unknown != 0)
      $display("RESET-X FAIL");
    else
      $display("RESET-X PASS");
    $finish;
  end

endmodule

// ------------------------------------------------------------------
// Probes
// ------------------------------------------------------------------

bind sg13g2_IOPadOut30mA reset_x_probe #(.WIDTH(1), .NAMES("c2p")) u_reset_x (.pins(c2p));
bind sg13g2_IOPadTriOut16mA reset_x_probe #(.WIDTH(2), .NAMES("c2p c2p_en")) u_reset_x (.pins({c2p, c2p_en}));
bind sg13g2_IOPadInOut4mA reset_x_probe #(.WIDTH(1), .NAMES("c2p_en")) u_reset_x (.pins(c2p_en));

bind RM_IHPSG13_1P_512x16_c2_bm_bist reset_x_probe #(
  .WIDTH(7),
  .NAMES("A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN")
) u_reset_x (
  .pins({A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN})
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist reset_x_probe #(
  .WIDTH(7),
  .NAMES("A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN")
) u_reset_x (
  .pins({A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN})
);

bind RM_IHPSG13_2P_256x16_c2_bm_bist reset_x_probe #(
  .WIDTH(14),
  .NAMES({"A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN ",
          "B_MEN B_WEN B_REN B_BIST_EN B_BIST_MEN B_BIST_WEN B_BIST_REN"})
) u_reset_x (
  .pins({A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
         B_MEN, B_WEN, B_REN, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN})
);
