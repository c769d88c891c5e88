# ------------------------------------------------------------------
# clocks_shift.sdc   Scan shift clock
# ------------------------------------------------------------------

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Shift clock at the core_clk pad
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# Uncertainty
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# Ideal before the tree, propagated after it
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
