# ------------------------------------------------------------------
# floorplan_check.tcl   Placed design against floorplan and scan targets
# ------------------------------------------------------------------

source flow/settings/common.tcl
stage_settings floorplan
stage_settings place

set database   [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/scan_chains.txt"}]
read_db $database
set db    [ord::get_db]
set block [ord::get_db_block]
set failures 0

# A finding of a kind that repeats is printed five times, then counted
proc fail {message {kind ""}} {
    incr ::failures
    if {$kind eq "" || [dict incr ::repeats $kind] <= 5} {
        puts "FAIL $message"
    }
}
set repeats [dict create]

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

proc plain {name} {
    string map {\\ {}} $name
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box {object {margin 0}} {
    set b [$object getBBox]
    list [expr {[$b xMin] - $margin}] [expr {[$b yMin] - $margin}] [expr {[$b xMax] + $margin}] [expr {[$b yMax] + $margin}]
}

set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
}

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

foreach {name value expected} [list \
        start_utilization $start_utilization 0.52 \
        macro_halo        $macro_halo        40.0 \
        signal_layers     $signal_layers     Metal1-Metal5 \
        track_layers      $track_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}] {
    if {$value ne $expected && !([string is double $value] && $value == $expected)} {
        fail "setting $name is '$value', expected '$expected'"
    }
}

# ------------------------------------------------------------------
# Die and core from the pad arithmetic
# ------------------------------------------------------------------

# South row of 35 pads at 90 um, corner cells, then bond pad and a
# 70 um seal ring to the die edge; the core ring takes 40 um inside
set pad_master    [$db findMaster sg13g2_IOPadIn]
set corner_size   [um [[$db findMaster sg13g2_Corner] getWidth]]
set bond_pin      [[$pad_master findMTerm pad] getBBox]
set bond_pad      [um [expr {[$bond_pin xMax] - [$bond_pin xMin]}]]
set pad_depth     [um [$pad_master getHeight]]
set die_width     [expr {35 * 90.0 + 2 * $corner_size + 2 * ($bond_pad + 70.0)}]
set core_inset    [expr {70.0 + $bond_pad + $pad_depth + 40.0}]

set die  [$block getDieArea]
set core [$block getCoreArea]
set site_width [um [[lindex [$block getRows] 0] getSpacing]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" [um [$die dx]] [um [$die dy]] \
    [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]
if {abs([um [$die dx]] - $die_width) > 0.01} {
    fail [format "die width %.2f um, pad arithmetic gives %.2f um" [um [$die dx]] $die_width]
}
foreach {side inset step} [list \
        west  [um [expr {[$core xMin] - [$die xMin]}]] $site_width \
        east  [um [expr {[$die xMax] - [$core xMax]}]] $site_width \
        south [um [expr {[$core yMin] - [$die yMin]}]] $row_height \
        north [um [expr {[$die yMax] - [$core yMax]}]] $row_height] {
    if {abs($inset - $core_inset) > $step} {
        fail [format "core inset on the %s side %.2f um, expected %.2f um within %.2f" $side $inset $core_inset $step]
    }
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

# Standard cells and macros over the core, as placed; placement's own
# repair buffers are in it, which the tolerance covers
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
puts [format "Utilization %.2f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
if {abs($utilization - 0.52) > 0.015} {
    fail [format "utilization %.2f%%, target 52%% within 1.5 points" [expr {100 * $utilization}]]
}

# ------------------------------------------------------------------
# Macro rows and orientations
# ------------------------------------------------------------------

# Side of the macro that its signal pins lie on
proc pin_side {inst} {
    lassign [box $inst] x0 y0 x1 y1
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set b [$iterm getBBox]
        set y [expr {([$b yMin] + [$b yMax]) / 2}]
        dict incr sides [expr {$y < ($y0 + $y1) / 2 ? "south" : "north"}]
    }
    expr {[dict size $sides] == 1 ? [lindex [dict keys $sides] 0] : "both"}
}

set north_row {}
set delay_lines [dict create]
foreach inst $macros {
    set name [plain [$inst getName]]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $histogram_master && [regexp {gen_histogram\[([0-9])\]} $name -> index]} {
        lappend north_row [list $inst "histogram $index" [[$inst getBBox] xMin]]
    } elseif {$master_name eq $bank_master && [regexp {gen_bank\[([0-9])\]} $name -> index]} {
        lappend north_row [list $inst "bank $index" [[$inst getBBox] xMin]]
    } elseif {$master_name eq $delay_line_master && [regexp {gen_channel\[([0-9])\]} $name -> index]} {
        dict lappend delay_lines $index $inst
    } else {
        fail "macro $name ($master_name) has no place in the floorplan"
    }
}
if {[llength $macros] != 14} {
    fail "[llength $macros] macros, expected 14"
}

# North row: N, flush with the core's north edge, pins facing south
set order [lmap item [lsort -integer -index 2 $north_row] { lindex $item 1 }]
set expected_order {{histogram 0} {histogram 1} {bank 0} {bank 1} {histogram 2} {histogram 3}}
if {$order ne $expected_order} {
    fail "north row west to east is [join $order {, }], expected [join $expected_order {, }]"
}
foreach item $north_row {
    lassign $item inst what
    if {[$inst getOrient] ne "R0"} {
        fail "$what has orientation [$inst getOrient], expected N (R0)"
    }
    if {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > 1.0} {
        fail "$what lies [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] um below the core's north edge"
    }
    if {[pin_side $inst] ne "south"} {
        fail "$what has its pins on the [pin_side $inst] side, expected south"
    }
}

# ADC data bit to pin: bits 20 to 27 share their pads with scan_out
proc adc_port {bit} {
    expr {$bit < 20 ? "adc_data_in\[$bit\]" : "adc_data_io\[[expr {$bit - 20}]\]"}
}

# Pad cell of a chip port
proc port_pad {port_name} {
    set port [[ord::get_db_block] findBTerm $port_name]
    if {$port ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
            if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
                return [$iterm getInst]
            }
        }
    }
    fail "no pad on port $port_name"
    return ""
}

