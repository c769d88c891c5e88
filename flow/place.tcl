# ------------------------------------------------------------------
# place.tcl   Global placement, repair and detailed placement
# ------------------------------------------------------------------

set input_stage 2_floorplan
source flow/setup.tcl
stage_settings place
stage_settings route
set_routing_layers -signal $signal_layers

# Global placement. The placer's routes hold back the capacity that
# global routing does, so that it swells cells where wires will crowd.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density \
    -routability_target_rc_metric $route_aim -routability_inflation_ratio_coef $swell_coefficient
if {$scan_stitch_script ne ""} {
    source $scan_stitch_script
}
write_db $build_dir/3_1_global.odb

# Electrical repair
estimate_parasitics -placement
repair_design
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
