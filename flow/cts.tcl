# ------------------------------------------------------------------
# cts.tcl   Root gates, clock trees and post-tree timing repair
# ------------------------------------------------------------------

set input_stage 3_place
source flow/setup.tcl
stage_settings cts
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Output pin on a net, seen back through buffers and inverters
proc driver_through_repeaters {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Nearest point of any row to (x, y) where a cell of the given width fits
proc nearest_row_point {x y width} {
    set best {}
    set best_distance 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} {
            continue
        }
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
        if {![llength $best] || $distance < $best_distance} {
            set best [list $row_x [$box yMin] [$row getOrient]]
            set best_distance $distance
        }
    }
    return $best
}

# Cells in a line along the nearest row, starting at (x, y)
proc place_near {insts x y} {
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    lassign [nearest_row_point $x $y $width] x y orientation
    foreach inst $insts {
        $inst setOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
}

# ------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------

proc is_pad_output {iterm} {
    expr {$iterm ne "" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]}
}

# Test clock muxes: both inputs come straight from clock pads. Each goes
# beside the pad of its functional clock, as the root of that clock.
set clock_muxes {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        continue
    }
    set functional [driver_through_repeaters [[$inst findITerm A0] getNet]]
    set test [driver_through_repeaters [[$inst findITerm A1] getNet]]
    if {[is_pad_output $functional] && [is_pad_output $test]} {
        lassign [centre [$functional getBBox]] x y
        place_near [list $inst] $x $y
        lappend clock_muxes $inst
        puts "Root: clock mux [$inst getName] beside [[$functional getInst] getName]"
    }
}

# Each root gate and the register that drives its enable sit at the
# root of their clock, so that the enable setup does not lose the
# insertion delay of the whole gated tree
set root_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $root_gate_master
        && [string match $root_gate_pattern [string map {\\ {}} [$inst getName]]]} {
        lappend root_gates $inst
    }
}
if {![llength $root_gates]} {
    error "no root clock gates ($root_gate_master, $root_gate_pattern)"
}

set fixed_cells $clock_muxes
set root_pairs [dict create]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
    set source [driver_through_repeaters [[$gate findITerm CLK] getNet]]
    if {$source eq ""} {
        error "root gate [$gate getName] has no clock driver"
    }
    set enable [driver_through_repeaters [[$gate findITerm GATE] getNet]]
    if {$enable eq "" || ![[[$enable getInst] getMaster] isSequential]} {
        error "enable of root gate [$gate getName] is not driven by a register"
    }
    dict lappend root_pairs $source $gate [$enable getInst]
}

# The gates of one clock stand in a line along the row at its source,
# a pitch apart, so that the vertical wires of their clock roots and
# scan enables do not all cross one gcell
set pitch [ord::microns_to_dbu $root_pitch]
dict for {source cells} $root_pairs {
    lassign [centre [$source getBBox]] x y
    set count [expr {[llength $cells] / 2}]
    set index 0
    foreach {gate register} $cells {
        set offset [expr {round(($index - ($count - 1) / 2.0) * $pitch)}]
        place_near [list $gate $register] [expr {$x + $offset}] $y
        lappend fixed_cells $gate $register
        puts [format "Root: gate %s and enable %s at %.1f %.1f" [$gate getName] [$register getName] \
            [microns [lindex [$gate getLocation] 0]] [microns [lindex [$gate getLocation] 1]]]
        incr index
    }
}

detailed_placement
foreach inst $fixed_cells {
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# The test clock muxes take core_clk on their second input for scan
# shift alone. That input is cut while the trees are built, because the
# tree builder would otherwise balance the adc_dco and spi_sck trees
# against core_clk's, which they never meet in the functional modes.
set test_inputs {}
foreach mux $clock_muxes {
    set input [$mux findITerm A1]
    lappend test_inputs $input [$input getNet]
    $input disconnect
}

estimate_parasitics -placement
clock_tree_synthesis \
    -sink_clustering_size $cluster_size \
    -distance_between_buffers $buffer_distance \
    -max_skew $max_skew
report_cts -out_file $build_dir/reports/4_cts_tree.rpt

# Clock pins of the registers behind input ports and ahead of outputs
proc port_registers {patterns} {
    set pins [dict create]
    foreach port [get_ports $patterns] {
        set ends {}
        if {[get_property $port direction] in {input bidirect}} {
            lappend ends {*}[get_fanout -from $port -endpoints_only]
        }
        if {[get_property $port direction] in {output bidirect}} {
            lappend ends {*}[get_fanin -to $port -startpoints_only]
        }
        foreach end $ends {
            if {![get_property $end is_port]} {
                foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter is_register_clock] {
                    dict set pins [get_full_name $pin] $pin
                }
            }
        }
    }
    dict values $pins
}

