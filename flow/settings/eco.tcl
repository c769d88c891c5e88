# ------------------------------------------------------------------
# eco.tcl   Hold repair settings on the routed layout
# ------------------------------------------------------------------

# Margins against the flow's extraction, whose hold at the ADC pins
# reads up to 0.03 ns better than sign-off's; into the SRAMs more
set eco_hold_margin       0.05
set eco_sram_hold_margin  0.1

# Hold uncertainty of the constraints, every mode
set hold_uncertainty      0.05