# Delay lines: one stack in each channel's pad column, lower FS with
# pins up, upper N with pins down, both facing the channel between
for {set channel 0} {$channel < 4} {incr channel} {
    set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
        [expr {[dict exists $delay_lines $channel] ? [dict get $delay_lines $channel] : {}}]]
    if {[llength $stack] != 2} {
        fail "channel $channel has [llength $stack] delay lines, expected 2"
        continue
    }
    set pad_x {}
    foreach bit {0 1 2 3 4 5 6} {
        set pad [port_pad [adc_port [expr {7 * $channel + $bit}]]]
        if {$pad ne ""} {
            lappend pad_x [expr {([[$pad getBBox] xMin] + [[$pad getBBox] xMax]) / 2}]
        }
    }
    set pad [port_pad "adc_or\[$channel\]"]
    if {$pad ne ""} {
        lappend pad_x [expr {([[$pad getBBox] xMin] + [[$pad getBBox] xMax]) / 2}]
    }
    set pad_x [lsort -integer $pad_x]
    foreach inst $stack place {lower upper} orient {MX R0} facing {north south} {
        set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
        if {$x < [lindex $pad_x 0] || $x > [lindex $pad_x end]} {
            fail "channel $channel $place delay line lies outside the column of its pads"
        }
        if {[$inst getOrient] ne $orient} {
            fail "channel $channel $place delay line has orientation [$inst getOrient], expected $orient"
        }
        if {[pin_side $inst] ne $facing} {
            fail "channel $channel $place delay line has its pins on the [pin_side $inst] side, expected $facing"
        }
    }
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# No cell in a halo, channels of two halos, no blockage beside a macro
set halo [expr {round(40.0 * [$block getDefUnits])}]
set halo_boxes [lmap inst $macros { box $inst $halo }]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    set cell [box $inst]
    foreach halo_box $halo_boxes macro $macros {
        if {[overlaps $cell $halo_box]} {
            if {[incr intruders] <= 5} {
                fail "cell [plain [$inst getName]] lies in the halo of [plain [$macro getName]]"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in macro halos"
}
foreach inst $macros {
    foreach other $macros {
        if {$other eq $inst || [$other getName] < [$inst getName]} {
            continue
        }
        if {[overlaps [box $inst [expr {$halo - 1}]] [box $other $halo]]} {
            fail "[plain [$inst getName]] and [plain [$other getName]] leave a channel under 80 um"
        }
    }
}
foreach blockage [$block getBlockages] {
    set blocked [box $blockage]
    foreach inst $macros {
        if {[overlaps $blocked [box $inst [expr {2 * $halo}]]]} {
            fail "placement blockage or density limit beside [plain [$inst getName]]"
        }
    }
}

# ------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------

# Each pad by port or supply, sorted along its edge
set supply_names {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set edges [dict create south {} north {} west {} east {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match PAD* [$master getType]] || [$master getType] eq "PAD_SPACER"} {
        continue
    }
    if {[dict exists $supply_names [$master getName]]} {
        set name [dict get $supply_names [$master getName]]
    } else {
        set ports [[[$inst findITerm pad] getNet] getBTerms]
        set name [expr {[llength $ports] == 1 ? [[lindex $ports 0] getName] : "?[plain [$inst getName]]"}]
    }
    lassign [box $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set distances [dict create south $y north [expr {[$die yMax] - $y}] west $x east [expr {[$die xMax] - $x}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict lappend edges $side [list $name [expr {$side in {south north} ? $x : $y}]]
}
set south_order {}
foreach group {0 1 2 3} {
    if {$group == 2} {
        lappend south_order VDD adc_dco VSS
    }
    foreach bit {0 1 2 3 4 5 6} {
        lappend south_order [adc_port [expr {7 * $group + $bit}]]
    }
    lappend south_order "adc_or\[$group\]"
}
set expected_edges [dict create \
    south $south_order \
    north {core_clk rst_n acq_gate spi_sck spi_cs_n spi_mosi spi_miso VDD VDD VSS VSS IOVDD IOVDD IOVSS IOVSS} \
    west  {jtag_tck jtag_tms jtag_tdi jtag_tdo jtag_trst_n VDD VSS IOVDD IOVSS} \
    east  {test_mode VDD VSS IOVDD IOVSS}]
dict for {side expected} $expected_edges {
    set pads [lsort -integer -index 1 [dict get $edges $side]]
    set names [lmap pad $pads { lindex $pad 0 }]
    puts "Pads $side: [llength $names]"
    if {$side eq "south"} {
        if {$names ne $expected} {
            fail "south pads west to east are {$names}, expected {$expected}"
        }
        foreach left [lrange $pads 0 end-1] right [lrange $pads 1 end] {
            if {[lindex $right 1] - [lindex $left 1] != round(90.0 * [$block getDefUnits])} {
                fail "south pads [lindex $left 0] and [lindex $right 0] are off the 90 um pitch"
            }
        }
    } elseif {[lsort $names] ne [lsort $expected]} {
        fail "$side pads are {[lsort $names]}, expected {[lsort $expected]}"
    }
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Instance that drives a net, through buffers and inverters, and the
# inversions on the way
proc driver {net} {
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
            sg13g2_buf_* - sg13g2_dlygate* {}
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

# Clock port behind a clock pin, through buffers, inverters, clock gates
# and the functional input of the test clock multiplexers, with its edge
proc clock_root {iterm} {
    set net [$iterm getNet]
    set inversions 0
    while {$net ne "NULL"} {
        lassign [driver $net] inst steps
        if {$inst eq ""} {
            return {}
        }
        incr inversions $steps
        switch -glob [[$inst getMaster] getName] {
            sg13g2_IOPad* {
                set port [[[$inst findITerm pad] getNet] getBTerms]
                return [list [[lindex $port 0] getName] [expr {$inversions % 2 ? "fall" : "rise"}]]
            }
            sg13g2_slgcp_* - sg13g2_lgcp_* {
                set net [[$inst findITerm CLK] getNet]
            }
            sg13g2_mux2_* {
                set net [[$inst findITerm A0] getNet]
            }
            default {
                return {}
            }
        }
    }
    return {}
}

# First stages of synchronizers: a flop of a register named stage whose
# data does not come from its own synchronizer
set synchronizers [dict create]
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        dict set scan_flops $inst 0
    }
    if {[regexp {^(.*)\.stage\[[0-9]+\]} [plain [$inst getName]] -> prefix]} {
        dict lappend synchronizers $prefix $inst
    }
}
set first_stages [dict create]
dict for {prefix members} $synchronizers {
    foreach inst $members {
        if {[lindex [driver [[$inst findITerm D] getNet]] 0] ni $members} {
            dict set first_stages $inst 1
        }
    }
}

# Chain file: a header per chain, then one row per cell
set chains [dict create]
set chain_rows [dict create]
set next_position [dict create]
if {[catch {open $chain_file} file]} {
    fail "no scan chain file: $file"
    set lines {}
} else {
    set lines [split [read $file] \n]
    close $file
}
set line_number 0
foreach line $lines {
    incr line_number
    if {[regexp {^# chain ([0-9]+) in (\S+) out (\S+) flops ([0-9]+) lockups ([0-9]+)$} $line -> chain in out flops lockups]} {
        dict set chains $chain [dict create in $in out $out flops $flops lockups $lockups]
        dict set chain_rows $chain {}
        dict set next_position $chain 0
    } elseif {[regexp {^([0-9]+) ([0-9]+) (\S+) (\S+) (rise|fall|low)$} $line -> chain position name clock edge]
              && [dict exists $chains $chain]} {
        if {$position != [dict get $next_position $chain]} {
            fail "$chain_file:$line_number: position $position out of order"
        }
        dict set next_position $chain [expr {$position + 1}]
        dict lappend chain_rows $chain [list $name $clock $edge]
    } elseif {$line ne "" && $line ne "# chain order instance clock edge"} {
        fail "$chain_file:$line_number: unparsed line '$line'"
    }
}
if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7}} {
    fail "scan chains [lsort -integer [dict keys $chains]], expected 0 to 7"
}

# Each chain against the database: links, clocks, edges, lockups, ends
set chained [dict create]
dict for {chain record} $chains {
    set in_port  [adc_port $chain]
    set out_port [adc_port [expr {20 + $chain}]]
    if {[dict get $record in] ne $in_port || [dict get $record out] ne $out_port} {
        fail "chain $chain runs from [dict get $record in] to [dict get $record out], expected $in_port to $out_port"
    }
    set previous [port_pad $in_port]
    set previous_flop ""
    set lockup_seen 0
    set flops 0
    set lockups 0
    foreach row [dict get $chain_rows $chain] {
        lassign $row name clock edge
        if {![dict exists $instances $name]} {
            fail "chain $chain: no instance $name"
            set previous ""
            continue
        }
        set inst [dict get $instances $name]
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_dllrq* $master_name]} {
            set scan_input D
            set root [clock_root [$inst findITerm GATE_N]]
            incr lockups
        } elseif {[dict exists $scan_flops $inst]} {
            set scan_input SCD
            set root [clock_root [$inst findITerm CLK]]
            incr flops
            if {[dict exists $chained $inst]} {
                fail "chain $chain: $name is also in chain [dict get $chained $inst]"
            }
            dict set chained $inst $chain
        } else {
            fail "chain $chain: $name is a $master_name, neither scan flop nor lockup latch"
            continue
        }

        lassign [driver [[$inst findITerm $scan_input] getNet]] source inversions
        if {$previous ne "" && ($source ne $previous || $inversions % 2)} {
            fail "chain $chain: scan input of $name is not driven by the cell before it"
        }
        set previous $inst

        if {$scan_input eq "D"} {
            if {[lindex $root 0] ne $clock || $previous_flop eq "" || [lindex $root 0] ne [dict get $previous_flop clock]} {
                fail "chain $chain: lockup $name is clocked by '[lindex $root 0]', not by the flop before it"
            }
            set lockup_seen 1
            continue
        }
        if {$root ne [list $clock $edge]} {
            fail "chain $chain: $name is clocked by '$root', the chain file says $clock $edge"
        }

        # Lockup between clock trees; a rising-edge flop never ahead of a
        # falling-edge one on the same tree, which would lose a position
        if {$previous_flop ne "" && !$lockup_seen} {
            if {[dict get $previous_flop clock] ne $clock} {
                fail "chain $chain: no lockup between [dict get $previous_flop name] ([dict get $previous_flop clock]) and $name ($clock)"
            } elseif {[dict get $previous_flop edge] eq "rise" && $edge eq "fall"} {
                fail "chain $chain: falling-edge $name follows rising-edge [dict get $previous_flop name]"
            }
        }
        if {$previous_flop eq "" && $chain < 4 && $edge ne "fall"} {
            fail "chain $chain starts with $name on the $edge edge, expected a falling-edge capture flop"
        }
        if {$chain < 4 && ($clock ne "adc_dco" || ![regexp "^u_core\[./\]gen_channel\\\[$chain\\\]\\." $name])} {
            fail "chain $chain holds $name ($clock), which is no adc_dco flop of channel $chain" "member $chain"
        }
        if {$chain >= 4 && $clock ni {core_clk spi_sck}} {
            fail "chain $chain holds $name on $clock, expected core_clk or spi_sck" "member $chain"
        }
        set previous_flop [dict create name $name clock $clock edge $edge inst $inst]
        set lockup_seen 0
    }

    if {$flops != [dict get $record flops] || $lockups != [dict get $record lockups]} {
        fail "chain $chain: header counts [dict get $record flops] flops and [dict get $record lockups] lockups, rows hold $flops and $lockups"
    }
    set out_pad [port_pad $out_port]
    if {$out_pad ne "" && [lindex [driver [[$out_pad findITerm c2p] getNet]] 0] ne $previous} {
        fail "chain $chain: $out_port is not driven by the chain's last cell"
    }
    if {$previous_flop ne "" && [dict exists $first_stages [dict get $previous_flop inst]]} {
        fail "chain $chain ends on the synchronizer first stage [dict get $previous_flop name]"
    }
    puts "Scan chain $chain: $flops flops, $lockups lockups"
}
dict for {kind count} $repeats {
    if {$count > 5} {
        puts "FAIL ... and [expr {$count - 5}] more findings of the kind above ($kind)"
    }
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
if {$unchained > 0} {
    fail "$unchained scan flops are in no chain"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN FAIL $database: $failures findings"
    exit 1
}
puts "FLOORPLAN PASS $database"
