// ------------------------------------------------------------------
// chip_pins.sv   Pins of the chip as driven by the testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

interface chip_pins;
  logic        core_clk;
  logic        rst_n;
  logic        acq_gate;
  logic        test_mode;
  logic        adc_dco;
  logic [27:0] adc_data;
  logic [3:0]  adc_or;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        jtag_tck;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_tdo;
  logic        jtag_trst_n;
endinterface
