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

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# A register that resets to 1 sits in a flop that resets to 0 and holds
# its complement, so the cone takes its value through a new inverter
proc register_output {name} {
    global block db new_insts
    set inst [register $name]
    set net [pin_net $inst Q]
    set suffix [lindex [split [string map {\\ {}} [$inst getName]] $] end]
    if {![regexp {_[PN][PN]1[PN]?_$} $suffix] || ![regexp {dfrbpq} [[$inst getMaster] getName]]} {
        return $net
    }
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] [escaped "$name.invert"]]
    lappend new_insts $inverter
    lassign [center $inst] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set value [odb::dbNet_create $block [escaped "$name.value"]]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $value
    return $value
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
    dict set ports clear [register_output $unit.clear_delayed]
    dict set ports valid [register_output $unit.u_shaper.valid\[6\]]
    dict set ports restart [register_output $unit.u_shaper.restart]
    dict set ports settled [register_output $unit.u_shaper.settled\[6\]]
    dict set ports trigger [register_output $unit.u_shaper.trigger\[6\]]
    for {set bit 0} {$bit < 9} {incr bit} {
        dict set ports age\[$bit\] [register_output $unit.u_shaper.u_event_builder.age\[$bit\]]
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        dict set ports shape_k\[$bit\] [register_output $unit.adc_shape_k\[$bit\]]
        dict set ports shape_m\[$bit\] [register_output $unit.adc_shape_m\[$bit\]]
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
dict set ports state\[0\] [register_output $host.state\[0\]]
dict set ports state\[1\] [register_output $host.state\[1\]]
dict set ports access_write [register_output $host.access_write]
for {set bit 0} {$bit < 16} {incr bit} {
    dict set ports access_address\[$bit\] [register_output $host.access_address\[$bit\]]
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

proc tree_output {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
        return X
    } elseif {[regexp {^sg13g2_inv_} $master]} {
        return Y
    }
    return ""
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# A buffer or inverter tree from its root: each net with its depth and
# polarity below the root
proc tree_nets {net} {
    while {1} {
        set source [driver $net]
        if {$source eq "NULL" || [tree_output [$source getInst]] eq ""} {
            break
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
    set found [dict create]
    set pending [list [list $net 0 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net depth polarity
        dict set found [$net getName] [list $net $depth $polarity]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set output [tree_output $inst]
            if {[$iterm getIoType] eq "OUTPUT" || $output eq "" || [[$iterm getMTerm] getName] ne "A"} {
                continue
            }
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend pending [list $next [expr {$depth + 1}] [expr {$output eq "Y" ? 1 - $polarity : $polarity}]]
            }
        }
    }
    return $found
}

# Pins in groups of at most the fanout limit, by place: rows of the
# pins' bounding box in x order, then runs along each row
proc pin_groups {iterms size} {
    set placed {}
    foreach iterm $iterms {
        lassign [center [$iterm getInst]] x y
        lappend placed [list $iterm $x $y]
    }
    set count [expr {int(ceil([llength $placed] / double($size)))}]
    set rows [expr {max(1, int(round(sqrt($count))))}]
    set placed [lsort -real -index 2 $placed]
    set per_row [expr {int(ceil([llength $placed] / double($rows)))}]
    set groups {}
    for {set row 0} {$row < $rows} {incr row} {
        set members [lsort -real -index 1 [lrange $placed [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]]
        for {set index 0} {$index < [llength $members]} {incr index $size} {
            lappend groups [lmap entry [lrange $members $index [expr {$index + $size - 1}]] { lindex $entry 0 }]
        }
    }
    return $groups
}

# Each group gets a new driver, fed from the nearest net of the tree
# that has room. A clock group's driver is the tree's most common leaf
# driver, at the leaves' depth.
set new_drivers 0
proc attach_pins {iterms reference label} {
    global block db tree_fanout new_insts new_drivers
    set nets [tree_nets $reference]
    lassign [dict get $nets [$reference getName]] - depth polarity
    set source [driver $reference]
    set output [tree_output [$source getInst]]
    if {$label eq "clk" && $output ne ""} {
        set masters [dict create]
        dict for {name entry} $nets {
            lassign $entry net net_depth net_polarity
            if {$net_depth == $depth && $net_polarity == $polarity} {
                dict incr masters [[[[driver $net] getInst] getMaster] getName]
            }
        }
        set master [$db findMaster [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]]
        set group_size $::clock_group_size
        set parent_depth [expr {$depth - 1}]
        set parent_polarity [expr {$output eq "Y" ? 1 - $polarity : $polarity}]
    } elseif {$label eq "clk"} {
        error "ECO: clock net [$reference getName] is not driven by a buffer or inverter"
    } else {
        set master [$db findMaster $::tree_buffer]
        set group_size $tree_fanout
        set output X
        set parent_depth any
        set parent_polarity $polarity
    }

    # Clock sinks hang as deep as the reference's; reset and scan enable
    # trees are not balanced, so any net of the right polarity will do
    set parents {}
    dict for {name entry} $nets {
        lassign $entry net net_depth net_polarity
        if {($parent_depth eq "any" || $net_depth == $parent_depth) && $net_polarity == $parent_polarity} {
            set parent_driver [driver $net]
            lappend parents [list $net [center [$parent_driver getInst]]]
        }
    }
    if {[llength $parents] == 0} {
        error "ECO: $label: no net above [$reference getName]"
    }
    foreach group [pin_groups $iterms $group_size] {
        set x 0.0
        set y 0.0
        foreach iterm $group {
            lassign [center [$iterm getInst]] pin_x pin_y
            set x [expr {$x + $pin_x / [llength $group]}]
            set y [expr {$y + $pin_y / [llength $group]}]
        }
        set best ""
        foreach parent $parents {
            lassign $parent net parent_center
            if {[fanout $net] >= $tree_fanout} {
                continue
            }
            lassign $parent_center parent_x parent_y
            set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "ECO: $label: every net above [$reference getName] is full"
        }
        incr new_drivers
        set name "time_base_${label}_$new_drivers"
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        lappend new_insts $inst
        [$inst findITerm A] connect $best
        set net [odb::dbNet_create $block "${name}_net"]
        [$inst findITerm $output] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
    }
}

# Pins of one tree, one channel and one kind go in together
set tree_groups [dict create]
foreach entry $tree_pins {
    lassign $entry iterm tree
    lassign $tree pin net
    dict lappend tree_groups [$net getName] $iterm
    dict set tree_references [$net getName] [list $pin $net]
}
dict for {name iterms} $tree_groups {
    lassign [dict get $tree_references $name] pin net
    attach_pins $iterms $net [string tolower $pin]
}
puts "ECO: [llength $tree_pins] clock, reset and scan enable pins behind $new_drivers new tree drivers"

# New drivers next to their pins, in free sites
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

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

# Flops of one tree go in as one run after the nearest chain flop of the
# same channel and clock, so that no run crosses trees

set insts_by_name [dict create]
foreach inst [$block getInsts] {
    dict set insts_by_name [string map {\\ {}} [$inst getName]] $inst
}

# Runs: new flops grouped by channel and clock domain
set runs [dict create]
foreach flop $new_flops {
    set name [string map {\\ {}} [$flop getName]]
    regexp {gen_channel\[(\d)\]} $name -> channel
    set domain [expr {[string match *source_gray* $name] ? "adc" : "core"}]
    dict lappend runs "$channel $domain" $flop
}

set chain_lengths [dict create]
foreach line $chain_lines {
    if {[regexp {^# chain (\d+) .* flops (\d+) lockups} $line -> chain flops]} {
        dict set chain_lengths $chain $flops
    }
}
set inserted [dict create]
dict for {run flops} $runs {
    lassign $run channel domain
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
    set candidates {}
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
        lassign [center $inst] inst_x inst_y
        lappend candidates [list $index $chain [expr {abs($inst_x - $x) + abs($inst_y - $y)}]]
    }
    if {[llength $candidates] == 0} {
        error "ECO: no chain flop for channel $channel, $domain"
    }

    # The shortest chain that holds flops of this channel's tree takes
    # the run, at its flop nearest the run
    set anchor ""
    foreach candidate $candidates {
        lassign $candidate index chain distance
        set length [dict get $chain_lengths $chain]
        if {$anchor eq "" || $length < $anchor_length || ($length == $anchor_length && $distance < $anchor_distance)} {
            set anchor $index
            set anchor_length $length
            set anchor_distance $distance
            set anchor_chain $chain
        }
    }
    dict incr chain_lengths $anchor_chain [llength $flops]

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
