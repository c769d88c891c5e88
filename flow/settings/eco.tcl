# ------------------------------------------------------------------
# eco.tcl   Hold repair settings on the routed layout
# ------------------------------------------------------------------

# Margins against the flow's extraction, which reads within about
# 0.01 ns of sign-off's hold at the fast corner; into the SRAMs more
set eco_hold_margin       0.05
set eco_sram_hold_margin  0.1

# Hold uncertainty of the constraints, every mode
set hold_uncertainty      0.05
