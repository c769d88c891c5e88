# ------------------------------------------------------------------
# finish.tcl   Bond pad settings of the final stage
# ------------------------------------------------------------------

# Bond pads from the flow platform's views, in front of each pad cell:
# centred on its 80 um width, beyond its outer edge
set bond_pad_master bondpad_70x70
set bond_pad_lef    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
set bond_pad_offset {5.0 -70.0}
