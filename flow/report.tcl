# ------------------------------------------------------------------
# report.tcl   Area, timing and clock arrival of a stage in one mode
# ------------------------------------------------------------------

# Stages behind the tree time propagated clocks
if {[info exists ::env(FLOW_TREE)] && $::env(FLOW_TREE)} {
    set ::clock_tree_built 1
}
source flow/setup.tcl

# Wires: placement estimate, global routes, or extraction of the routed
# metal with the flow's rules
set parasitics [expr {[info exists ::env(FLOW_PARASITICS)] ? $::env(FLOW_PARASITICS) : "placement"}]
switch -- $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extraction {
        # Bond pads and the port pins over them leave the port nets, as
        # in sign-off's extraction. This one would count each bond pad
        # as 1.6 pF and each pin box as 0.39 pF of wire, where the drawn
        # pad has about 0.17 pF (specification, section 8.2).
        set block [ord::get_db_block]
        foreach inst [$block getInsts] {
            if {[string match COVER* [[$inst getMaster] getType]]} {
                foreach iterm [$inst getITerms] {
                    $iterm disconnect
                }
            }
        }
        foreach port [$block getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
        stage_settings route
        source flow/parasitics.tcl
        extract_corners $build_dir/reports/parasitics_$mode.spef
    }
    default {
        error "unknown parasitics $parasitics"
    }
}
puts "Mode $mode, parasitics by $parasitics"

# Area
report_design_area
report_cell_usage

# ------------------------------------------------------------------
# Slack by corner
# ------------------------------------------------------------------

puts [format "%-8s %-6s %10s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
foreach corner [dict keys $corner_libs] {
    puts [format "%-8s %-6s %10.3f %10.3f %10.3f %10.3f" $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Setup at the slow corner, hold at the fast one
report_checks -path_delay max -corner slow -format end -group_path_count 5 -digits 3
report_checks -path_delay min -corner fast -format end -group_path_count 5 -digits 3
report_checks -path_delay max -corner slow -digits 3
report_checks -path_delay min -corner fast -digits 3

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------

# Arrival of a clock pin's active edge, less the edge time at the
# source, for one corner: {clock latency} or empty
proc pin_latency {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    foreach {match clock edge early late} [regexp -all -inline {\((\S+) ([v^])\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        set waveform [[lindex [get_clocks $clock] 0] waveform]
        set start [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
        return [list $clock [expr {($early + $late) / 2 - $start}]]
    }
    return {}
}

proc is_block {cell} {
    [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Sinks as sign-off counts them: registers, but no macro or clock gate
proc tree_sinks {} {
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[is_block $cell]} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} {
            continue
        }
        lappend sinks $pin
    }
    return $sinks
}

# Registers behind the data ports, and those in front of the outputs
proc port_registers {ports} {
    set pins {}
    foreach port [get_ports -quiet $ports] {
        set ends {}
        if {[get_property $port direction] in {input bidirect}} {
            lappend ends {*}[get_fanout -from $port -endpoints_only]
        }
        if {[get_property $port direction] in {output bidirect}} {
            lappend ends {*}[get_fanin -to $port -startpoints_only]
        }
        foreach end $ends {
            if {[get_property $end is_port]} {
                continue
            }
            set cell [get_cells -of_objects $end]
            if {[is_block $cell]} {
                continue
            }
            foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
                dict set pins [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    dict values $pins
}

if {$::clock_tree_built} {
    set sinks [tree_sinks]
    set ports [port_registers {adc_data* adc_or* spi_mosi spi_cs_n spi_miso}]
    set srams {}
    foreach cell [get_cells -hierarchical *] {
        if {[is_block $cell]} {
            lappend srams $cell
        }
    }
    foreach corner [dict keys $corner_libs] {
        set arrivals [dict create]
        foreach pin $sinks {
            set found [pin_latency $pin $corner]
            if {[llength $found]} {
                dict set arrivals [lindex $found 0] [get_full_name $pin] [lindex $found 1]
            }
        }
        puts [format "%-8s %-6s %-9s %6s %8s %8s %8s %10s %s" mode corner clock sinks mean min max port_skew worst_port]
        dict for {clock pins} $arrivals {
            set latencies [dict values $pins]
            set average [mean $latencies]
            set worst 0.0
            set worst_pin ""
            foreach pin $ports {
                set name [get_full_name $pin]
                if {[dict exists $pins $name] && abs([dict get $pins $name] - $average) > $worst} {
                    set worst [expr {abs([dict get $pins $name] - $average)}]
                    set worst_pin $name
                }
            }
            puts [format "%-8s %-6s %-9s %6d %8.3f %8.3f %8.3f %10.3f %s" $mode $corner $clock [llength $latencies] \
                $average [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $worst $worst_pin]
        }

        # Each SRAM clock pin against the registers that take its read data
        foreach sram $srams {
            foreach clock_pin [get_pins -of_objects $sram -filter "is_register_clock"] {
                set found [pin_latency $clock_pin $corner]
                if {![llength $found]} {
                    continue
                }
                set readers {}
                foreach end [get_fanout -from [get_pins -of_objects $sram -filter "direction == output"] -endpoints_only] {
                    set cell [get_cells -of_objects $end]
                    foreach reader_clock [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
                        set reader [pin_latency $reader_clock $corner]
                        if {[llength $reader]} {
                            lappend readers [lindex $reader 1]
                        }
                    }
                }
                if {[llength $readers]} {
                    puts [format "sram %-6s %s at %.3f, read registers at %.3f (%.3f later)" $corner \
                        [get_full_name $clock_pin] [lindex $found 1] [mean $readers] [expr {[mean $readers] - [lindex $found 1]}]]
                }
            }
        }
    }
}
