# ------------------------------------------------------------------
# place.tcl   Placement settings
# ------------------------------------------------------------------

# Target density of the free core; no blockage or density limit beside SRAMs
set place_density 0.60

# Scan chain stitching by location after global placement
set scan_stitch_script flow/scan_stitch.tcl
