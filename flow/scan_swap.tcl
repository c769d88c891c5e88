# ------------------------------------------------------------------
# scan_swap.tcl   Scan flops and clock gate test enables
# ------------------------------------------------------------------

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# The TAP keeps its own clock in shift mode
set unscanned_clocks {jtag_tck}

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

# Replaces a cell by its scan twin, which has the same pins and more,
# under the same name and place
proc scan_twin {inst master} {
    set name [$inst getName]
    set twin [odb::dbInst_create [ord::get_db_block] $master "$name.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    if {[$inst isPlaced]} {
        $twin setOrient [$inst getOrient]
        $twin setLocation {*}[$inst getLocation]
        $twin setPlacementStatus [$inst getPlacementStatus]
    }
    if {[$inst isDoNotTouch]} {
        $twin setDoNotTouch 1
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    return $twin
}

proc scan_is_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------

# The root gates of the RTL carry scan_en on their test enable, while
# gates inferred by synthesis may have it tied, or have none
set clock_gates {}
set plain_gates 0
foreach inst [$scan_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master_name]} {
        lappend clock_gates $inst
    } elseif {[regsub {^sg13g2_lgcp_} $master_name {sg13g2_slgcp_} scan_name]} {
        lappend clock_gates [scan_twin $inst [$scan_db findMaster $scan_name]]
        incr plain_gates
    }
}
set scan_enable_nets {}
foreach gate $clock_gates {
    set net [[$gate findITerm SCE] getNet]
    if {$net ne "NULL" && ![scan_is_tie $net] && $net ni $scan_enable_nets} {
        lappend scan_enable_nets $net
    }
}
if {[llength $scan_enable_nets] != 1} {
    error "scan swap: expected one scan enable net on the clock gates' SCE pins, found [llength $scan_enable_nets]"
}
set scan_enable [lindex $scan_enable_nets 0]
puts "Scan swap: scan enable is net [$scan_enable getName]"

# Every gate held open in shift
set retied_gates 0
set dropped_ties 0
foreach gate $clock_gates {
    set iterm [$gate findITerm SCE]
    set old_net [$iterm getNet]
    if {$old_net eq $scan_enable} {
        continue
    }
    $iterm disconnect
    $iterm connect $scan_enable
    incr retied_gates

    # A tie cell left without loads goes too
    if {$old_net ne "NULL" && [scan_is_tie $old_net] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
        odb::dbNet_destroy $old_net
        incr dropped_ties
    }
}
puts "Scan swap: [llength $clock_gates] clock gates, $plain_gates given a test enable, $retied_gates test enables moved to scan enable, $dropped_ties tie cells removed"

# ------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------

# Same drive and pins, plus SCD and SCE. Until the chains are stitched
# the scan input is tied to the flop's own output. Placement and its
# repairs then see the load that the chain will add, and no tie net
# spans the core to pull cells together.
# Reset synchronizers stay out of the chains: shifting through them would
# pulse the resets of whole domains. Their last stage drives reset pins
# through buffers alone, and their first stage feeds the last.
proc scan_drives_reset {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                return 1
            }
            if {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
                set output [[$inst findITerm [expr {[regexp {^sg13g2_inv_} $master_name] ? "Y" : "X"}]] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return 0
}

set reset_stages [dict create]
foreach inst [$scan_block getInsts] {
    if {![regexp {^sg13g2_dfrbpq?_} [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL" || ![scan_drives_reset $output]} {
        continue
    }
    dict set reset_stages [$inst getName] 1
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_dfrbpq?_} [[[$iterm getInst] getMaster] getName]]} {
            dict set reset_stages [[$iterm getInst] getName] 1
        }
    }
}

set swapped 0
set unscanned [dict create]
foreach inst [$scan_block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regsub {^sg13g2_(dfrbpq?_[0-9]+)$} $master_name {sg13g2_s\1} scan_name]} {
        continue
    }
    if {[dict exists $reset_stages $name]} {
        dict lappend unscanned "reset synchronizer" $name
        continue
    }
    set source [scan_clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} {
        dict lappend unscanned "clock traced to no pad" $name
        continue
    }
    if {[lindex $source 0] in $unscanned_clocks} {
        dict lappend unscanned "[lindex $source 0] domain" $name
        continue
    }
    set scan_master [$scan_db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        dict lappend unscanned "no scan twin $scan_name" $name
        continue
    }

    set scan_inst [scan_twin $inst $scan_master]
    set output [[$scan_inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $scan_block "$name.q"]
        [$scan_inst findITerm Q] connect $output
    }
    [$scan_inst findITerm SCD] connect $output
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}

# Latches stay as they are
foreach inst [$scan_block getInsts] {
    if {[regexp {^sg13g2_dl[hl]} [[$inst getMaster] getName]]} {
        dict lappend unscanned "latch" [$inst getName]
    }
}

global_connect

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts "Scan swap: $swapped flops replaced by scan flops"
dict for {reason names} $unscanned {
    puts [format "Scan swap: %5d unscanned, %s" [llength $names] $reason]
    foreach name [lrange $names 0 4] {
        puts "    $name"
    }
    if {[llength $names] > 5} {
        puts "    ..."
    }
}
