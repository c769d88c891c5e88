# ------------------------------------------------------------------
# place.tcl   Placement settings
# ------------------------------------------------------------------

# Target density of the free core; no blockage or density limit beside SRAMs
set place_density 0.60

# Routability. The register file sits at the top of the middle channel,
# where its settings fan out to the four channels and the lanes' wires
# pass; at the placer's default aim of 1.0 its gcells overflowed Metal2
# and Metal3 by 24 tracks after placement and 38 to 71 after the tree.
# Cells swell where the placer's routes pass 60% of the capacity, more
# steeply than by default.
set route_aim         0.6
set swell_coefficient 4

# Scan chain stitching by location after global placement
set scan_stitch_script flow/scan_stitch.tcl
