# ------------------------------------------------------------------
# common.tcl   Die of release 1.6: folders, netlist and constraints
# ------------------------------------------------------------------

set build_dir build/grade/flow
set netlist   build/grade/synth/chukar.v
set sdc_dir   constraints/grade

# The checks and views of the 115 MHz grade read the release's own
# constraints
if {[info exists ::env(FLOW_SDC_DIR)]} {
    set sdc_dir $::env(FLOW_SDC_DIR)
}
