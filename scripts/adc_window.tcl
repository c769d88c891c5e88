# ------------------------------------------------------------------
# adc_window.tcl   ADC pin timing and delay cells, one corner
# ------------------------------------------------------------------

source flow/settings/common.tcl
stage_settings cts

foreach name {FLOW_DB WINDOW_CORNER WINDOW_SPEF WINDOW_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set corner $::env(WINDOW_CORNER)
set table_file $::env(WINDOW_TABLE)
file delete -force $table_file
if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner"
}
foreach file [list $::env(FLOW_DB) $::env(WINDOW_SPEF)] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# Only this corner is loaded, so that no latency of the other leaks in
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
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
read_spef $::env(WINDOW_SPEF)
set block [ord::get_db_block]

# Bond pads' own capacitance at the pins, which extraction leaves out;
# the bidirectional pins keep the ADC's trace beside it
# (WINDOW_BOND_PAD: 0 none, 1 the flow's figure, else a load in pF)
set pad_load 0.0
if {[info exists ::env(WINDOW_BOND_PAD)] && $::env(WINDOW_BOND_PAD) ni {"" 0}} {
    set pad_load [expr {$::env(WINDOW_BOND_PAD) == 1 ? $bond_pad_capacitance : $::env(WINDOW_BOND_PAD)}]
    set trace_load 0.5
    set_load -pin_load $pad_load [get_ports {adc_dco adc_data_in[*] adc_or[*]}]
    set_load -pin_load [expr {$trace_load + $pad_load}] [get_ports {adc_data_io[*]}]
}

proc pad_of {port_name} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port_name] getNet] getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
            return [$iterm getInst]
        }
    }
    error "$port_name has no pad cell"
}

# Early and late arrival of a rising edge at a pin: {early late}
proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    foreach {match early late} [regexp -all -inline {\([^)]*\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        return [list $early $late]
    }
    error "no rising arrival at [get_full_name $pin]"
}

# Early and late arrival of a falling edge from a clock's falling edge,
# less the time of that edge: {early late}
proc clock_fall_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp "\\($clock v\\) r \\S+ f (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "no falling arrival of $clock at [get_full_name $pin]"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    list [expr {$early - $edge}] [expr {$late - $edge}]
}

# ------------------------------------------------------------------
# Delay cells, buffers and inverters between each pad and its capture
# registers
# ------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^sg13g2_(dly|buf_|inv_)} [[$inst getMaster] getName]
}

# Output net of a cell; none for antenna diodes
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# {cells capture_pins} behind a pad's core-side pin: the repeaters on
# the paths that end at capture registers, through the test-mode mask
proc chain {pad} {
    set cells [dict create]
    set ends {}
    set visited [dict create]
    set stack [list [list [[$pad findITerm p2c] getNet] {}]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net path
        set stack [lrange $stack 0 end-1]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match $::capture_pattern [string map {\\ {}} [$inst getName]]]
                    && [[$iterm getMTerm] getName] eq "D"} {
                lappend ends [string map {\\ {}} [$inst getName]]/D
                foreach cell $path {
                    dict set cells $cell 1
                }
            } elseif {![$master isSequential] && ![$master isBlock] && [string match CORE* [$master getType]]
                    && [llength $path] < 40} {
                set next $path
                if {[is_repeater $inst]} {
                    lappend next [$inst getName]
                }
                set output [output_of $inst]
                if {$output ne ""} {
                    lappend stack [list $output $next]
                }
            }
        }
    }
    list [dict keys $cells] $ends
}

proc worst {port delay_type} {
    set paths [find_timing_paths -from $port -path_delay $delay_type -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no $delay_type path from [get_full_name $port]"
    }
    get_property [lindex $paths 0] slack
}

proc delay_of {inst_name} {
    set inst [get_cells $inst_name]
    set rise [get_property [get_timing_edges -from [get_pins -of_objects $inst -filter "direction==input"] \
        -to [get_pins -of_objects $inst -filter "direction==output"]] delay_min_rise]
    lindex $rise 0
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

set rows {}
set pad_arrivals {}
set worst_hold ""
set worst_setup ""
set ports 0
set with_cells 0
set spare {}
set port_patterns [expr {[info exists ::env(WINDOW_PORTS)] ? $::env(WINDOW_PORTS) : {adc_data_in[*] adc_data_io[*] adc_or[*]}}]
foreach port [get_ports $port_patterns] {
    set name [get_full_name $port]
    set pad [pad_of $name]
    lassign [chain $pad] cells ends
    if {![llength $ends]} {
        error "$name reaches no capture register"
    }
    lassign [rise_arrival [get_pins [$pad getName]/p2c]] early late
    lappend pad_arrivals $early $late
    set hold [worst $port min]
    set setup [worst $port max]
    set smallest ""
    foreach cell $cells {
        set delay [delay_of $cell]
        if {$smallest eq "" || $delay < $smallest} {
            set smallest $delay
        }
    }
    if {[llength $cells]} {
        incr with_cells
        if {$hold > $smallest} {
            lappend spare $name
        }
    }
    set worst_hold [expr {$worst_hold eq "" ? $hold : min($worst_hold, $hold)}]
    set worst_setup [expr {$worst_setup eq "" ? $setup : min($worst_setup, $setup)}]
    lappend rows [format "%-16s %8d %6d %10.3f %10.3f %10s" $name [llength $ends] [llength $cells] $hold $setup \
        [expr {$smallest eq "" ? "-" : [format %.3f $smallest]}]]
    incr ports
}

set table [open $table_file w]
puts $table "ADC pins at the $corner corner, func mode, [file tail $::env(WINDOW_SPEF)], [format %.2f $pad_load] pF of bond pad"
set dco_pin [get_pins [[pad_of adc_dco] getName]/p2c]
lassign [rise_arrival $dco_pin] early late
lassign [clock_fall_arrival $dco_pin adc_dco] fall_early fall_late
puts $table [format "adc_dco at its pad's core pin: rise %.3f:%.3f ns, fall %.3f:%.3f ns after its edge" \
    $early $late $fall_early $fall_late]
puts $table [format "data pins, rising data at the pads' core pins: %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$pad_arrivals] [tcl::mathfunc::max {*}$pad_arrivals]]
puts $table [format "%-16s %8s %6s %10s %10s %10s" port captures cells hold_ns setup_ns least_cell]
foreach row $rows {
    puts $table $row
}
puts $table "$ports pins, $with_cells with delay cells, [llength $spare] whose hold slack exceeds their smallest cell"
puts $table [format "worst hold %.3f ns, worst setup %.3f ns" $worst_hold $worst_setup]
foreach name $spare {
    puts $table "  spare: $name"
}
close $table
puts [exec cat $table_file]
if {$worst_hold < 0 || $worst_setup < 0} {
    error "ADC pins miss the window: hold [format %.3f $worst_hold] ns, setup [format %.3f $worst_setup] ns"
}
