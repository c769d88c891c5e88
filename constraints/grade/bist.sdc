# ------------------------------------------------------------------
# bist.sdc   125 MHz grade, BIST mode
# ------------------------------------------------------------------

# core_clk at 8.0 ns; the crossings' and asynchronous inputs' max
# delays follow it
set ::core_clk_period 8.0

source constraints/bist.sdc
