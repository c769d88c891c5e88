# ------------------------------------------------------------------
# time_base.tcl   Time base ECO on the routed release 1.1 chip
# ------------------------------------------------------------------

source eco/flow/settings.tcl
set ::clock_tree_built 1
set input_db $start_db
source flow/setup.tcl
source flow/modes.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/parasitics.tcl
file mkdir $eco_dir/reports

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

# Masters and places of the start cells, for the log
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Registers by their names without escapes or the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
        dict set registers $base $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "ECO: no register $name"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------
# Cone netlists
# ------------------------------------------------------------------

# Each cell of a synthesized cone as {master name {pin net ...}}
proc read_cone {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    set cells {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {![regexp {^(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
            continue
        }
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)} $body] {
            lappend pins $pin [string trimleft $net \\]
        }
        lappend cells [list $master [string trimleft $name \\] $pins]
    }
    if {[llength $cells] == 0} {
        error "ECO: no cells in $file"
    }
    return $cells
}

set time_base_cells [read_cone $time_base_cone]
set read_cells [read_cone $read_cone]

# Cells of one cone into the block. Ports in 'ports' join existing
# nets; pins on ports in 'trees' are left open and listed, to be joined
# to the nearest leaf of their tree once placed. Flops become scan flops
# with their scan input on their own output until stitched.
set new_insts {}
set new_flops {}
set tree_pins {}

proc add_cone {cells prefix ports trees scan_enable} {
    global block db scan_twins new_insts new_flops tree_pins
    set nets [dict create]
    foreach cell $cells {
        lassign $cell master_name name pins
        set scan [dict exists $scan_twins $master_name]
        if {$scan} {
            set master_name [dict get $scan_twins $master_name]
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "ECO: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master [escaped $prefix$name]]
        if {$inst eq "NULL"} {
            error "ECO: cannot create [escaped $prefix$name]"
        }
        lappend new_insts $inst
        foreach {pin net_name} $pins {
            set iterm [$inst findITerm $pin]
            if {[dict exists $trees $net_name]} {
                lappend tree_pins [list $iterm [dict get $trees $net_name]]
                continue
            }
            if {[dict exists $ports $net_name]} {
                set net [dict get $ports $net_name]
            } elseif {[dict exists $nets $net_name]} {
                set net [dict get $nets $net_name]
            } else {
                set net [odb::dbNet_create $block [escaped $prefix$net_name]]
                dict set nets $net_name $net
            }
            $iterm connect $net
        }
        if {$scan} {
            [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
            lappend tree_pins [list [$inst findITerm SCE] $scan_enable]
            lappend new_flops $inst
        }
    }
    return $nets
}

# ------------------------------------------------------------------
# Time base of each channel
# ------------------------------------------------------------------

# The cone reads the event builder's registers and the channel's shape,
# and counts into the core domain as the other channel counters do
set real_time_nets [dict create]
set live_time_nets [dict create]
foreach channel {0 1 2 3} {
    set unit "u_core/gen_channel\[$channel\].u_channel"
    set triggers_count [register $unit.u_triggers.count\[0\]]
    set triggers_last [register $unit.u_triggers.target_last\[0\]]
    set take [register $unit.u_shaper.take]

    set ports [dict create]
    dict set ports clear [pin_net [register $unit.clear_delayed] Q]
    dict set ports valid [pin_net [register $unit.u_shaper.valid\[6\]] Q]
    dict set ports restart [pin_net [register $unit.u_shaper.restart] Q]
    dict set ports settled [pin_net [register $unit.u_shaper.settled\[6\]] Q]
    dict set ports trigger [pin_net [register $unit.u_shaper.trigger\[6\]] Q]
    for {set bit 0} {$bit < 9} {incr bit} {
        dict set ports age\[$bit\] [pin_net [register $unit.u_shaper.u_event_builder.age\[$bit\]] Q]
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        dict set ports shape_k\[$bit\] [pin_net [register $unit.adc_shape_k\[$bit\]] Q]
        dict set ports shape_m\[$bit\] [pin_net [register $unit.adc_shape_m\[$bit\]] Q]
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        dict set ports real_time\[$bit\] [odb::dbNet_create $block [escaped "$unit.real_time\[$bit\]"]]
        dict set ports live_time\[$bit\] [odb::dbNet_create $block [escaped "$unit.live_time\[$bit\]"]]
        dict set real_time_nets $channel,$bit [dict get $ports real_time\[$bit\]]
        dict set live_time_nets $channel,$bit [dict get $ports live_time\[$bit\]]
    }

    # Clocks, resets and scan enable from the trees of like registers
    set trees [dict create]
    dict set trees adc_clk     [list CLK [pin_net $take CLK]]
    dict set trees adc_rst_n   [list RESET_B [pin_net $take RESET_B]]
    dict set trees core_clk    [list CLK [pin_net $triggers_count CLK]]
    dict set trees read_rst_n  [list RESET_B [pin_net $triggers_last RESET_B]]
    dict set trees count_rst_n [list RESET_B [pin_net $triggers_count RESET_B]]
    set scan_enable [list SCE [pin_net $triggers_count SCE]]

    add_cone $time_base_cells "$unit." $ports $trees $scan_enable
}

# ------------------------------------------------------------------
# Register read
# ------------------------------------------------------------------

# The SPI read data takes the time base in a decode cycle at 0x70 to
# 0x77 and keeps its start value otherwise
set host u_core/u_reg_file
set ports [dict create]
dict set ports state\[0\] [pin_net [register $host.state\[0\]] Q]
dict set ports state\[1\] [pin_net [register $host.state\[1\]] Q]
dict set ports access_write [pin_net [register $host.access_write] Q]
for {set bit 0} {$bit < 16} {incr bit} {
    dict set ports access_address\[$bit\] [pin_net [register $host.access_address\[$bit\]] Q]
}
set read_data {}
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register $host.spi_acknowledge_data\[$bit\]]
    lappend read_data $flop
    dict set ports data_in\[$bit\] [pin_net $flop D]
    dict set ports data_out\[$bit\] [odb::dbNet_create $block [escaped "$host.time_base_data\[$bit\]"]]
    foreach channel {0 1 2 3} {
        set index [expr {32 * $channel + $bit}]
        dict set ports real_time\[$index\] [dict get $real_time_nets $channel,$bit]
        dict set ports live_time\[$index\] [dict get $live_time_nets $channel,$bit]
    }
}
add_cone $read_cells "$host.time_base_read." $ports {} {}
for {set bit 0} {$bit < 32} {incr bit} {
    set iterm [[lindex $read_data $bit] findITerm D]
    $iterm disconnect
    $iterm connect [dict get $ports data_out\[$bit\]]
}

