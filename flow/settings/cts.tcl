# ------------------------------------------------------------------
# cts.tcl   Clock tree and post-tree repair settings
# ------------------------------------------------------------------

# Root gates: the library cell of every clock gate wrapper in the core
set root_gate_master  sg13g2_slgcp_1
set root_gate_pattern {u_core?*.u_cell}

# Distance between the root gates of one clock, each with its enable
# register beside it
set root_pitch 24.0

# Leaves: Liberty's fanout limit of 8 binds the tree too
set cluster_size      8
set buffer_distance   160.0
set max_skew          0.25

# Delay cells before the test clock muxes, by which the shift clock is
# matched to core_clk's tree, coarse to fine, each with a first guess of
# its slow delay
set test_delay_cells {
    sg13g2_dlygate4sd3_1  0.5
    sg13g2_dlygate4sd1_1  0.25
    sg13g2_buf_1          0.08
}

# Port registers: sign-off's bound around the mean clock arrival with
# macros in the design, the larger of 3% of the period and 0.5 ns, and
# the share of it that the tree keeps
set skew_ports        {spi_mosi spi_cs_n spi_miso}
set skew_share        0.03
set skew_floor        0.5
set skew_aim          0.6

# Capture band: the registers at the ADC pins, each channel's on its
# own branch of a trunk and leaf buffers from the channel's root gate
set capture_ports       {adc_data_in* adc_data_io* adc_or*}
set capture_pattern     {*.u_capture.*}
set capture_count       60
set capture_trunk_cell  sg13g2_buf_8
set capture_leaf_cell   sg13g2_buf_4

# SRAM clock pins ahead of the registers' mean arrival, slow corner
set sram_clock_advance 0.45

# Repair margins. Hold repair here only takes the worst misses down to
# the margin, because the placement's wire estimates read up to 0.3 ns
# more hold need than the extracted routes; the repair on the routed
# layout finishes the rest. Hold into the SRAMs needs about 0.1 ns more.
set setup_margin      0.05
set hold_margin       -0.15
set sram_hold_margin  0.1

# Hold uncertainty of the constraints, every mode
set hold_uncertainty  0.05
