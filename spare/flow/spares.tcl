# ------------------------------------------------------------------
# spares.tcl   Spare cell groups on the routed release 1.2 chip
# ------------------------------------------------------------------

source spare/flow/settings.tcl
if {[info exists ::env(FLOW_VARIANT)]} {
    source $::env(FLOW_VARIANT)/spare/settings.tcl
}
set ::clock_tree_built 1
set input_db $start_db
source flow/setup.tcl
source flow/settings/route.tcl
file mkdir $spare_dir/reports

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        dict set start_cells [$inst getName] [$inst getLocation]
    }
}

remove_fillers
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# ------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------

# Placed cells by the y of their row; macros and other tall cells apart
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set by_row [dict create]
set tall {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box getDY] == $row_height} {
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
    } else {
        lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Signal wires on the lowest layers, which a new cell's pins and
# obstructions would collide with, take their sites and a halo
set halo [expr {round($wire_halo_um * $units)}]
set row_bottom [[$block getCoreArea] yMin]
set shape [odb::dbShape]
set wire_blocks 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $blocking_layers} {
            continue
        }
        set x0 [expr {[$shape xMin] - $halo}]
        set x1 [expr {[$shape xMax] + $halo}]
        set first [expr {([$shape yMin] - $row_bottom) / $row_height}]
        set last [expr {([$shape yMax] - 1 - $row_bottom) / $row_height}]
        for {set row $first} {$row <= $last} {incr row} {
            dict lappend by_row [expr {$row_bottom + $row * $row_height}] [list $x0 $x1]
            incr wire_blocks
        }
    }
}
puts "SPARE: $wire_blocks wire blocks"

# Free runs of sites: row y, first x, end x, orientation
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc add_run {y x0 x1 origin orient} {
    global runs run_count site_width
    set x0 [expr {$origin + (($x0 - $origin + $site_width - 1) / $site_width) * $site_width}]
    set x1 [expr {$origin + (($x1 - $origin) / $site_width) * $site_width}]
    if {$x1 > $x0} {
        dict set runs [incr run_count] [list $y $x0 $x1 $orient]
    }
}
set runs [dict create]
set run_count 0
set free_sites 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set row_start [$box xMin]
    set row_end [$box xMax]
    set taken [expr {[dict exists $by_row $y] ? [dict get $by_row $y] : {}}]
    foreach other $tall {
        lassign $other x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > $y} {
            lappend taken [list $x0 $x1]
        }
    }
    set x $row_start
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span x0 x1
        set x0 [expr {max($x0, $row_start)}]
        set x1 [expr {min($x1, $row_end)}]
        if {$x1 <= $row_start || $x0 >= $row_end} {
            continue
        }
        if {$x0 > $x} {
            add_run $y $x $x0 $row_start [$row getOrient]
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < $row_end} {
        add_run $y $x $row_end $row_start [$row getOrient]
    }
}
dict for {id run} $runs {
    lassign $run y x0 x1
    incr free_sites [expr {($x1 - $x0) / $site_width}]
}
puts "SPARE: $free_sites free sites in [dict size $runs] runs"

# ------------------------------------------------------------------
# Placement in free sites
# ------------------------------------------------------------------

# Runs within reach of a place, searched for every cell of its group
proc runs_near {px py} {
    global runs search_reach units row_height
    set reach [expr {$search_reach * $units}]
    set near {}
    dict for {id run} $runs {
        lassign $run y x0 x1
        set dx [expr {$px < $x0 ? $x0 - $px : ($px > $x1 ? $px - $x1 : 0)}]
        set dy [expr {abs($y + $row_height / 2 - $py)}]
        if {$dx + $dy <= $reach} {
            lappend near $id
        }
    }
    return $near
}

