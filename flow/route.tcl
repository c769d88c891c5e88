# ------------------------------------------------------------------
# route.tcl   Global route, antennas, fillers and detailed route
# ------------------------------------------------------------------

set ::clock_tree_built 1
set input_stage 4_cts
source flow/setup.tcl
source flow/modes.tcl
stage_settings route

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# The router writes its congestion report only where some gcell edge is
# over capacity, so a report of an earlier run is removed first, and
# the overflow is read from its final table
set congestion_report $build_dir/reports/5_route_congestion.rpt
file delete -force $congestion_report
with_output_to_variable route_messages {
    global_route -congestion_report_file $congestion_report -verbose
}
puts $route_messages

# {gcell edges, tracks} over the adjusted capacity
proc overflow {messages report} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $messages -> tracks]} {
        error "no final congestion table in the global route's messages"
    }
    set edges 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[regexp {congestion:([0-9]+)} $line]} {
                incr edges
            }
        }
        close $channel
    }
    if {($tracks > 0) != ($edges > 0)} {
        error "overflow of $tracks tracks in the final table, $edges gcell edges in $report"
    }
    list $edges $tracks
}

# Setup on the global routes, repaired only where it fails. Hold is
# left to the repair on the extracted routes, because the estimates here
# bought far more delay than the misses needed.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {[worst_slack -max] < 0} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $route_setup_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

# Antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
check_antennas -report_file $build_dir/reports/5_route_antenna_global.rpt

lassign [overflow $route_messages $congestion_report] overflow_edges overflow_tracks
if {![file exists $congestion_report]} {
    set channel [open $congestion_report w]
    puts $channel "no gcell edge over its adjusted capacity"
    close $channel
}
puts "Route: global route overflow $overflow_tracks tracks on $overflow_edges gcell edges"
write_db $build_dir/5_1_global_route.odb

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# Fillers go in first, so the router sees their rails and wells
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route \
    -output_drc $build_dir/reports/5_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
set antenna_violations [check_antennas -report_file $build_dir/reports/5_route_antenna.rpt]

# Stage summary
set summary [open $build_dir/reports/5_route_summary.rpt w]
puts $summary "global route overflow   $overflow_tracks tracks on $overflow_edges gcell edges"
puts $summary "router violations       [detailed_route_num_drvs]"
puts $summary "antenna violations      $antenna_violations"
close $summary
report_wire_length -summary
report_design_area

# The database and DEF are written before any extraction, which drops
# the router's patches
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
