# ------------------------------------------------------------------
# cts.tcl   Clock tree and post-tree repair settings
# ------------------------------------------------------------------

# Root gates: the library cell of every clock gate wrapper in the core
set root_gate_master  sg13g2_slgcp_1
set root_gate_pattern {u_core?*.u_cell}

# Leaves: Liberty's fanout limit of 8 binds the tree too
set cluster_size      8
set buffer_distance   160.0
set max_skew          0.25

# Delay cells before the test clock muxes, by which the shift clock is
# matched to core_clk's tree, and a first guess of their slow delay
set test_delay_cell   sg13g2_dlygate4sd3_1
set test_delay_step   0.5

# Port registers: sign-off's bound around the mean clock arrival with
# macros in the design, the larger of 3% of the period and 0.5 ns, and
# the share of it that the tree keeps
set skew_ports        {adc_data* adc_or* spi_mosi spi_cs_n spi_miso}
set skew_share        0.03
set skew_floor        0.5
set skew_aim          0.6

# Repair margins; hold into the SRAMs needs about 0.1 ns at sign-off
set setup_margin      0.05
set hold_margin       0.03
set sram_hold_margin  0.1

# Hold uncertainty of the constraints, every mode
set hold_uncertainty  0.05
