# ------------------------------------------------------------------
# crossings.sdc   Paths between the asynchronous clocks
# ------------------------------------------------------------------

# The clocks have no phase relation, and every path between two of them
# ends in a synchronizer, or carries Gray-coded or held data that one
# does. Hold is cut, and setup is replaced by the faster clock's period,
# so that the bits of a Gray pointer or a held word reach their
# synchronizers within one cycle of each other.

# Event FIFOs, counters, settings and soft resets
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks adc_dco] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_dco] -to [get_clocks core_clk]
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_dco]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_dco]

# SPI word handshake
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]

# BIST run level from the TAP, done and fail back to it
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks adc_dco]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks adc_dco]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks adc_dco] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks adc_dco] -to [get_clocks jtag_tck]
