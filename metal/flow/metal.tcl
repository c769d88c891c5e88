# ------------------------------------------------------------------
# metal.tcl   Release 1.4 fix in metal on the spare layout
# ------------------------------------------------------------------

source metal/flow/settings.tcl
set ::clock_tree_built 1
set input_db $start_db
source flow/setup.tcl
source flow/settings/route.tcl
file mkdir $metal_dir/reports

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

# Every cell, fillers included, with its master, place and orientation
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Registers by their names without the flip-flop suffix
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
        dict set registers $base $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "METAL: no register $name"
    }
    return [dict get $::registers $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "METAL: no cell $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "METAL: no net $name"
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "METAL: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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

# Nearest pin of a net to a point
proc net_distance {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set d [distance [center [$iterm getInst]] $point]
        if {$best eq "" || $d < $best} {
            set best $d
        }
    }
    return $best
}

proc um {value} {
    return [format "%.1f" [expr {$value / double($::units)}]]
}

# ------------------------------------------------------------------
# Pin changes
# ------------------------------------------------------------------

# Every pin that the fix moves, with its old and new net; the nets on
# both sides lose their wires and are routed again
set changes {}
set changed_nets [dict create]
set used_spares [dict create]
set start_pins {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::changed_nets [$net getName] $net
    }
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "METAL: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    touch $old
    touch $net
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    lappend ::changes [list [$inst getName] $pin $old_name [$net getName]]
    if {![string match "$::spare_prefix*" [$inst getName]]} {
        lappend ::start_pins "[$inst getName]/$pin"
    }
}

proc new_net {name {type SIGNAL}} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "METAL: cannot create net $name"
    }
    $net setSigType $type
    touch $net
    return $net
}

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

# A spare is free while every input is on a tie net of its group
proc tied {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match "$::spare_prefix*_tie*_net" [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

# The free spare of a master in a group nearest to a point
proc take_spare {group master point} {
    set best ""
    set short [string map {sg13g2_ {}} $master]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match "$::spare_prefix${group}_${short}_*" $name] || [dict exists $::used_spares $name]} {
            continue
        }
        if {[[$inst getMaster] getName] ne $master || ![tied $inst]} {
            continue
        }
        set d [distance [center $inst] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "METAL: no free $master in group $group"
    }
    dict set ::used_spares [$best getName] $best
    $best setDoNotTouch 0
    return $best
}

# A tie net of a group, low or high, nearest to a point with room
proc tie_net {group kind point} {
    set best ""
    foreach net [$::block getNets] {
        if {![string match "$::spare_prefix${group}_tie${kind}_*_net" [$net getName]]} {
            continue
        }
        if {[fanout $net] >= $::tree_fanout} {
            continue
        }
        set d [net_distance $net $point]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "METAL: no tie $kind net with room in group $group"
    }
    return $best
}

# Tie nets are dont_touch from the spare stage, and take no change
# until it is cleared
foreach net [$block getNets] {
    if {[string match "$spare_prefix*_tie*_net" [$net getName]]} {
        $net setDoNotTouch 0
    }
}

global_route -start_incremental

# ------------------------------------------------------------------
# Trees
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

# Nets of a buffer tree below a net, the net included
proc tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                continue
            }
            set output [tree_output [$iterm getInst]]
            if {$output ne ""} {
                lappend nets [pin_net [$iterm getInst] $output]
            }
        }
    }
    return $nets
}

# ------------------------------------------------------------------
# Late flip-flops, their leaves and the take gates
# ------------------------------------------------------------------

