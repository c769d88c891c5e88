# ------------------------------------------------------------------
# clock_tree.tcl   Insertion delay, skew and root gate slack
# ------------------------------------------------------------------

source flow/settings/common.tcl
stage_settings cts

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

set corner      [setting CLOCK_CORNER]
set database    [setting FLOW_DB]
set mode        [setting CLOCK_MODE func]
set sdc_file    [setting CLOCK_SDC $sdc_dir/$mode.sdc]
set spef_file   [setting CLOCK_SPEF none]
set table_file  [setting CLOCK_TABLE]
set clock_names [setting CLOCK_NAMES {core_clk adc_dco spi_sck jtag_tck}]
set gate_master $root_gate_master
set gate_names  [setting CLOCK_ROOT_GATES $root_gate_pattern]

file delete -force $table_file

if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner, not one of [dict keys $corner_libs]"
}
foreach file [list $database $sdc_file {*}[expr {$spef_file eq "none" ? {} : [list $spef_file]}]] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# ------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------

# Only this corner's Liberty is read. With both corners in one session
# the propagated latencies of one corner leak into the other.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $database

set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script

set block [ord::get_db_block]

# Parasitics: the given SPEF, or extraction of the routed metal with the
# flow's rules, bond pads left out as in flow/report.tcl
if {$spef_file ne "none"} {
    read_spef $spef_file
    set parasitics $spef_file
} else {
    foreach inst [$block getInsts] {
        if {[string match COVER* [[$inst getMaster] getType]]} {
            foreach iterm [$inst getITerms] {
                $iterm disconnect
            }
        }
    }
    stage_settings route
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    set parasitics "extraction with [file tail $extraction_rules]"
}

# A clock net with routed metal but no parasitics would time as ideal
# wire. The nets from clock ports to their pads carry no metal.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set inst [$block findInst [string range $name 0 [string last / $name]-1]]
        set net [[$inst findITerm [get_name $pin]] getNet]
    } else {
        set pin [get_ports -quiet $name]
        if {![llength $pin]} {
            error "unannotated driver $name not found"
        }
        set net [[$block findBTerm $name] getNet]
    }
    if {![get_property $pin is_clock]} {
        continue
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        puts "Unannotated clock net [$net getName] at $name"
        incr unannotated
    }
}
if {$unannotated} {
    error "$unannotated clock nets have no parasitics"
}

# ------------------------------------------------------------------
# Arrival of the active edge
# ------------------------------------------------------------------

# Latency of a clock pin from the source port, midway between early and
# late, for the edge that the register acts on: the rising edge of
# flops, the falling edge of the low-enabled latches (GATE_N)
proc latency {pin clock edge} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set early {}
    set late {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name source r_early r_late f_early f_late]} {
            continue
        }
        if {$name ne $clock} {
            continue
        }
        set times [expr {$edge eq "rise" ? [list $r_early $r_late] : [list $f_early $f_late]}]
        if {![string is double -strict [lindex $times 0]]} {
            continue
        }
        set waveform [[lindex [get_clocks $clock] 0] waveform]
        set start [sta::time_sta_ui [lindex $waveform [expr {$source eq "^" ? 0 : 1}]]]
        lappend early [expr {[lindex $times 0] - $start}]
        lappend late [expr {[lindex $times 1] - $start}]
    }
    if {![llength $early]} {
        error "no $edge arrival of $clock at [get_full_name $pin]"
    }
    expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}
}

proc is_block {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    [$inst getMaster] isBlock
}

# {count least greatest mean least_pin greatest_pin} of {pin latency}
proc spread {arrivals} {
    set least ""
    set greatest ""
    set total 0.0
    foreach {pin time} $arrivals {
        if {$least eq "" || $time < [dict get $arrivals $least]} {
            set least $pin
        }
        if {$greatest eq "" || $time > [dict get $arrivals $greatest]} {
            set greatest $pin
        }
        set total [expr {$total + $time}]
    }
    set count [dict size $arrivals]
    list $count [dict get $arrivals $least] [dict get $arrivals $greatest] [expr {$total / $count}] $least $greatest
}

# ------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------

