# ------------------------------------------------------------------
# utilization.tcl   Standard cells and macros over the core area
# ------------------------------------------------------------------

source flow/settings/common.tcl

# A database, or a DEF read against the kit's views
set layout $::env(UTIL_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_masters {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    stage_settings finish
    read_lef $bond_pad_lef
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

# Fill and other physical-only cells are left out
set cell_area  0.0
set macro_area 0.0
set cells 0
set left_out 0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match spare_* [string map {\\ {}} [$inst getName]]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spares
        }
    } elseif {[string match CORE_* [$master getType]]} {
        incr left_out
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$cells == 0 || $core_area <= 0} {
    puts "UTILIZATION FAIL $layout: no cells or no core"
    exit 1
}

puts [format "%-28s %s" Layout $layout]
puts [format "%-28s %12.0f" "Core area (um2)" $core_area]
puts [format "%-28s %12.0f (%d cells)" "Standard cells (um2)" $cell_area $cells]
puts [format "%-28s %12.0f (%d cells)" "  of them spares (um2)" $spare_area $spares]
puts [format "%-28s %12.0f" "Macros (um2)" $macro_area]
puts [format "%-28s %12d" "Fill and other left out" $left_out]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "%-28s %11.2f%%" Utilization $utilization]

# UTIL_BAND, where given, is the band in percent that the figure must
# lie in
if {[info exists ::env(UTIL_BAND)] && $::env(UTIL_BAND) ne ""} {
    lassign $::env(UTIL_BAND) low high
    if {![string is double -strict $low] || ![string is double -strict $high] || $low >= $high} {
        puts "UTILIZATION FAIL band '$::env(UTIL_BAND)' is not two percentages"
        exit 1
    }
    if {$utilization < $low || $utilization > $high} {
        puts [format "UTILIZATION FAIL %.2f%% outside %s%% to %s%%" $utilization $low $high]
        exit 1
    }
    puts [format "UTILIZATION PASS %.2f%% within %s%% to %s%%" $utilization $low $high]
}