# Per channel: the synchronizer output, the take gate and its acquire pin
set late_flops [dict create]
set leaf_sinks [dict create]
foreach {channel flop_group mux_group} $late_groups {
    set path [format $channel_path $channel]
    set sync [register $path.$sync_register]
    set sync_net [pin_net $sync Q]

    # The take register's D comes through an inverter from the take gate,
    # which reads acquire on the net that the acquiring register takes
    set take [register $path.$take_register]
    set inverter [[driver [pin_net $take D]] getInst]
    if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
        error "METAL: channel $channel: take is not driven by an inverter"
    }
    set gate [[driver [pin_net $inverter A]] getInst]
    set acquire [pin_net [register $path.$acquiring_register] D]
    set acquire_pin ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $acquire} {
            set acquire_pin [[$iterm getMTerm] getName]
        }
    }
    if {$acquire_pin eq ""} {
        error "METAL: channel $channel: take gate [$gate getName] does not read [$acquire getName]"
    }

    # First late flip-flop nearest the synchronizer, the second beside it,
    # the mux nearest the take gate
    set first [take_spare $flop_group sg13g2_sdfrbpq_1 [center $sync]]
    set second [take_spare $flop_group sg13g2_sdfrbpq_1 [center $first]]
    set mux [take_spare $mux_group sg13g2_mux2_1 [center $gate]]
    set first_q [new_net "metal_acq_gate_late_${channel}_0"]
    set second_q [new_net "metal_acq_gate_late_${channel}_1"]
    set take_input [new_net "metal_take_acquire_${channel}"]

    move_pin $first D $sync_net
    move_pin $first Q $first_q
    move_pin $second D $first_q
    move_pin $second Q $second_q
    move_pin $mux S $second_q
    move_pin $mux A1 $acquire
    move_pin $mux X $take_input
    move_pin $gate $acquire_pin $take_input

    dict set late_flops $channel [list $first $second]
    dict lappend leaf_sinks $flop_group $first $second
    puts [format "METAL: channel %d: flops %s %s, mux %s, take gate %s/%s" $channel [$first getName] \
        [$second getName] [$mux getName] [$gate getName] $acquire_pin]

    # Reset: the nearest net of the channel's chip reset tree that takes
    # both flip-flops and stays within the room
    set reset_root [pin_net [register $path.$reset_register] Q]
    set point [center $first]
    set best ""
    foreach net [tree_nets $reset_root] {
        if {[fanout $net] + 2 > $reset_room} {
            continue
        }
        set d [net_distance $net $point]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "METAL: channel $channel: no reset net with room"
    }
    puts [format "METAL: channel %d: reset net %s, %d loads, %s um" $channel [$best getName] [fanout $best] \
        [um $best_distance]]
    move_pin $first RESET_B $best
    move_pin $second RESET_B $best
}

