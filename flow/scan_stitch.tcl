# ------------------------------------------------------------------
# scan_stitch.tcl   Scan chains stitched by location
# ------------------------------------------------------------------

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Source port of a clock net and the inversions on the way, found by
# walking back through buffers, inverters, clock gates and the
# functional input of the test clock muxes; empty where no pad is met
proc scan_clock_source {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_IOPad* {
                set port [lindex [[[$inst findITerm pad] getNet] getBTerms] 0]
                return [list [$port getName] $inversions]
            }
            sg13g2_inv_* {
                incr inversions
                set input A
            }
            sg13g2_buf_* - sg13g2_dlygate* {
                set input A
            }
            sg13g2_slgcp_* - sg13g2_lgcp_* {
                set input CLK
            }
            sg13g2_mux2_* {
                set input A0
            }
            default {
                return {}
            }
        }
        set net [[$inst findITerm $input] getNet]
    }
    return {}
}

# Instance that drives a net and the inversions on the way, seen
# through the buffers and inverter pairs of placement's repairs
proc scan_driver {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq ""} {
            return {}
        }
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* {}
            sg13g2_inv_* {
                incr inversions
            }
            default {
                return [list $inst $inversions]
            }
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Pad cell on a chip port
proc scan_pad {port_name} {
    set port [[ord::get_db_block] findBTerm $port_name]
    if {$port eq "NULL"} {
        error "scan stitch: no port $port_name"
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "scan stitch: no pad on port $port_name"
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# Each flop: clock port, edge, position, and whether it is the first
# stage of a synchronizer
set channel_pattern {^u_core[./]gen_channel\[([0-9]+)\]\.u_channel\.}
set scan_flops [dict create]
foreach inst [$scan_block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
    }
    set source [scan_clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} {
        error "scan stitch: clock of [$inst getName] reaches no pad"
    }
    lassign $source clock inversions
    lassign [scan_centre $inst] x y
    set plain_name [string map {\\ {}} [$inst getName]]
    set channel [expr {[regexp $channel_pattern $plain_name -> index] ? $index : ""}]

    # The swap tied the scan input to the flop's own output, and the
    # repairs of placement may have buffered that branch. The next scan
    # input takes the branch over, so every net keeps its load count.
    set tap [[$inst findITerm SCD] getNet]
    lassign [scan_driver $tap] driver tap_inversions
    if {$driver ne $inst || $tap_inversions % 2} {
        error "scan stitch: scan input of $plain_name is not tied to its own output"
    }
    dict set scan_flops $inst [dict create name $plain_name clock $clock \
        edge [expr {$inversions % 2 ? "fall" : "rise"}] x $x y $y channel $channel first_stage 0 tap $tap]
}

# Synchronizers and reset synchronizers keep their flops in a register
# named stage. The first stage is the one whose data comes from outside
# its own synchronizer.
set synchronizers [dict create]
dict for {inst flop} $scan_flops {
    if {[regexp {^(.*)\.stage\[[0-9]+\]} [dict get $flop name] -> prefix]} {
        dict lappend synchronizers $prefix $inst
    }
}
set first_stages 0
dict for {prefix members} $synchronizers {
    foreach inst $members {
        set driver [lindex [scan_driver [[$inst findITerm D] getNet]] 0]
        if {$driver ni $members} {
            dict set scan_flops $inst first_stage 1
            incr first_stages
        }
    }
}
puts "Scan stitch: [dict size $scan_flops] scan flops, [dict size $synchronizers] synchronizers with $first_stages first-stage flops"

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# Chains 0 to 3 hold one channel's adc_dco flops each; chains 4 to 7
# share the core_clk and spi_sck flops in equal parts, west to east
set chain_count 8
set channel_chains 4
set chains [dict create]
set shared {}
dict for {inst flop} $scan_flops {
    set clock [dict get $flop clock]
    set channel [dict get $flop channel]
    if {$clock eq "adc_dco" && $channel ne "" && $channel < $channel_chains} {
        dict lappend chains $channel $inst
    } elseif {$clock in {core_clk spi_sck}} {
        lappend shared [list $inst [dict get $flop x]]
    } else {
        error "scan stitch: [dict get $flop name] on $clock belongs to no chain"
    }
}
set shared [lsort -integer -index 1 $shared]
set shared_chains [expr {$chain_count - $channel_chains}]
set start 0
for {set part 0} {$part < $shared_chains} {incr part} {
    set end [expr {($part + 1) * [llength $shared] / $shared_chains}]
    foreach item [lrange $shared $start [expr {$end - 1}]] {
        dict lappend chains [expr {$channel_chains + $part}] [lindex $item 0]
    }
    set start $end
}

# Nearest neighbour from (x, y). A synchronizer's first stage never
# opens a segment, because its scan data would then come from another
# clock or a port, and never closes one, so that a flop of its own
# clock always follows it.
proc scan_order {flops members x y} {
    set order {}
    set remaining $members
    set openers [lmap inst $members { expr {[dict get $flops $inst first_stage] ? [continue] : $inst} }]
    while {[llength $remaining]} {
        set best -1
        set best_distance 0
        set index 0
        foreach inst $remaining {
            set flop [dict get $flops $inst]
            if {![llength $order] && [llength $openers] && $inst ni $openers} {
                incr index
                continue
            }
            set distance [expr {abs([dict get $flop x] - $x) + abs([dict get $flop y] - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $remaining $best]
        set remaining [lreplace $remaining $best $best]
        lappend order $inst
        set x [dict get $flops $inst x]
        set y [dict get $flops $inst y]
    }
    if {[dict get $flops [lindex $order end] first_stage]} {
        for {set index [expr {[llength $order] - 2}]} {$index > 0} {incr index -1} {
            if {![dict get $flops [lindex $order $index] first_stage]} {
                set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
                break
            }
        }
    }
    return $order
}

# Segments of one clock and edge. Falling-edge flops lead, because one
# behind a rising-edge flop would take the bit that flop has just taken
# and lose a shift position. spi_sck goes ahead of core_clk.
set segment_order {fall adc_dco fall spi_sck fall core_clk rise adc_dco rise spi_sck rise core_clk}
set chain_orders [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [scan_centre [scan_pad "adc_data_in\[$chain\]"]] x y
    set order {}
    foreach {edge clock} $segment_order {
        set members [lmap inst [dict get $chains $chain] {
            set flop [dict get $scan_flops $inst]
            expr {[dict get $flop edge] eq $edge && [dict get $flop clock] eq $clock ? $inst : [continue]}
        }]
        if {![llength $members]} {
            continue
        }
        set segment [scan_order $scan_flops $members $x $y]
        set x [dict get $scan_flops [lindex $segment end] x]
        set y [dict get $scan_flops [lindex $segment end] y]
        lappend order {*}$segment
    }
    if {[dict get $scan_flops [lindex $order end] first_stage]} {
        error "scan stitch: chain $chain would end on a synchronizer's first stage"
    }
    dict set chain_orders $chain $order
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# scan_in[i] is the core side of adc_data_in[i]; scan_out[i] leaves on
# the pad of adc_data_io[i], tied low in the RTL
set lockup_master [$scan_db findMaster sg13g2_dllrq_1]
set tie_master [$scan_db findMaster sg13g2_tiehi]
set chain_file [open $::build_dir/scan_chains.txt w]
puts $chain_file "# chain order instance clock edge"
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port "adc_data_in\[$chain\]"
    set out_port "adc_data_io\[$chain\]"
    set scan_net [[[scan_pad $in_port] findITerm p2c] getNet]
    lassign [scan_centre [scan_pad $in_port]] last_x last_y
    set order [dict get $chain_orders $chain]
    set rows {}
    set previous ""
    set lockups 0
    set hop_total 0
    set hop_longest 0
    foreach inst $order {
        set flop [dict get $scan_flops $inst]

        # Lockup latch where the clock source changes. It is transparent
        # while the old clock is low, so the bit reaches the new tree half
        # a cycle late, whatever the skew between the two trees.
        if {$previous ne "" && [dict get $flop clock] ne [dict get $scan_flops $previous clock]} {
            set stem "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $scan_block $lockup_master $stem]
            set tie [odb::dbInst_create $scan_block $tie_master ${stem}_tie]
            set reset_net [odb::dbNet_create $scan_block ${stem}_reset_n]
            [$tie findITerm L_HI] connect $reset_net
            [$latch findITerm RESET_B] connect $reset_net
            [$latch findITerm D] connect $scan_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set scan_net [odb::dbNet_create $scan_block ${stem}_q]
            [$latch findITerm Q] connect $scan_net
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$previous getLocation]
                $cell setPlacementStatus PLACED
            }
            lappend rows [list $chain [llength $rows] $stem [dict get $scan_flops $previous clock] low]
            incr lockups
        }

        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $scan_net
        set scan_net [dict get $flop tap]
        lappend rows [list $chain [llength $rows] [dict get $flop name] [dict get $flop clock] [dict get $flop edge]]

        set hop [expr {abs([dict get $flop x] - $last_x) + abs([dict get $flop y] - $last_y)}]
        set hop_total [expr {$hop_total + $hop}]
        set hop_longest [expr {max($hop_longest, $hop)}]
        set last_x [dict get $flop x]
        set last_y [dict get $flop y]
        set previous $inst
    }

    # Chain end replaces the tie on the scan output pad
    set out_pad [scan_pad $out_port]
    set out_pin [$out_pad findITerm c2p]
    set tie_net [$out_pin getNet]
    $out_pin disconnect
    $out_pin connect $scan_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    lassign [scan_centre $out_pad] x y
    set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set hop_total [expr {$hop_total + $hop}]
    set hop_longest [expr {max($hop_longest, $hop)}]

    puts $chain_file "# chain $chain in $in_port out $out_port flops [llength $order] lockups $lockups"
    foreach row $rows {
        puts $chain_file [join $row " "]
    }
    puts [format "Scan stitch: chain %d %4d flops %d lockups, %.0f um of hops, longest %.0f um (%s to %s)" \
        $chain [llength $order] $lockups [ord::dbu_to_microns $hop_total] [ord::dbu_to_microns $hop_longest] $in_port $out_port]
    incr lockup_total $lockups
}
close $chain_file

global_connect
puts "Scan stitch: $chain_count chains, $lockup_total lockup latches, order in $::build_dir/scan_chains.txt"
