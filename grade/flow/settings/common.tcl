# ------------------------------------------------------------------
# common.tcl   125 MHz grade: folders, netlist and constraints
# ------------------------------------------------------------------

set build_dir build/grade/flow
set netlist   build/grade/synth/chukar.v
set sdc_dir   constraints/grade
