# ------------------------------------------------------------------
# environment.sdc   Pin loads and on-chip variation
# ------------------------------------------------------------------

# Loads of the output pins in every mode: the host's SPI input, and a
# JTAG probe or the tester on the TDO trace
set_load 10.0 [get_ports {spi_miso jtag_tdo}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
