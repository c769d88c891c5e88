# ------------------------------------------------------------------
# port_paths.tcl   Worst board-port paths of the final layout
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/settings/common.tcl

set corner $::env(PORT_CORNER)
set final_db [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "$build_dir/6_final.odb"}]

# Data ports and the clock that times them
set port_clocks {
    adc_data*  adc_dco
    adc_or*    adc_dco
    spi_mosi   spi_sck
    spi_cs_n   spi_sck
    spi_miso   spi_sck
    jtag_tms   jtag_tck
    jtag_tdi   jtag_tck
    jtag_tdo   jtag_tck
}

# Layout at one corner, with the bond pads off the port nets as in the
# timing views
read_db $final_db
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match COVER* [[$inst getMaster] getType]]} {
        foreach iterm [$inst getITerms] {
            $iterm disconnect
        }
    }
}
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}

# The constraints of the timing views: no board driver, so that each
# port switches at its clock edge plus its delay with no slew
rename set_driving_cell set_driving_cell_of_board
proc set_driving_cell {args} {}
read_sdc $sdc_dir/func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_board set_driving_cell
read_spef $::env(PORT_SPEF)

# Cell derates as the timer holds them, which a top applies to the
# model's delay arcs too
set sdc_copy [file rootname $::env(PORT_REPORT)].sdc
write_sdc $sdc_copy
set derates {early 1.0 late 1.0}
set source [open $sdc_copy]
foreach line [split [read $source] "\n"] {
    if {[regexp {^set_timing_derate -(early|late) (?:-cell_delay )?([0-9.]+)$} $line -> side value]} {
        dict set derates $side $value
    }
}
close $source

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

# The worst path of each port, check and clock edge, as a full report
# under a header line that names them
set report [open $::env(PORT_REPORT) w]
puts $report "CORNER $corner"
puts $report "DERATE [dict get $derates early] [dict get $derates late]"
foreach {pattern clock} $port_clocks {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
        error "no port matches $pattern"
    }
    foreach port $ports {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        puts $report "PORT $name $direction $clock"
        set checks {}
        if {$direction in {input inout bidirect}} {
            lappend checks setup max hold min
        }
        if {$direction in {output inout bidirect}} {
            lappend checks output_max max output_min min
        }
        foreach {check delay} $checks {
            foreach edge {rise fall} {
                if {[string match output* $check]} {
                    set ends [list -${edge}_from [get_clocks $clock] -to $port]
                } else {
                    set ends [list -from $port -${edge}_to [get_clocks $clock]]
                }
                set text ""
                with_output_to_variable text {
                    report_checks {*}$ends -path_delay $delay -group_path_count 1 \
                        -format full -fields capacitance -digits 4
                }
                if {[string match "*data arrival time*" $text]} {
                    puts $report "PATH $name $check $clock $edge"
                    puts $report $text
                }
            }
        }
    }
}
close $report