# A cell into the nearest site run that holds it; the run is split
# around the cell
proc place_cell {inst px py} {
    global runs near run_count site_width row_height
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach id $near {
        lassign [dict get $runs $id] y x0 x1 orient
        if {$x1 - $x0 < $width} {
            continue
        }
        set x [expr {min(max($px - $width / 2, $x0), $x1 - $width)}]
        set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
        set distance [expr {abs($x + $width / 2 - $px) + abs($y + $row_height / 2 - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $id
            set best_distance $distance
            set best_x $x
        }
    }
    if {$best eq ""} {
        error "SPARE: no free site for [$inst getName]"
    }
    lassign [dict get $runs $best] y x0 x1 orient
    $inst setOrient $orient
    $inst setLocation $best_x $y
    $inst setPlacementStatus PLACED
    dict set runs $best [list $y $x0 $best_x $orient]
    dict set runs [incr run_count] [list $y [expr {$best_x + $width}] $x1 $orient]
    lappend near $run_count
}

# Free sites by square bin, to find room for a whole group
set bin [expr {round($bin_size * $units)}]
set free_by_bin [dict create]
dict for {id run} $runs {
    lassign $run y x0 x1
    for {set x $x0} {$x < $x1} {set x [expr {($x / $bin + 1) * $bin}]} {
        set stop [expr {min($x1, ($x / $bin + 1) * $bin)}]
        dict incr free_by_bin "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {($stop - $x) / $site_width}]
    }
}

# The bin nearest a place whose window of bins around it has the room
proc roomy_place {px py sites} {
    global free_by_bin bin window_bins
    set best ""
    dict for {key count} $free_by_bin {
        lassign $key column row
        set x [expr {$column * $bin + $bin / 2}]
        set y [expr {$row * $bin + $bin / 2}]
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best ne "" && $distance >= $best_distance} {
            continue
        }
        set room 0
        for {set i -$window_bins} {$i <= $window_bins} {incr i} {
            for {set j -$window_bins} {$j <= $window_bins} {incr j} {
                set other "[expr {$column + $i}] [expr {$row + $j}]"
                if {[dict exists $free_by_bin $other]} {
                    incr room [dict get $free_by_bin $other]
                }
            }
        }
        if {$room >= $sites} {
            set best [list $x $y]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "SPARE: no room for a group near $px $py"
    }
    return $best
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_cell {master_name name} {
    global block db
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "SPARE: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "SPARE: cannot create $name"
    }
    return $inst
}

# Ties for a list of pins, in runs of at most the fanout limit along x,
# each tie cell placed at the middle of its loads
proc tie_pins {group pins master kind} {
    global tie_fanout spare_prefix block tie_nets spare_cells
    set pins [lsort -integer -index 1 $pins]
    set index 0
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
        set loads [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
        set x 0
        set y 0
        foreach load $loads {
            set x [expr {$x + [lindex $load 1]}]
            set y [expr {$y + [lindex $load 2]}]
        }
        set name "$spare_prefix${group}_tie${kind}_$index"
        set tie [new_cell $master $name]
        place_cell $tie [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
        set net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm [expr {$kind eq "low" ? "L_LO" : "L_HI"}]] connect $net
        foreach load $loads {
            [lindex $load 0] connect $net
        }
        lappend tie_nets $net
        lappend spare_cells $tie
        lappend ::tie_loads($group) [llength $loads]
        incr index
    }
    return $index
}

set spare_cells {}
set tie_nets {}
set added [dict create]
set group_sites 0
foreach {master count low high} $spare_mix {
    incr group_sites [expr {$count * [[$db findMaster $master] getWidth] / $site_width}]
}
foreach master [list $tie_low_master $tie_high_master] {
    incr group_sites [expr {[[$db findMaster $master] getWidth] / $site_width}]
}
foreach {group x_um y_um} $spare_groups {
    lassign [roomy_place [expr {round($x_um * $units)}] [expr {round($y_um * $units)}] \
        [expr {round($group_room * $group_sites)}]] px py
    puts [format "SPARE: group %-16s at %7.1f %7.1f" $group [expr {$px / double($units)}] [expr {$py / double($units)}]]
    set near [runs_near $px $py]

    # Spares, widest first
    set cells {}
    foreach {master count low high} $spare_mix {
        set width [[$db findMaster $master] getWidth]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $master $index $width $low $high]
        }
    }
    set low_pins {}
    set high_pins {}
    foreach cell [lsort -integer -decreasing -index 2 $cells] {
        lassign $cell master index width low high
        set short [string map {sg13g2_ {}} $master]
        set inst [new_cell $master "$spare_prefix${group}_${short}_$index"]
        place_cell $inst $px $py
        lappend spare_cells $inst
        dict incr added "$group $master"
        lassign [center $inst] x y
        foreach pin $low {
            lappend low_pins [list [$inst findITerm $pin] $x $y]
        }
        foreach pin $high {
            lappend high_pins [list [$inst findITerm $pin] $x $y]
        }
    }

    # Ties of the group's own
    dict incr added "$group $tie_low_master" [tie_pins $group $low_pins $tie_low_master low]
    dict incr added "$group $tie_high_master" [tie_pins $group $high_pins $tie_high_master high]
    puts [format "SPARE: group %-16s tie loads %s" $group [join $::tie_loads($group) { }]]
}