# Flops, latches and SRAM clock pins of each clock. Clock gates are no
# registers to the timer, and the clocks of a pin follow case analysis.
set flops   [dict create]
set latches [dict create]
set srams   [dict create]
set sources [dict create]
foreach name $clock_names {
    set clock [get_clocks -quiet $name]
    if {![llength $clock]} {
        error "clock $name is not defined in $sdc_file"
    }
    if {![get_property $clock is_propagated]} {
        error "clock $name is not propagated"
    }
    set ports [get_property $clock sources]
    if {[llength $ports] != 1 || ![get_property [lindex $ports 0] is_port]} {
        error "clock $name does not start at one port"
    }
    dict set sources $name [get_full_name [lindex $ports 0]]
    dict set flops $name {}
    dict set latches $name {}
    dict set srams $name {}
}

set level_sensitive [dict create]
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set level_sensitive [get_full_name $pin] 1
}
# Capture band: flops whose clock comes through the band's own branch
# of trunk and leaf buffers (flow/cts.tcl), reported apart
proc on_capture_branch {pin} {
    set block [ord::get_db_block]
    set net [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_name $pin]] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match capture_* [$inst getName]]} {
            return 1
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

set band [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks]} {
        lappend unclocked $name
    }
    foreach clock $clocks {
        if {$clock ni $clock_names} {
            continue
        }
        if {[dict exists $level_sensitive $name]} {
            set edge [expr {[string match *_N [get_name $pin]] ? "fall" : "rise"}]
            dict set latches $clock $name [latency $pin $clock $edge]
        } elseif {[is_block $pin]} {
            dict set srams $clock $name [latency $pin $clock rise]
        } else {
            dict set flops $clock $name [latency $pin $clock rise]
            if {[on_capture_branch $pin]} {
                dict set band $clock $name [dict get $flops $clock $name]
            }
        }
    }
}
foreach name $clock_names {
    if {![dict size [dict get $flops $name]]} {
        error "clock $name reaches no flop"
    }
}

# Flops of each clock off the capture band's branch, and on it
set tree [dict create]
foreach name $clock_names {
    dict set tree $name {}
    if {![dict exists $band $name]} {
        dict set band $name {}
    }
    dict for {pin time} [dict get $flops $name] {
        if {![dict exists $band $name $pin]} {
            dict set tree $name $pin $time
        }
    }
}

# ------------------------------------------------------------------
# Root gates
# ------------------------------------------------------------------

proc plain {name} {
    string map {\\ {}} $name
}

# Register clock pins behind a clock gate, through buffers, inverters
# and the lower clock gates
proc gated_pins {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                lappend pins [plain [$inst getName]]/$pin
            }
        }
    }
    return $pins
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_master && [string match $gate_names [plain [$inst getName]]]} {
        lappend gates $inst
    }
}
if {![llength $gates]} {
    error "no root clock gates ($gate_master, $gate_names)"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set gate_rows {}
foreach gate $gates {
    set name [plain [$gate getName]]
    set clock_pin [get_pins $name/CLK]
    set clock ""
    foreach candidate [get_property $clock_pin clocks] {
        if {[get_name $candidate] in $clock_names} {
            set clock [get_name $candidate]
        }
    }
    if {$clock eq ""} {
        error "root gate $name is on none of the clocks $clock_names"
    }
    set behind [dict create]
    foreach pin [gated_pins $gate] {
        if {[dict exists $flops $clock $pin]} {
            dict set behind $pin [dict get $flops $clock $pin]
        }
    }
    if {![dict size $behind]} {
        error "root gate $name drives no flop of $clock"
    }

    # Setup at the enable, and the register that launches it
    set enable_pin [get_pins $name/GATE]
    set slack [get_property $enable_pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "enable of root gate $name has no setup check"
    }
    set start ""
    with_output_to_variable text { report_checks -path_delay max -to $enable_pin }
    regexp {Startpoint: (\S+)} $text -> start
    set start_latency ""
    foreach start_pin [get_pins -quiet $start/CLK] {
        if {[dict exists $flops $clock [get_full_name $start_pin]]} {
            set start_latency [dict get $flops $clock [get_full_name $start_pin]]
        }
    }

    lappend gate_rows [list $name $clock [latency $clock_pin $clock rise] [spread $behind] $slack $start $start_latency]
}

# ------------------------------------------------------------------
# Added clock groups
# ------------------------------------------------------------------

# CLOCK_GROUPS, a net pattern, names leaf nets that a change added to
# the trees. Their flops' arrival, and the worst setup and hold paths
# that end at them and start from them, are listed.
set group_pattern [setting CLOCK_GROUPS none]
set group_lines {}
proc worst_path {kind direction insts} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    with_output_to_variable text { report_checks -path_delay $delay -$direction $insts -group_path_count 1 }
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end] ||
        ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        error "no $kind path $direction the added groups' flops"
    }
    return [format "%-5s %-4s %8.3f  %s -> %s" $kind $direction $slack $start $end]
}
if {$group_pattern ne "none"} {
    set group_nets [lsort [lmap net [$block getNets] {
        expr {[string match $group_pattern [$net getName]] ? $net : [continue]}
    }]]
    if {![llength $group_nets]} {
        error "no net matches CLOCK_GROUPS $group_pattern"
    }
    set group_insts {}
    set group_arrivals [dict create]
    foreach net $group_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
                continue
            }
            set name [plain [[$iterm getInst] getName]]
            lappend group_insts [get_cells $name]
            foreach clock $clock_names {
                if {[dict exists $flops $clock $name/[[$iterm getMTerm] getName]]} {
                    dict set group_arrivals $name/[[$iterm getMTerm] getName] \
                        [dict get $flops $clock $name/[[$iterm getMTerm] getName]]
                }
            }
        }
    }
    if {![llength $group_insts]} {
        error "the CLOCK_GROUPS nets drive no flop"
    }
    lassign [spread $group_arrivals] count least greatest mean
    lappend group_lines [format "Added clock groups: %d nets (%s), %d flops, arrival %.3f to %.3f ns, mean %.3f" \
        [llength $group_nets] $group_pattern $count $least $greatest $mean]
    lappend group_lines [format "%-5s %-4s %8s  %s" check side slack "start -> end"]
    foreach kind {setup hold} {
        foreach direction {to from} {
            lappend group_lines [worst_path $kind $direction $group_insts]
        }
    }
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

