# ------------------------------------------------------------------
# setup.tcl   Read views, design, constraints and wire values
# ------------------------------------------------------------------

source flow/settings/common.tcl

# Views
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# Design: the netlist, or the database of the stage before
if {![info exists input_db] && [info exists input_stage]} {
    set input_db $build_dir/$input_stage.odb
}
if {![info exists input_db] && [info exists ::env(FLOW_DB)]} {
    set input_db $::env(FLOW_DB)
}
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_verilog $netlist
    link_design $design
}

# Constraints of the mode
if {![info exists mode]} {
    set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
}
read_sdc $sdc_dir/$mode.sdc

# Wires
source $rc_script
set_dont_use $dont_use_cells

# Options of the place-and-route tool beyond OpenROAD's
set ::hold_repair_options {}
set ::eco_hold_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
