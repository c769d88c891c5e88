# ------------------------------------------------------------------
# clock_tree_stopped_clock.sdc   Functional mode with jtag_tck held low
# ------------------------------------------------------------------

source constraints/func.sdc

# A constant on its port stops the clock before the first register
set_case_analysis 0 [get_ports jtag_tck]