set lines {}
lappend lines "Clock tree, mode $mode, corner $corner"
lappend lines "Database   $database"
lappend lines "Parasitics $parasitics"
lappend lines "Times in ns from the clock's source port, midway between early and late arrival"
lappend lines ""
lappend lines [format "%-9s %-8s %-8s %6s %8s %8s %8s %8s  %s" clock port sinks count least greatest mean skew "least pin, greatest pin"]
foreach name $clock_names {
    foreach kind {flops tree band latches srams} {
        if {$kind eq "tree" && ![dict size [dict get $band $name]]} {
            continue
        }
        set arrivals [dict get [set $kind] $name]
        if {![dict size $arrivals]} {
            continue
        }
        lassign [spread $arrivals] count least greatest mean least_pin greatest_pin
        lappend lines [format "%-9s %-8s %-8s %6d %8.3f %8.3f %8.3f %8.3f  %s, %s" $name [dict get $sources $name] $kind \
            $count $least $greatest $mean [expr {$greatest - $least}] $least_pin $greatest_pin]
    }
}

lappend lines [string trimright [format "%-9s %-8s %-8s %6d  %s" - - unclocked [llength $unclocked] [join [lrange $unclocked 0 2] ", "]]]

# The enable of a root gate is set up against the clock at the gate.
# Insertion counts from the gate's clock pin to the mean of its flops,
# and launch from the gate's clock pin to the enable register's.
lappend lines ""
lappend lines "Root gates: clock at the gate, at its flops, and setup slack at its enable (GATE)"
lappend lines [format "%-50s %-8s %6s %8s %8s %8s %8s %8s %9s %8s %8s" \
    "root gate" clock flops gate least greatest mean skew insertion launch slack]
foreach row $gate_rows {
    lassign $row name clock gate_latency behind slack start start_latency
    lassign $behind count least greatest mean
    set launch -
    if {$start_latency ne ""} {
        set launch [format %.3f [expr {$start_latency - $gate_latency}]]
    }
    lappend lines [format "%-50s %-8s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %9.3f %8s %8.3f" $name $clock $count \
        $gate_latency $least $greatest $mean [expr {$greatest - $least}] [expr {$mean - $gate_latency}] $launch $slack]
}
lappend lines ""
lappend lines "Root gate pins"
foreach row $gate_rows {
    lassign $row name clock gate_latency behind slack start
    lappend lines "$name: least [lindex $behind 4], greatest [lindex $behind 5], enable from $start"
}

if {[llength $group_lines]} {
    lappend lines ""
    lappend lines {*}$group_lines
}

set file [open $table_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