puts "ECO: [llength $new_insts] cells added, [llength $new_flops] of them scan flops"

# ------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell starts at its channel's counters and moves to the mean
# of the cells that its nets reach; the start cells stay where they are
set is_new [dict create]
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}
set position [dict create]
set neighbours [dict create]
foreach inst $new_insts {
    dict set position [$inst getName] [center [register u_core/u_reg_file.spi_acknowledge_data\[0\]]]
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $placement_net_pins} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others [$other getInst]
            }
        }
    }
    dict set neighbours [$inst getName] $others
}
for {set round 0} {$round < $placement_rounds} {incr round} {
    foreach inst $new_insts {
        set x 0.0
        set y 0.0
        set count 0
        foreach other [dict get $neighbours [$inst getName]] {
            if {[dict exists $is_new [$other getName]]} {
                lassign [dict get $position [$other getName]] other_x other_y
            } else {
                lassign [center $other] other_x other_y
            }
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr count
        }
        if {$count > 0} {
            dict set position [$inst getName] [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
        }
    }
}
foreach inst $new_insts {
    $inst setLocation {*}[dict get $position [$inst getName]]
    $inst setPlacementStatus PLACED
}

# The start cells are locked while the new ones spread into free sites
# around those places and are legalized
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -skip_initial_place -skip_io -density $placement_density
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Clock, reset and scan enable leaves
# ------------------------------------------------------------------

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# Root of a net's buffer tree, then every net below it that reaches a
# pin of the given name
proc tree_leaves {net pin} {
    while {1} {
        set source [driver $net]
        if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
            break
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
    set leaves {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq $pin} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

set tree_cache [dict create]
set leaf_loads [dict create]
set clock_nets [dict create]
foreach entry $tree_pins {
    lassign $entry iterm tree
    lassign $tree pin net
    set key [$net getName]
    if {![dict exists $tree_cache $key]} {
        set leaves {}
        foreach leaf [tree_leaves $net $pin] {
            set source [driver $leaf]
            lappend leaves [list $leaf [center [$source getInst]]]
        }
        if {[llength $leaves] == 0} {
            error "ECO: no leaf below [$net getName]"
        }
        dict set tree_cache $key $leaves
    }
    lassign [center [$iterm getInst]] x y
    set best ""
    set best_distance 0
    foreach leaf [dict get $tree_cache $key] {
        lassign $leaf leaf_net leaf_center
        set loads [expr {[dict exists $leaf_loads [$leaf_net getName]] ? [dict get $leaf_loads [$leaf_net getName]] : 0}]
        if {$loads >= $leaf_new_loads} {
            continue
        }
        lassign $leaf_center leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        foreach leaf [dict get $tree_cache $key] {
            lassign $leaf leaf_net leaf_center
            lassign $leaf_center leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf_net
                set best_distance $distance
            }
        }
    }
    $iterm connect $best
    dict incr leaf_loads [$best getName]
    if {$pin eq "CLK"} {
        dict set clock_nets [$best getName] $best
    }
}
puts "ECO: [llength $tree_pins] clock, reset and scan enable pins on [dict size $leaf_loads] leaf nets, [dict size $clock_nets] of them clocks"

# ------------------------------------------------------------------
# Scan stitching
# ------------------------------------------------------------------

# The chains as listed at the start
set chain_lines {}
set channel [open $start_chains]
while {[gets $channel line] >= 0} {
    lappend chain_lines $line
}
close $channel

# Flops of one tree go in as one run after the nearest chain flop on the
# same clock net set, so that no run crosses trees
proc clock_tree_net {inst} {
    return [[$inst findITerm CLK] getNet]
}

set insts_by_name [dict create]
foreach inst [$block getInsts] {
    dict set insts_by_name [string map {\\ {}} [$inst getName]] $inst
}

# Runs: new flops grouped by channel and clock domain
set runs [dict create]
foreach flop $new_flops {
    set name [string map {\\ {}} [$flop getName]]
    regexp {gen_channel\[(\d)\]} $name -> channel
    set clock_pins [[$flop findITerm CLK] getNet]
    set domain [expr {[string match *source_gray* $name] ? "adc" : "core"}]
    dict lappend runs "$channel $domain" $flop
}

set inserted [dict create]
dict for {run flops} $runs {
    lassign $run channel domain
    set leaves [dict create]
    foreach flop $flops {
        dict set leaves [[clock_tree_net $flop] getName] 1
    }
    set tree_key [expr {$domain eq "adc" ? "adc_dco rise" : "core_clk rise"}]

    # Anchor: a chain flop of this channel and tree whose next element
    # is a flop of the same clock, nearest the run's centre
    set x 0.0
    set y 0.0
    foreach flop $flops {
        lassign [center $flop] flop_x flop_y
        set x [expr {$x + $flop_x / [llength $flops]}]
        set y [expr {$y + $flop_y / [llength $flops]}]
    }
    set anchor ""
    set anchor_distance 0
    for {set index 0} {$index < [llength $chain_lines] - 1} {incr index} {
        set line [lindex $chain_lines $index]
        set next [lindex $chain_lines [expr {$index + 1}]]
        if {[string match "#*" $line] || [string match "#*" $next]} {
            continue
        }
        lassign $line chain order name clock edge
        lassign $next next_chain next_order next_name next_clock next_edge
        if {"$clock $edge" ne $tree_key || "$next_clock $next_edge" ne $tree_key} {
            continue
        }
        if {![string match "u_core/gen_channel\\\[$channel\\\].u_channel.*" $name]} {
            continue
        }
        set inst [dict get $insts_by_name $name]
        set next_inst [dict get $insts_by_name $next_name]
        if {![dict exists $leaves [[clock_tree_net $inst] getName]] && $domain eq "adc"} {
            continue
        }
        lassign [center $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$anchor eq "" || $distance < $anchor_distance} {
            set anchor $index
            set anchor_distance $distance
        }
    }
    if {$anchor eq ""} {
        error "ECO: no chain flop for channel $channel, $domain"
    }

    # Order from the anchor by nearest neighbour
    set anchor_inst [dict get $insts_by_name [lindex [lindex $chain_lines $anchor] 2]]
    set next_inst [dict get $insts_by_name [lindex [lindex $chain_lines [expr {$anchor + 1}]] 2]]
    set order {}
    set last $anchor_inst
    set left $flops
    while {[llength $left] > 0} {
        lassign [center $last] last_x last_y
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [center [lindex $left $index]] flop_x flop_y
            set distance [expr {abs($flop_x - $last_x) + abs($flop_y - $last_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set last [lindex $left $best]
        lappend order $last
        set left [lreplace $left $best $best]
    }

    # anchor -> run -> next: the run's first scan input takes the net
    # that fed the next flop, which then takes the run's last output
    set next_scan [$next_inst findITerm SCD]
    set feed [$next_scan getNet]
    foreach flop $order {
        set scan_in [$flop findITerm SCD]
        $scan_in disconnect
        $scan_in connect $feed
        set feed [[$flop findITerm Q] getNet]
    }
    $next_scan disconnect
    $next_scan connect $feed
    dict set inserted $anchor [lmap flop $order {
        string map {\\ {}} [$flop getName]
    }]
    puts "ECO: channel $channel $domain run of [llength $order] flops after [lindex [lindex $chain_lines $anchor] 2]"
}

# Chains after the ECO, with new orders and counts
set chains [dict create]
for {set index 0} {$index < [llength $chain_lines]} {incr index} {
    set line [lindex $chain_lines $index]
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line chain order name clock edge
    dict lappend chains $chain [list $name $clock $edge]
    if {[dict exists $inserted $index]} {
        foreach flop [dict get $inserted $index] {
            dict lappend chains $chain [list $flop $clock $edge]
        }
    }
}
set channel [open $eco_dir/scan_chains.txt w]
puts $channel "# chain order instance clock edge"
foreach line $chain_lines {
    if {![regexp {^# chain (\d+) (.*) flops \d+ lockups (\d+)$} $line -> chain ports lockups]} {
        continue
    }
    set members [dict get $chains $chain]
    puts $channel "# chain $chain $ports flops [expr {[llength $members] - $lockups}] lockups $lockups"
    set order 0
    foreach member $members {
        puts $channel "$chain $order [join $member { }]"
        incr order
    }
}
close $channel

# ------------------------------------------------------------------
# Global routes of the changed nets
# ------------------------------------------------------------------

proc touched_nets {insts} {
    set touched [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}

set rerouted [touched_nets [concat $new_insts $read_data]]
foreach flop $new_flops {
    foreach iterm [[[$flop findITerm SCD] getNet] getITerms] {
        dict set rerouted [[$iterm getNet] getName] [$iterm getNet]
    }
}
proc drop_wires {nets} {
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
drop_wires $rerouted
global_route -end_incremental
puts "ECO: [dict size $rerouted] nets routed again"

# ------------------------------------------------------------------
# Repair of the changed paths
# ------------------------------------------------------------------

# Electrical and setup repairs may size and buffer only the new cells
# and the nets that the ECO changed. Hold repair may also pad a start
# net, where the new loads on the clock leaves cost a path its margin;
# no start cell is sized or moved.
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $rerouted [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

estimate_parasitics -global_routing
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp
foreach net $held_nets {
    $net setDoNotTouch 0
}
repair_timing -hold -hold_margin $eco_hold_margin {*}$::eco_hold_options
foreach inst $held_cells {
    $inst setDoNotTouch 0
}

# The repairs' legalizer shifts neighbours of a new buffer by a site or
# two; those start cells go back, and the new cells are legalized
# around them
set locked {}
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend repaired $inst
    }
    if {[dict exists $start_cells $name]} {
        set start_place [lrange [dict get $start_cells $name] 1 2]
        if {$start_place ne [$inst getLocation]} {
            $inst setLocation {*}$start_place
            lappend repaired $inst
        }
    }
    if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set repair_nets [touched_nets $repaired]
drop_wires $repair_nets
global_route -end_incremental
set rerouted [dict merge $rerouted $repair_nets]
puts "ECO: [llength $repaired] cells added or sized by the repairs"

# ------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route \
    -output_drc $eco_dir/reports/time_base_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
set antenna_violations [check_antennas -report_file $eco_dir/reports/time_base_antenna.rpt]

# ------------------------------------------------------------------
# Changes against the start
# ------------------------------------------------------------------

# Fillers are counted apart: they keep their names by place, so a
# filler that gave way to a new cell is removed or made narrower
set changes [dict create added {} removed {} resized {} moved {}]
set filler_changes [dict create added 0 removed 0 resized 0]
set end_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set filler [string match sg13g2_fill_* $master]
    dict set end_cells $name 1
    if {![dict exists $start_cells $name]} {
        if {$filler} {
            dict incr filler_changes added
        } else {
            dict lappend changes added "$name $master"
        }
        continue
    }
    lassign [dict get $start_cells $name] start_master x y
    if {$start_master ne $master} {
        if {$filler} {
            dict incr filler_changes resized
        } else {
            dict lappend changes resized "$name $start_master $master"
        }
    }
    if {[list $x $y] ne [$inst getLocation]} {
        dict lappend changes moved "$name $x $y [$inst getLocation]"
    }
}
dict for {name entry} $start_cells {
    if {![dict exists $end_cells $name]} {
        if {[string match sg13g2_fill_* [lindex $entry 0]]} {
            dict incr filler_changes removed
        } else {
            dict lappend changes removed $name
        }
    }
}

set summary [open $eco_dir/reports/time_base_summary.rpt w]
set lines {}
foreach kind {added removed resized moved} {
    lappend lines [format "%-24s %d" "cells $kind" [llength [dict get $changes $kind]]]
}
foreach kind {added removed resized} {
    lappend lines [format "%-24s %d" "fillers $kind" [dict get $filler_changes $kind]]
}
lappend lines [format "%-24s %d" "nets routed again" [dict size $rerouted]]
lappend lines [format "%-24s %d" "router violations" [detailed_route_num_drvs]]
lappend lines [format "%-24s %d" "antenna violations" $antenna_violations]
foreach line $lines {
    puts $summary $line
    puts "ECO: $line"
}
foreach kind {added removed resized moved} {
    puts $summary "\n# cells $kind"
    foreach entry [dict get $changes $kind] {
        puts $summary $entry
    }
}
close $summary

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