# ------------------------------------------------------------------
# Cells added
# ------------------------------------------------------------------

set by_master [dict create]
set group_centers [dict create]
set lines {}
foreach {group x_um y_um} $spare_groups {
    set count 0
    set x 0.0
    set y 0.0
    set group_cells {}
    foreach inst $spare_cells {
        if {[string match "$spare_prefix${group}_*" [$inst getName]]} {
            lassign [center $inst] cell_x cell_y
            set x [expr {$x + $cell_x}]
            set y [expr {$y + $cell_y}]
            incr count
        }
    }
    set mix {}
    dict for {key cells} $added {
        lassign $key key_group master
        if {$key_group eq $group} {
            lappend mix "[string map {sg13g2_ {}} $master] $cells"
            dict incr by_master $master $cells
        }
    }
    dict set group_centers $group [list [expr {$x / $count}] [expr {$y / $count}]]
    lappend lines [format "group %-16s %3d cells at %7.1f %7.1f: %s" $group $count \
        [expr {$x / $count / $units}] [expr {$y / $count / $units}] [join $mix {, }]]
}
foreach line $lines {
    puts "SPARE: $line"
}
set total 0
dict for {master count} $by_master {
    puts [format "SPARE: %-18s %4d" $master $count]
    incr total $count
}
puts "SPARE: $total cells added in [expr {[llength $spare_groups] / 3}] groups, [llength $tie_nets] tie nets"

# ------------------------------------------------------------------
# Routes of the tie nets
# ------------------------------------------------------------------

global_route -end_incremental

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Marked once every pin is joined, since a dont_touch cell takes no new
# connection, supplies included
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

detailed_route \
    -output_drc $spare_dir/reports/spares_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
set antenna_violations [check_antennas -report_file $spare_dir/reports/spares_antenna.rpt]

set routed 0
foreach net $tie_nets {
    if {[$net getWire] ne "NULL"} {
        incr routed
    } else {
        puts "SPARE: tie net [$net getName] has no wire"
    }
}

# ------------------------------------------------------------------
# Clock, reset and scan enable access
# ------------------------------------------------------------------

# Clock of each chain flop, by its name without escapes, and of the
# unscanned units
set clock_of [dict create]
set channel [open $start_chains]
while {[gets $channel line] >= 0} {
    if {![string match "#*" $line]} {
        dict set clock_of [lindex $line 2] [lindex $line 3]
    }
}
close $channel
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern clock} $unscanned_clocks {
        if {![dict exists $clock_of $name] && [string match $pattern $name]} {
            dict set clock_of $name $clock
        }
    }
}

