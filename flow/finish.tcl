# ------------------------------------------------------------------
# finish.tcl   Bond pads, ports and the final database and DEF
# ------------------------------------------------------------------

set ::clock_tree_built 1
set input_stage 5_2_eco
source flow/setup.tcl
stage_settings finish

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Ports as they stand before the bond pads
set port_pins [dict create]
foreach port [$block getBTerms] {
    dict set port_pins [$port getName] [$port getBPins]
}

# Bond pads on every signal and supply pad, none on corners and spacers.
# Each joins the net of its pad's bond pin, as it does in the GDS.
read_lef $bond_pad_lef
set pads {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match PAD* $type] && $type ne "PAD_SPACER"} {
        lappend pads [$inst getName]
    }
}
place_bondpad -bond $bond_pad_master -offset $bond_pad_offset {*}$pads
puts "Finish: [llength $pads] bond pads"

# A signal port keeps its one pin on its pad's bond pin, which the
# router's checker needs, and the pin goes down to the top signal layer
# of that same pin, to which sign-off holds signal ports. The bond pads
# added a second pin to each signal port, and ports of their own to the
# supplies.
set top_signal_layer [$tech findLayer [lindex [split $signal_layers -] 1]]
dict for {name pins} $port_pins {
    set port [$block findBTerm $name]
    foreach pin [$port getBPins] {
        if {$pin ni $pins} {
            odb::dbBPin_destroy $pin
        }
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne $top_signal_layer} {
                odb::dbBox_create $pin $top_signal_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                odb::dbBox_destroy $box
            }
        }
    }
}

# Final checks of the layout
check_placement -verbose
global_connect

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