# New leaves of the ungated adc_dco root: a spare buffer at the middle
# of its flip-flops, fed from the input net of the nearest leaf driver
set root_net [pin_net [find_inst $adc_root_cell] X]
set leaf_drivers {}
foreach net [tree_nets $root_net] {
    set source [driver $net]
    if {$source eq "NULL" || [tree_output [$source getInst]] eq ""} {
        continue
    }
    set clocks_flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" && [tree_output [$iterm getInst]] eq ""} {
            set clocks_flops 1
        }
    }
    if {$clocks_flops} {
        lappend leaf_drivers [$source getInst]
    }
}
set leaf_nets {}
foreach group $leaf_groups {
    set sinks [dict get $leaf_sinks $group]
    set x 0
    set y 0
    foreach flop $sinks {
        lassign [center $flop] fx fy
        incr x $fx
        incr y $fy
    }
    set middle [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
    set buffer [take_spare $group sg13g2_buf_4 $middle]
    set best ""
    foreach leaf $leaf_drivers {
        set parent [pin_net $leaf A]
        if {[fanout $parent] >= $tree_fanout} {
            continue
        }
        set d [distance [center $leaf] [center $buffer]]
        if {$best eq "" || $d < $best_distance} {
            set best $leaf
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "METAL: group $group: no leaf parent with room"
    }
    set parent [pin_net $best A]
    set leaf_net [new_net "metal_adc_leaf_${group}" CLOCK]
    move_pin $buffer A $parent
    move_pin $buffer X $leaf_net
    foreach flop $sinks {
        move_pin $flop CLK $leaf_net
    }
    lappend leaf_nets $leaf_net
    puts [format "METAL: leaf %s: %s from %s (%d loads), beside %s at %s um, %d sinks" [$leaf_net getName] \
        [$buffer getName] [$parent getName] [expr {[fanout $parent] - 1}] [$best getName] [um $best_distance] \
        [llength $sinks]]
}

# ------------------------------------------------------------------
# ID bit 0 and bit 1
# ------------------------------------------------------------------

set decode [find_net $id_decode_net]
lassign $id_bit0_pin bit0_name bit0_pin
set bit0_gate [find_inst $bit0_name]
if {[pin_net $bit0_gate $bit0_pin] ne $decode} {
    error "METAL: $bit0_name/$bit0_pin does not read $id_decode_net"
}

# Bit 1: the gate is a NAND whose output reaches the read data register
# as an OR term, so an input ANDed with the inverted select, by a mux
# with A1 left on its tie low, adds the select as an OR term
lassign $id_bit1_pin bit1_name bit1_pin
set bit1_gate [find_inst $bit1_name]
if {![string match sg13g2_nand* [[$bit1_gate getMaster] getName]]} {
    error "METAL: $bit1_name is not a NAND gate"
}
set bit1_register [register $id_bit1_register]
set bit1_loads [lmap iterm [[pin_net $bit1_gate Y] getITerms] {
    expr {[$iterm getIoType] eq "OUTPUT" ? [continue] : $iterm}
}]
set bit1_or [lindex $bit1_loads 0]
if {[llength $bit1_loads] != 1 || ![string match sg13g2_a21o_* [[[$bit1_or getInst] getMaster] getName]]
        || [[$bit1_or getMTerm] getName] ne "B1"
        || [pin_net [$bit1_or getInst] X] ne [pin_net $bit1_register D]} {
    error "METAL: $bit1_name does not reach [$bit1_register getName] through the B1 pin of an a21o"
}
set bit1_input [pin_net $bit1_gate $bit1_pin]
set id_mux [take_spare $id_group sg13g2_mux2_1 [center $bit1_gate]]
set id_term [new_net "metal_id_read_term_1"]
move_pin $id_mux S [find_net $id_select_net]
move_pin $id_mux A0 $bit1_input
move_pin $id_mux X $id_term
move_pin $bit1_gate $bit1_pin $id_term
move_pin $bit0_gate $bit0_pin [tie_net $id_group low [center $bit0_gate]]
puts "METAL: ID: bit 1 through [$id_mux getName], bit 0 term off $bit0_name/$bit0_pin"

# ------------------------------------------------------------------
# IDCODE bits
# ------------------------------------------------------------------

# Each bit's D cone holds its load value and a shift term from the bit
# above: the upper bit reads the bit above it through one gate, the
# lower bit reads the upper one through one gate. Swapping the two D pins
# and the two shift inputs swaps the load values and keeps the shift.
lassign $idcode_bits lower upper
set lower_flop [register "$idcode_register\[$lower\]"]
set upper_flop [register "$idcode_register\[$upper\]"]
set above_flop [register "$idcode_register\[[expr {$upper + 1}]\]"]
set lower_d [pin_net $lower_flop D]
set upper_d [pin_net $upper_flop D]
set upper_q [pin_net $upper_flop Q]
set above_q [pin_net $above_flop Q]
foreach {net label} [list $upper_q "bit $upper" $above_q "bit [expr {$upper + 1}]"] {
    if {[fanout $net] != 1} {
        error "METAL: IDCODE $label drives [fanout $net] pins, not one shift term"
    }
}
foreach iterm [$upper_q getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
        set lower_shift $iterm
    }
}
foreach iterm [$above_q getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
        set upper_shift $iterm
    }
}
set lower_shift_inst [$lower_shift getInst]
set lower_shift_pin [[$lower_shift getMTerm] getName]
set upper_shift_inst [$upper_shift getInst]
set upper_shift_pin [[$upper_shift getMTerm] getName]
move_pin $lower_shift_inst $lower_shift_pin $above_q
move_pin $upper_shift_inst $upper_shift_pin $upper_q
move_pin $lower_flop D $upper_d
move_pin $upper_flop D $lower_d
puts "METAL: IDCODE: bits $lower and $upper swapped by [$lower_shift_inst getName] and [$upper_shift_inst getName]"

