# ------------------------------------------------------------------
# path_classes.tcl   Worst setup slack by class of path
# ------------------------------------------------------------------

# A placed database is timed with ideal clocks, a routed one with its trees
set placed [expr {[info exists ::env(CLASS_PLACED)] && $::env(CLASS_PLACED)}]
set ::clock_tree_built [expr {!$placed}]
source flow/setup.tcl
stage_settings route

# Extraction as in the flow's reports: bond pads off the port nets
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match COVER* [[$inst getMaster] getType]]} {
        foreach iterm [$inst getITerms] {
            $iterm disconnect
        }
    }
}
if {$placed} {
    estimate_parasitics -placement
    set parasitics "placement estimate, ideal clocks"
} elseif {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef -corner slow $::env(CLASS_SPEF)
    set parasitics [file tail $::env(CLASS_SPEF)]
} else {
    source flow/parasitics.tcl
    file mkdir $build_dir/reports
    extract_corners $build_dir/reports/classes_$mode.spef
    set parasitics "extraction with [file tail $extraction_rules]"
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

# Name, start pattern and end pattern, matched in this order on the
# instance names; the first match takes the path
set classes {
    sram_read            *u_macro*                  *
    register_file_read   *                          *u_reg_file.spi_acknowledge_data*
    register_file_count  *                          *u_reg_file.*_count*
    register_file_other  *u_reg_file.*              *
    peak_fitter          *u_peak_fitter*            *
    calibration          *                          *u_cal*
    lanes_to_banks       *gen_lane*                 *u_sum_spectrum*
    bank_loop            *u_sum_spectrum*           *u_sum_spectrum*
    lanes                *                          *gen_lane*
    root_gate_enable     *                          *u_cell*
    channel_counters     *                          *gen_channel*.u_*time*
    channel_other        *                          *gen_channel*
    other                *                          *
}

set path_limit [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 20000}]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $path_limit -endpoint_path_count 1 \
    -sort_by_slack]
if {[llength $paths] == 0} {
    error "no timed path"
}

set worst [dict create]
set count [dict create]
set below [expr {[info exists ::env(CLASS_BELOW)] ? $::env(CLASS_BELOW) : 1.0}]
set crossing_worst {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set start_clock [get_property $path startpoint_clock]
    set end_clock   [get_property $path endpoint_clock]
    if {$start_clock ne "" && $end_clock ne "" \
            && [get_full_name $start_clock] ne [get_full_name $end_clock]} {
        set name between_clocks
    } elseif {$end_clock eq "" || [get_full_name $end_clock] ne "core_clk"} {
        continue
    } else {
        foreach {name start_pattern end_pattern} $classes {
            if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
                break
            }
        }
    }
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $start $end]
    }
    if {$slack < $below} {
        dict incr count $name
    }
}

puts "Path classes: [llength $paths] endpoints, parasitics by $parasitics, OCV 5%, slow corner, mode $mode"
puts [format "%-22s %9s %7s  %s" class worst_ns "<$below" "worst path"]
foreach name [lsort -command {apply {{a b} {
        upvar worst worst
        expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}
    }}} [dict keys $worst]] {
    lassign [dict get $worst $name] slack start end
    set n [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
    puts [format "%-22s %9.3f %7d  %s -> %s" $name $slack $n $start $end]
}
