# ------------------------------------------------------------------
# func.sdc   125 MHz grade, functional mode
# ------------------------------------------------------------------

# core_clk at 8.0 ns; the crossings' and asynchronous inputs' max
# delays follow it
set ::core_clk_period 8.0

source constraints/func.sdc
