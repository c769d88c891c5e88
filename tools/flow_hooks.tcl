# ------------------------------------------------------------------
# flow_hooks.tcl   Place-and-route options beyond OpenROAD's
# ------------------------------------------------------------------

# Hold repair pads only the ends that miss the margin. By default it
# also pads ends that meet it narrowly, which put about 1,000 delay cells
# in front of 814 loads for 23 missing ends on the global routes.
set ::hold_repair_options {-hold_missed_only}

# On the routed database no other cell moves
set ::eco_hold_options {-hold_missed_only -skip_cell_moves}