# ------------------------------------------------------------------
# Routes of the changed nets
# ------------------------------------------------------------------

# Unused spares and every tie net are marked again
foreach inst [$block getInsts] {
    if {[string match "$spare_prefix*" [$inst getName]] && ![dict exists $used_spares [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match "$spare_prefix*_tie*_net" [$net getName]]} {
        $net setDoNotTouch 1
    }
}

foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "METAL: [llength $changes] pins moved, [llength $start_pins] of them on start cells,\
    [dict size $changed_nets] nets changed"

detailed_route \
    -output_drc $metal_dir/reports/metal_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
set antenna_violations [check_antennas -report_file $metal_dir/reports/metal_antenna.rpt]

set unrouted {}
foreach net [dict values $changed_nets] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        lappend unrouted [$net getName]
    }
}

# ------------------------------------------------------------------
# Changes against the start
# ------------------------------------------------------------------

set added {}
set removed {}
set moved {}
set resized {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
dict for {name entry} $start_cells {
    if {![dict exists $present $name]} {
        lappend removed $name
    }
}
set dont_touch_free 0
foreach inst [$block getInsts] {
    if {[string match "$spare_prefix*" [$inst getName]] && ![dict exists $used_spares [$inst getName]]} {
        incr dont_touch_free [expr {![$inst isDoNotTouch]}]
    }
}

set summary [open $metal_dir/reports/metal_summary.rpt w]
set figures [list \
    "cells added"            [llength $added] \
    "cells removed"          [llength $removed] \
    "cells resized"          [llength $resized] \
    "cells moved"            [llength $moved] \
    "spares used"            [dict size $used_spares] \
    "pins moved"             [llength $changes] \
    "start cell pins moved"  [llength $start_pins] \
    "nets changed"           [dict size $changed_nets] \
    "nets left unrouted"     [llength $unrouted] \
    "free spares unmarked"   $dont_touch_free \
    "router violations"      [detailed_route_num_drvs] \
    "antenna violations"     $antenna_violations]
foreach {label value} $figures {
    puts $summary [format "%-22s %d" $label $value]
    puts [format "METAL: %-22s %d" $label $value]
}
puts $summary "\n# pins moved: cell pin old-net new-net"
foreach change $changes {
    puts $summary [join $change { }]
}
close $summary

set listing [open $metal_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
    puts $listing $name
}
close $listing
set listing [open $metal_dir/used_cells.txt w]
foreach name [lsort [dict keys $used_spares]] {
    puts $listing "spare $name"
}
foreach pin [lsort -unique $start_pins] {
    puts $listing "start [file dirname $pin]"
}
dict for {channel flops} $late_flops {
    foreach flop $flops {
        puts $listing "late_flop [$flop getName]"
    }
}
close $listing

# A cell added, removed, resized or moved, a changed net left open or an
# antenna stops the stage before any layout is written
if {[llength $added] || [llength $removed] || [llength $resized] || [llength $moved] || [llength $unrouted]
        || $antenna_violations || $dont_touch_free} {
    error "METAL: [llength $added] added, [llength $removed] removed, [llength $resized] resized,\
        [llength $moved] moved, unrouted: $unrouted, $antenna_violations antenna violations,\
        $dont_touch_free free spares unmarked"
}

file copy -force $start_chains $metal_dir/scan_chains.txt
write_db $metal_dir/6_final.odb
write_def $metal_dir/6_final.def
