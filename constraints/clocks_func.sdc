# ------------------------------------------------------------------
# clocks_func.sdc   Clocks of the functional and BIST modes
# ------------------------------------------------------------------

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# A speed grade sets its own core period before this file is read
if {![info exists ::core_clk_period]} {
    set ::core_clk_period 8.695
}

# Clocks at their pads
create_clock -name core_clk -period $::core_clk_period [get_ports core_clk]
create_clock -name adc_dco  -period 20.0  [get_ports adc_dco]
create_clock -name spi_sck  -period 40.0  [get_ports spi_sck]
create_clock -name jtag_tck -period 50.0  [get_ports jtag_tck]

# Uncertainty
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6  [get_clocks adc_dco]
set_clock_uncertainty -setup 1.2  [get_clocks spi_sck]
set_clock_uncertainty -setup 1.2  [get_clocks jtag_tck]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Ideal before the tree, propagated after it
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
