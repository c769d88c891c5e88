# ------------------------------------------------------------------
# gate_share.tcl   Share of flip-flops behind clock gates
# ------------------------------------------------------------------

source flow/settings/common.tcl

# A database, or else a netlist linked against the kit's views
if {[info exists ::env(GATE_DB)]} {
    set source $::env(GATE_DB)
    read_db $source
} else {
    set source [expr {[info exists ::env(GATE_NETLIST)] ? $::env(GATE_NETLIST) : $netlist}]
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_masters {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }

    # A netlist written from a final layout also holds the bond pads
    stage_settings finish
    read_lef $bond_pad_lef
    foreach lib [dict get $corner_libs slow] {
        read_liberty $lib
    }
    read_verilog $source
    link_design [expr {[info exists ::env(GATE_TOP)] ? $::env(GATE_TOP) : $design}]
}
set block [ord::get_db_block]

# Clock gate behind a clock pin, through buffers and inverters only
proc gate_behind {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        switch -glob [[$driver getMaster] getName] {
            sg13g2_slgcp_1 - sg13g2_lgcp_1 {
                return $driver
            }
            sg13g2_buf_* - sg13g2_inv_* {
                set net [[$driver findITerm A] getNet]
            }
            default {
                return ""
            }
        }
    }
    return ""
}

# Unit of a flop: its path down to the second instance below the top,
# so that small wrappers such as synchronizers count with their unit
proc unit_of {name} {
    set path {}
    set instances 0
    foreach part [lrange [split [string map {\\ {} / .} $name] .] 0 end-1] {
        lappend path $part
        if {[string match u_* $part] && [incr instances] == 2} {
            break
        }
    }
    expr {[llength $path] ? [join $path .] : "(top)"}
}

# ------------------------------------------------------------------
# Flops by gate
# ------------------------------------------------------------------

set flops 0
set gated 0
set ungated [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?dfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
    }
    incr flops
    if {[gate_behind [$inst findITerm CLK]] ne ""} {
        incr gated
    } else {
        dict incr ungated [unit_of [$inst getName]]
    }
}
if {$flops == 0} {
    puts "GATING FAIL $source: no flip-flops found"
    exit 1
}

set share [expr {double($gated) / $flops}]
puts [format "Flops behind clock gates: %d of %d (%.1f%%), target at least 92%%" $gated $flops [expr {100 * $share}]]
puts "Ungated flops by module:"
foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
    puts [format "  %6d  %s" $count $module]
}

if {$share < 0.92} {
    puts "GATING FAIL $source"
    exit 1
}
puts "GATING PASS $source"