# Nets on the clock, reset and scan enable pins of the start flops
set access_nets [dict create]
foreach inst [$block getInsts] {
    if {[string match "$spare_prefix*" [$inst getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {pin kind} {CLK clock RESET_B reset SCE scan_enable} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {$kind eq "clock"} {
            if {![dict exists $clock_of $name]} {
                continue
            }
            set kind [dict get $clock_of $name]
        }
        dict set access_nets $kind [[$iterm getNet] getName] [$iterm getNet]
    }
}

# Per group and kind, the nearest net with fewer loads than the limit
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# The cell at the top of a net's tree, through buffers and inverters: a
# clock gate for a clock leaf, a synchronizer or a port for a reset
proc tree_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            set ports [lmap bterm [$net getBTerms] { $bterm getName }]
            return [expr {[llength $ports] ? "port [lindex $ports 0]" : "undriven"}]
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return [string map {\\ {}} [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return "undriven"
        }
    }
    return "too deep"
}

# Per group, kind and tree source, the nearest net with room within
# reach: a clock leaf takes at most leaf_room sinks before the join
set access_lines {}
set sources [dict create]
dict for {group center} $group_centers {
    lassign $center px py
    foreach kind [concat $leaf_clocks reset scan_enable] {
        set room [expr {$kind in $leaf_clocks ? $leaf_room : $tie_fanout - 1}]
        set best [dict create]
        foreach net [dict values [dict get $access_nets $kind]] {
            set count [loads $net]
            if {$count > $room} {
                continue
            }
            if {![dict exists $sources [$net getName]]} {
                dict set sources [$net getName] [tree_source $net]
            }
            set source [dict get $sources [$net getName]]
            foreach iterm [$net getITerms] {
                lassign [center [$iterm getInst]] x y
                set distance [expr {(abs($x - $px) + abs($y - $py)) / $units}]
                if {$distance > $access_reach} {
                    continue
                }
                if {![dict exists $best $source] || $distance < [lindex [dict get $best $source] 0]} {
                    dict set best $source [list $distance $count [$net getName]]
                }
            }
        }
        if {![dict size $best]} {
            lappend access_lines [format "%-16s %-11s none with room within %d um" $group $kind $access_reach]
        }
        foreach source [lsort [dict keys $best]] {
            lassign [dict get $best $source] distance count name
            lappend access_lines [format "%-16s %-11s %6.0f um  %d loads  %-28s under %s" $group $kind $distance \
                $count $name $source]
        }
    }
}
foreach line $access_lines {
    puts "SPARE: $line"
}

# ------------------------------------------------------------------
# Changes against the start
# ------------------------------------------------------------------

set moved {}
set removed {}
set present [dict create]
foreach inst [$block getInsts] {
    dict set present [$inst getName] $inst
}
dict for {name location} $start_cells {
    if {![dict exists $present $name]} {
        lappend removed $name
    } elseif {[[dict get $present $name] getLocation] ne $location} {
        lappend moved "$name $location [[dict get $present $name] getLocation]"
    }
}
set dont_touch_cells 0
foreach inst $spare_cells {
    incr dont_touch_cells [$inst isDoNotTouch]
}
set dont_touch_nets 0
foreach net $tie_nets {
    incr dont_touch_nets [$net isDoNotTouch]
}

set summary [open $spare_dir/reports/spares_summary.rpt w]
set figures [list \
    "cells added"          $total \
    "cells moved"          [llength $moved] \
    "cells removed"        [llength $removed] \
    "tie nets"             [llength $tie_nets] \
    "tie nets routed"      $routed \
    "dont_touch cells"     $dont_touch_cells \
    "dont_touch nets"      $dont_touch_nets \
    "router violations"    [detailed_route_num_drvs] \
    "antenna violations"   $antenna_violations]
foreach {label value} $figures {
    puts $summary [format "%-22s %d" $label $value]
    puts [format "SPARE: %-22s %d" $label $value]
}
puts $summary "\n# groups"
foreach line $lines {
    puts $summary $line
}
puts $summary "\n# cells by master"
dict for {master count} $by_master {
    puts $summary [format "%-18s %4d" $master $count]
}
puts $summary "\n# nearest net with room by group"
foreach line $access_lines {
    puts $summary $line
}
puts $summary "\n# cells moved"
foreach entry $moved {
    puts $summary $entry
}
close $summary

# A start cell that moved or went, or a tie net left open, stops the
# stage before any output is written
if {[llength $moved] > 0 || [llength $removed] > 0 || $routed != [llength $tie_nets]} {
    error "SPARE: [llength $moved] start cells moved, [llength $removed] removed,\
        $routed of [llength $tie_nets] tie nets routed"
}

file copy -force $start_chains $spare_dir/scan_chains.txt
write_db $spare_dir/6_final.odb
write_def $spare_dir/6_final.def