# ------------------------------------------------------------------
# Capture band on a short branch
# ------------------------------------------------------------------

# The ADC pins are timed against the DCO pin, so the capture registers
# take their clock from their channel's root gate through two buffers
# instead of from the end of the channel's tree. Their inputs then need
# no delay for hold; the registers behind them absorb the difference.
# A netlist inverter in front of negative-edge registers moves with them.
proc capture_loads {pins} {
    set block [ord::get_db_block]
    set loads [dict create]
    foreach pin $pins {
        set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_name $pin]]
        set driver [[$iterm getNet] getFirstOutput]
        if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
            set iterm [[$driver getInst] findITerm A]
        }
        set root [driver_through_repeaters [$iterm getNet]]
        if {$root eq "" || [[[$root getInst] getMaster] getName] ne $::root_gate_master} {
            error "capture register [get_full_name $pin] has no root gate above it"
        }
        dict set loads [[$root getInst] getName] $iterm 1
    }
    return $loads
}

proc new_clock_buffer {master name input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    return $inst
}

# Tree buffers and inverters left without loads once the band has moved
proc remove_idle_repeaters {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
            set net [$output getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
    }
    return $removed
}

set capture_pins {}
foreach pin [port_registers $capture_ports] {
    if {[string match $capture_pattern [get_full_name $pin]]} {
        lappend capture_pins $pin
    }
}
if {[llength $capture_pins] != $capture_count} {
    error "capture branch: [llength $capture_pins] capture registers at the ADC pins, expected $capture_count"
}
set branch_loads [capture_loads $capture_pins]
dict for {gate_name iterms} $branch_loads {
    set gate [$block findInst $gate_name]
    set root_net [[$gate findITerm GCLK] getNet]
    set index [llength [$block getInsts]]
    set trunk [new_clock_buffer $capture_trunk_cell capture_trunk_$index $root_net]
    lassign [centre [[$gate findITerm GCLK] getBBox]] x y
    place_near [list $trunk] $x $y
    set loads [dict keys $iterms]
    set leaves 0
    for {set first 0} {$first < [llength $loads]} {incr first $cluster_size} {
        set group [lrange $loads $first [expr {$first + $cluster_size - 1}]]
        set leaf [new_clock_buffer $capture_leaf_cell capture_leaf_${index}_$leaves [[$trunk findITerm X] getNet]]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [centre [[$iterm getInst] getBBox]] load_x load_y
            incr sum_x $load_x
            incr sum_y $load_y
            $iterm disconnect
            $iterm connect [[$leaf findITerm X] getNet]
        }
        place_near [list $leaf] [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        incr leaves
    }
    puts "Capture branch: [llength $loads] loads of $gate_name on $leaves leaf buffers"
}
puts "Capture branch: [remove_idle_repeaters] tree buffers without loads removed"
detailed_placement

# ------------------------------------------------------------------
# Test clock into the muxes
# ------------------------------------------------------------------

