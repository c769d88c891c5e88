# ------------------------------------------------------------------
# floorplan.tcl   Pad ring, core size and macro placement settings
# ------------------------------------------------------------------

# Pad ring outside the pads' own cells
set seal_ring_width    70.0
set south_pad_pitch    90.0
set core_margin        40.0

# Core size. The outline is fixed at RTL freeze: 283 rows of 3.78 um
# give the frozen netlist (762,845 um2 of cells with the scan flops,
# 941,606 um2 of macros) a starting utilization of 51.9%, the fewest
# whole rows that keep it at or below 52%. The floorplan reports the
# utilization that the current netlist gives on it, and stops where it
# leaves the band below.
set core_rows          283
set start_utilization  0.52
set utilization_band   {0.50 0.54}

# Pads by name stem (u_pad_STEM), west to east and south to north
set south_pads {
    adc_data_0 adc_data_1 adc_data_2 adc_data_3 adc_data_4 adc_data_5 adc_data_6 adc_or_0
    adc_data_7 adc_data_8 adc_data_9 adc_data_10 adc_data_11 adc_data_12 adc_data_13 adc_or_1
    vdd_south adc_dco vss_south
    adc_data_14 adc_data_15 adc_data_16 adc_data_17 adc_data_18 adc_data_19 adc_data_20 adc_or_2
    adc_data_21 adc_data_22 adc_data_23 adc_data_24 adc_data_25 adc_data_26 adc_data_27 adc_or_3
}
set north_pads {
    iovdd_north_0 iovss_north_0 vss_north_0 rst_n acq_gate iovdd_north_1 vss_north_1 core_clk
    vdd_north_0 spi_sck spi_cs_n spi_mosi spi_miso iovss_north_1 vdd_north_1
}
set west_pads {
    iovdd_west jtag_trst_n jtag_tms vdd_west jtag_tck vss_west jtag_tdi jtag_tdo iovss_west
}
set east_pads {
    iovdd_east vdd_east test_mode vss_east iovss_east
}
set pad_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Channel columns: ADC pads of each channel
set channel_pads {
    {adc_data_0 adc_data_1 adc_data_2 adc_data_3 adc_data_4 adc_data_5 adc_data_6 adc_or_0}
    {adc_data_7 adc_data_8 adc_data_9 adc_data_10 adc_data_11 adc_data_12 adc_data_13 adc_or_1}
    {adc_data_14 adc_data_15 adc_data_16 adc_data_17 adc_data_18 adc_data_19 adc_data_20 adc_or_2}
    {adc_data_21 adc_data_22 adc_data_23 adc_data_24 adc_data_25 adc_data_26 adc_data_27 adc_or_3}
}

# Macro rows: halo, capture band under the delay lines, channel inside
# each delay-line stack, and the least middle band for the core logic
set macro_halo         40.0
set capture_band       60.0
set delay_line_channel 120.0
set middle_band_min    200.0

# Routing tracks of the signal layers
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan flop swap, run before the core is sized
set scan_swap_script flow/scan_swap.tcl
