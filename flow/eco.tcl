# ------------------------------------------------------------------
# eco.tcl   Hold repair on the routed and extracted layout
# ------------------------------------------------------------------

set ::clock_tree_built 1
set input_stage 5_route
source flow/setup.tcl
source flow/modes.tcl
stage_settings route
stage_settings eco
source flow/parasitics.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------
# Hold on the extracted wires
# ------------------------------------------------------------------

proc hold_summary {label} {
    foreach corner [dict keys $::corner_libs] {
        puts [format "ECO: %-6s %-5s hold %7.3f ns, setup %7.3f ns" $label $corner \
            [worst_slack -min -corner $corner] [worst_slack -max -corner $corner]]
    }
}

proc delay_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_dly* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

extract_corners $build_dir/5_2_eco_before.spef
hold_summary before
set delay_cells_before [delay_cells]

# More hold margin into the SRAMs alone, as in the repair behind the tree
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked] || [string match *_CLK [[$iterm getMTerm] getName]]} {
                lappend sram_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}

# Masters before the repair, so that new and resized cells are known
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_sram_hold_margin - $eco_hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $eco_hold_margin {*}$::eco_hold_options
unset_clock_uncertainty -hold $sram_clock_pins

# Only new cells are legalized; the rest keep their routed places
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net on a new or resized cell are routed again
set touched [dict create]
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr new_cells
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized_cells
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $new_cells new cells, $resized_cells resized, [dict size $touched] nets routed again"
global_route -end_incremental

# ------------------------------------------------------------------
# Fill and detailed route of the changed nets
# ------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route \
    -output_drc $build_dir/reports/5_2_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
set antenna_violations [check_antennas -report_file $build_dir/reports/5_2_eco_antenna.rpt]

extract_corners $build_dir/5_2_eco_after.spef
hold_summary after

set summary [open $build_dir/reports/5_2_eco_summary.rpt w]
puts $summary "new cells               $new_cells"
puts $summary "resized cells           $resized_cells"
puts $summary "nets routed again       [dict size $touched]"
puts $summary "delay cells before      $delay_cells_before"
puts $summary "delay cells after       [delay_cells]"
puts $summary "router violations       [detailed_route_num_drvs]"
puts $summary "antenna violations      $antenna_violations"
foreach corner [dict keys $corner_libs] {
    puts $summary [format "hold %-6s             %.3f ns" $corner [worst_slack -min -corner $corner]]
    puts $summary [format "setup %-6s            %.3f ns" $corner [worst_slack -max -corner $corner]]
}
close $summary

# The database and DEF are written before the bond pads go on
write_db $build_dir/5_2_eco.odb
write_def $build_dir/5_2_eco.def