# Latency of the edge that a pin takes, at the slow corner and midway
# between early and late, as sign-off takes it
proc latency {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    if {![regexp {\((\S+) ([v^])\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock edge early late]} {
        error "no clock edge at [get_full_name $pin]"
    }
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set start [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
    expr {($early + $late) / 2 - $start}
}

# Register clock pins of a clock, without the macros
proc sinks {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![[$inst getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_latency {clock} {
    set total 0.0
    set pins [sinks $clock]
    foreach pin $pins {
        set total [expr {$total + [latency $pin]}]
    }
    expr {$total / [llength $pins]}
}

proc clock_of_pad {iterm} {
    set port [[lindex [[[[$iterm getInst] findITerm pad] getNet] getBTerms] 0] getName]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} {
                return $clock
            }
        }
    }
    error "no clock on port $port"
}

# In scan shift core_clk runs all three trees through the muxes, so the
# adc_dco and spi_sck trees must end where core_clk's does: the scan
# ports' registers are held to the mean arrival, and the functional
# paths between the trees to hold. Delay cells before each mux's test
# input make up the difference, measured at the slow corner.
set core_clock [clock_of_pad [driver_through_repeaters [lindex $test_inputs 1]]]
foreach {input net} $test_inputs {
    $input connect $net
}
estimate_parasitics -placement
set core_latency [mean_latency $core_clock]
foreach {input net} $test_inputs {
    set mux [$input getInst]
    set mux_name [$mux getName]
    set functional [get_pins $mux_name/A0]
    set test [get_pins $mux_name/A1]
    set tree [expr {[mean_latency [clock_of_pad [driver_through_repeaters [[$mux findITerm A0] getNet]]]] - [latency $functional]}]
    set target [expr {$core_latency - $tree}]
    set location [lmap dbu [$mux getLocation] { ord::dbu_to_microns $dbu }]
    set cells 0
    foreach {cell step} $test_delay_cells {
        while {[latency $test] + $step / 2 < $target} {
            set before [latency $test]
            insert_buffer -buffer_cell $cell -load_pins $test -location $location \
                -buffer_name test_clock_delay -net_name test_clock_delay
            estimate_parasitics -placement
            set step [expr {[latency $test] - $before}]
            if {abs([latency $test] - $target) < abs($before - $target)} {
                incr cells
                continue
            }

            # Too far past the target: the cell comes out again
            set new_net [$input getNet]
            set cell_inst [[$new_net getFirstOutput] getInst]
            $input disconnect
            $input connect [[$cell_inst findITerm A] getNet]
            odb::dbInst_destroy $cell_inst
            odb::dbNet_destroy $new_net
            estimate_parasitics -placement
            break
        }
    }
    puts [format "Test clock: %s tree %.3f ns, test input at %.3f ns for %.3f, %d delay cells" \
        $mux_name $tree [latency $test] $target $cells]
}

# ------------------------------------------------------------------
# Port registers near the mean arrival
# ------------------------------------------------------------------

# Moves a register's clock pin one tree buffer up, or two inverters so
# that the edge stays. A netlist inverter in front of negative-edge
# registers moves with them. Returns 0 where no tree level is left.
proc move_up_tree {pin} {
    set block [ord::get_db_block]
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_name $pin]]
    set driver [[$iterm getNet] getFirstOutput]
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
        set clock_pins_only 1
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $driver && !([[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "CLK")} {
                set clock_pins_only 0
            }
        }
        if {$clock_pins_only} {
            set iterm [[$driver getInst] findITerm A]
        }
    }
    set net [$iterm getNet]
    set inversions 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$inversions % 2 == 0} {
            break
        }
    }
    if {[llength [$net getITerms]] > $::cluster_size} {
        return 0
    }
    $iterm disconnect
    $iterm connect $net
    return 1
}

# Sign-off holds the registers at the data ports to a bound around the
# mean arrival of their clock. The falling edge reaches the negative
# edge capture registers later than the rising edge reaches the rest of
# the tree, so a register too far after the mean takes its clock from
# higher up the tree, one level at a time.
set moved 0
foreach pin [port_registers $skew_ports] {
    set clock [lindex [get_property $pin clocks] 0]
    set bound [expr {max($skew_share * [get_property $clock period], $skew_floor) * $skew_aim}]
    set mean [mean_latency $clock]
    while {[latency $pin] - $mean > $bound && [move_up_tree $pin]} {
        estimate_parasitics -placement
        incr moved
    }
    if {abs([latency $pin] - $mean) > $bound} {
        puts [format "Port skew: %s at %.3f ns, mean %.3f" [get_full_name $pin] [latency $pin] $mean]
    }
}
puts "Port skew: $moved moves up the tree"

# ------------------------------------------------------------------
# SRAM clocks ahead of the registers
# ------------------------------------------------------------------

# The macros' hold times lie 0.3 to 0.5 ns above the flops', so every
# SRAM input took delay cells. Their clock pins take the clock from
# higher up the tree instead, which gives the read paths that much more
# time and takes it from the writes, whose setup has several ns spare.
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match *_CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set mean [mean_latency [lindex [get_property $pin clocks] 0]]
        while {[latency $pin] > $mean - $sram_clock_advance && [move_up_tree $pin]} {
            estimate_parasitics -placement
            incr moved
        }
        puts [format "SRAM clock: %s at %.3f ns, registers at %.3f" [get_full_name $pin] [latency $pin] $mean]
    }
}
puts "SRAM clock: $moved moves up the tree"

detailed_placement
write_db $build_dir/4_1_tree.odb

# ------------------------------------------------------------------
# Timing behind the tree
# ------------------------------------------------------------------

# Port delays count from the clock arrival once the tree stands
set ::clock_tree_built 1
source flow/modes.tcl
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin

# More hold margin into the SRAMs alone, as a pin uncertainty for the
# repair. A pin's value replaces the clock's, so it holds the
# constraints' own hold uncertainty too. The SRAM inputs are left as
# far short of their margin as the registers are of theirs.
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
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
unset_clock_uncertainty -hold $sram_clock_pins

detailed_placement
check_placement -verbose

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
