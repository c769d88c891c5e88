# ------------------------------------------------------------------
# pdn.tcl   Core supply grid fed from the pad ring
# ------------------------------------------------------------------

stage_settings pdn

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: ring and straps on the top metals, rails on Metal1. The ring
# joins the pad ring's core rails at each pad, and the five VDD and five
# VSS pads feed those rails.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 stripes across the macros' Metal4 pins, up to TopMetal1
define_pdn_grid -macro -name sram_grid -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch \
    -offset $sram_stripe_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
