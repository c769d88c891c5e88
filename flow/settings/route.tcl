# ------------------------------------------------------------------
# route.tcl   Global and detailed routing settings
# ------------------------------------------------------------------

# Global route capacity held back by layer. A crowded Metal2 slows the
# detailed router most, so it keeps the most room for pin access.
set layer_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}

# Antenna diodes, with a margin below the allowed ratios
set antenna_cell   sg13g2_antennanp
set antenna_margin 10

# Setup repair on the global routes, only where slack is negative
set route_setup_margin 0.0

# Plain fillers; the decap cells break Metal1 spacing beside some cells
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction rules of the flow's platform, correlated with sign-off's
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Capacitance of each extraction corner against the typical one, as in
# sign-off's parasitics
set capacitance_scale {
    slow 1.12
    typ  1.0
    fast 0.88
}
