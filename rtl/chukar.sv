// ------------------------------------------------------------------
// chukar.sv   Chip top: pad ring around the core
// ------------------------------------------------------------------

module chukar (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        acq_gate,
  input  wire        test_mode,
  input  wire        adc_dco,
  input  wire [19:0] adc_data_in,
  inout  wire [7:0]  adc_data_io,
  input  wire [3:0]  adc_or,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        jtag_tck,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  output wire        jtag_tdo,
  input  wire        jtag_trst_n
);

  // Core side of the pads
  wire        core_clk_in;
  wire        rst_n_in;
  wire        acq_gate_in;
  wire        test_mode_in;
  wire        adc_dco_in;
  wire [27:0] adc_data_core;
  wire [3:0]  adc_or_in;
  wire        spi_sck_in;
  wire        spi_cs_n_in;
  wire        spi_mosi_in;
  wire        spi_miso_out;
  wire        jtag_tck_in;
  wire        jtag_tms_in;
  wire        jtag_tdi_in;
  wire        jtag_tdo_out;
  wire        jtag_tdo_enable;
  wire        jtag_trst_n_in;
  wire [7:0]  scan_out;
  wire        scan_out_enable;

  // South edge, west to east
  sg13g2_IOPadIn         u_pad_adc_data_0    (.pad(adc_data_in[0]), .p2c(adc_data_core[0]));
  sg13g2_IOPadIn         u_pad_adc_data_1    (.pad(adc_data_in[1]), .p2c(adc_data_core[1]));
  sg13g2_IOPadIn         u_pad_adc_data_2    (.pad(adc_data_in[2]), .p2c(adc_data_core[2]));
  sg13g2_IOPadIn         u_pad_adc_data_3    (.pad(adc_data_in[3]), .p2c(adc_data_core[3]));
  sg13g2_IOPadIn         u_pad_adc_data_4    (.pad(adc_data_in[4]), .p2c(adc_data_core[4]));
  sg13g2_IOPadIn         u_pad_adc_data_5    (.pad(adc_data_in[5]), .p2c(adc_data_core[5]));
  sg13g2_IOPadIn         u_pad_adc_data_6    (.pad(adc_data_in[6]), .p2c(adc_data_core[6]));
  sg13g2_IOPadIn         u_pad_adc_or_0      (.pad(adc_or[0]), .p2c(adc_or_in[0]));
  sg13g2_IOPadIn         u_pad_adc_data_7    (.pad(adc_data_in[7]), .p2c(adc_data_core[7]));
  sg13g2_IOPadIn         u_pad_adc_data_8    (.pad(adc_data_in[8]), .p2c(adc_data_core[8]));
  sg13g2_IOPadIn         u_pad_adc_data_9    (.pad(adc_data_in[9]), .p2c(adc_data_core[9]));
  sg13g2_IOPadIn         u_pad_adc_data_10   (.pad(adc_data_in[10]), .p2c(adc_data_core[10]));
  sg13g2_IOPadIn         u_pad_adc_data_11   (.pad(adc_data_in[11]), .p2c(adc_data_core[11]));
  sg13g2_IOPadIn         u_pad_adc_data_12   (.pad(adc_data_in[12]), .p2c(adc_data_core[12]));
  sg13g2_IOPadIn         u_pad_adc_data_13   (.pad(adc_data_in[13]), .p2c(adc_data_core[13]));
  sg13g2_IOPadIn         u_pad_adc_or_1      (.pad(adc_or[1]), .p2c(adc_or_in[1]));
  (* keep *)
  sg13g2_IOPadVdd        u_pad_vdd_south     ();
  sg13g2_IOPadIn         u_pad_adc_dco       (.pad(adc_dco), .p2c(adc_dco_in));
  (* keep *)
  sg13g2_IOPadVss        u_pad_vss_south     ();
  sg13g2_IOPadIn         u_pad_adc_data_14   (.pad(adc_data_in[14]), .p2c(adc_data_core[14]));
  sg13g2_IOPadIn         u_pad_adc_data_15   (.pad(adc_data_in[15]), .p2c(adc_data_core[15]));
  sg13g2_IOPadIn         u_pad_adc_data_16   (.pad(adc_data_in[16]), .p2c(adc_data_core[16]));
  sg13g2_IOPadIn         u_pad_adc_data_17   (.pad(adc_data_in[17]), .p2c(adc_data_core[17]));
  sg13g2_IOPadIn         u_pad_adc_data_18   (.pad(adc_data_in[18]), .p2c(adc_data_core[18]));
  sg13g2_IOPadIn         u_pad_adc_data_19   (.pad(adc_data_in[19]), .p2c(adc_data_core[19]));
  // adc_data_io[i] carries ADC data bit 20 + i, and scan_out[i] in test mode
  sg13g2_IOPadInOut4mA   u_pad_adc_data_20   (.pad(adc_data_io[0]), .c2p(scan_out[0]), .c2p_en(scan_out_enable), .p2c(adc_data_core[20]));
  sg13g2_IOPadIn         u_pad_adc_or_2      (.pad(adc_or[2]), .p2c(adc_or_in[2]));
  sg13g2_IOPadInOut4mA   u_pad_adc_data_21   (.pad(adc_data_io[1]), .c2p(scan_out[1]), .c2p_en(scan_out_enable), .p2c(adc_data_core[21]));
  sg13g2_IOPadInOut4mA   u_pad_adc_data_22   (.pad(adc_data_io[2]), .c2p(scan_out[2]), .c2p_en(scan_out_enable), .p2c(adc_data_core[22]));
  sg13g2_IOPadInOut4mA   u_pad_adc_data_23   (.pad(adc_data_io[3]), .c2p(scan_out[3]), .c2p_en(scan_out_enable), .p2c(adc_data_core[23]));
  sg13g2_IOPadInOut4mA   u_pad_adc_data_24   (.pad(adc_data_io[4]), .c2p(scan_out[4]), .c2p_en(scan_out_enable), .p2c(adc_data_core[24]));
  sg13g2_IOPadInOut4mA   u_pad_adc_data_25   (.pad(adc_data_io[5]), .c2p(scan_out[5]), .c2p_en(scan_out_enable), .p2c(adc_data_core[25]));
  sg13g2_IOPadInOut4mA   u_pad_adc_data_26   (.pad(adc_data_io[6]), .c2p(scan_out[6]), .c2p_en(scan_out_enable), .p2c(adc_data_core[26]));
  sg13g2_IOPadInOut4mA   u_pad_adc_data_27   (.pad(adc_data_io[7]), .c2p(scan_out[7]), .c2p_en(scan_out_enable), .p2c(adc_data_core[27]));
  sg13g2_IOPadIn         u_pad_adc_or_3      (.pad(adc_or[3]), .p2c(adc_or_in[3]));

  // North edge, west to east
  (* keep *)
  sg13g2_IOPadIOVdd      u_pad_iovdd_north_0 ();
  (* keep *)
  sg13g2_IOPadIOVss      u_pad_iovss_north_0 ();
  (* keep *)
  sg13g2_IOPadVss        u_pad_vss_north_0   ();
  sg13g2_IOPadIn         u_pad_rst_n         (.pad(rst_n), .p2c(rst_n_in));
  sg13g2_IOPadIn         u_pad_acq_gate      (.pad(acq_gate), .p2c(acq_gate_in));
  (* keep *)
  sg13g2_IOPadIOVdd      u_pad_iovdd_north_1 ();
  (* keep *)
  sg13g2_IOPadVss        u_pad_vss_north_1   ();
  sg13g2_IOPadIn         u_pad_core_clk      (.pad(core_clk), .p2c(core_clk_in));
  (* keep *)
  sg13g2_IOPadVdd        u_pad_vdd_north_0   ();
  sg13g2_IOPadIn         u_pad_spi_sck       (.pad(spi_sck), .p2c(spi_sck_in));
  sg13g2_IOPadIn         u_pad_spi_cs_n      (.pad(spi_cs_n), .p2c(spi_cs_n_in));
  sg13g2_IOPadIn         u_pad_spi_mosi      (.pad(spi_mosi), .p2c(spi_mosi_in));
  sg13g2_IOPadOut30mA    u_pad_spi_miso      (.pad(spi_miso), .c2p(spi_miso_out));
  (* keep *)
  sg13g2_IOPadIOVss      u_pad_iovss_north_1 ();
  (* keep *)
  sg13g2_IOPadVdd        u_pad_vdd_north_1   ();

  // West edge, south to north
  (* keep *)
  sg13g2_IOPadIOVdd      u_pad_iovdd_west    ();
  sg13g2_IOPadIn         u_pad_jtag_trst_n   (.pad(jtag_trst_n), .p2c(jtag_trst_n_in));
  sg13g2_IOPadIn         u_pad_jtag_tms      (.pad(jtag_tms), .p2c(jtag_tms_in));
  (* keep *)
  sg13g2_IOPadVdd        u_pad_vdd_west      ();
  sg13g2_IOPadIn         u_pad_jtag_tck      (.pad(jtag_tck), .p2c(jtag_tck_in));
  (* keep *)
  sg13g2_IOPadVss        u_pad_vss_west      ();
  sg13g2_IOPadIn         u_pad_jtag_tdi      (.pad(jtag_tdi), .p2c(jtag_tdi_in));
  sg13g2_IOPadTriOut16mA u_pad_jtag_tdo      (.pad(jtag_tdo), .c2p(jtag_tdo_out), .c2p_en(jtag_tdo_enable));
  (* keep *)
  sg13g2_IOPadIOVss      u_pad_iovss_west    ();

  // East edge, south to north
  (* keep *)
  sg13g2_IOPadIOVdd      u_pad_iovdd_east    ();
  (* keep *)
  sg13g2_IOPadVdd        u_pad_vdd_east      ();
  sg13g2_IOPadIn         u_pad_test_mode     (.pad(test_mode), .p2c(test_mode_in));
  (* keep *)
  sg13g2_IOPadVss        u_pad_vss_east      ();
  (* keep *)
  sg13g2_IOPadIOVss      u_pad_iovss_east    ();

  chukar_core u_core (
    .core_clk        (core_clk_in),
    .rst_n           (rst_n_in),
    .acq_gate        (acq_gate_in),
    .test_mode       (test_mode_in),
    .adc_dco         (adc_dco_in),
    .adc_data        (adc_data_core),
    .adc_or          (adc_or_in),
    .spi_sck         (spi_sck_in),
    .spi_cs_n        (spi_cs_n_in),
    .spi_mosi        (spi_mosi_in),
    .spi_miso        (spi_miso_out),
    .jtag_tck        (jtag_tck_in),
    .jtag_tms        (jtag_tms_in),
    .jtag_tdi        (jtag_tdi_in),
    .jtag_trst_n     (jtag_trst_n_in),
    .jtag_tdo        (jtag_tdo_out),
    .jtag_tdo_enable (jtag_tdo_enable),
    .scan_out        (scan_out),
    .scan_out_enable (scan_out_enable)
  );

endmodule
