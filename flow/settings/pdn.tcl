# ------------------------------------------------------------------
# pdn.tcl   Power grid sizes
# ------------------------------------------------------------------

# Core ring between the core and the pads
set ring_width      10.0
set ring_spacing     5.0
set ring_offset      4.0

# Straps over the core
set strap_width      6.0
set strap_pitch     60.0
set strap_offset    30.0
set rail_width       0.44

# Cuts across each via stack from a rail up to a strap. A stack as wide
# as the strap blocks the vertical tracks of Metal2 and Metal4 over the
# strap's whole width at every row; a few cuts carry a rail's current.
set rail_via_columns 4

# Stripes over each SRAM, across its Metal4 supply pins
set sram_stripe_width   2.0
set sram_stripe_pitch  24.0
set sram_stripe_offset  6.0
