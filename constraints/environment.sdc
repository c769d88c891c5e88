# ------------------------------------------------------------------
# environment.sdc   Board drivers, loads and on-chip variation
# ------------------------------------------------------------------

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports spi_miso]

# A JTAG header and probe on a short trace; the 16 mA cell's tables end
# at 10 pF
set_load 5.0 [get_ports jtag_tdo]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
