# ------------------------------------------------------------------
# common.tcl   Kit views, corners and paths of every stage
# ------------------------------------------------------------------

set design chukar
set build_dir build/flow
set netlist build/synth/chukar.v

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
    $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_io/lef/sg13g2_io.lef]

# Macros by use
set delay_line_master RM_IHPSG13_2P_256x16_c2_bm_bist
set histogram_master  RM_IHPSG13_1P_512x16_c2_bm_bist
set bank_master       RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_masters [list $delay_line_master $histogram_master $bank_master]

# Corners: cells, pads, then macros
set corner_libs [dict create \
    slow [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        {*}[lmap macro $macro_masters { string cat $kit/sg13g2_sram/lib/ $macro _slow_1p08V_125C.lib }]] \
    fast [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        {*}[lmap macro $macro_masters { string cat $kit/sg13g2_sram/lib/ $macro _fast_1p32V_m55C.lib }]]]

# Wire values correlated with the flow's extraction rules
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Cells the tools may not pick
set dont_use_cells {sg13g2_IOPad* sg13g2_sighold}

# Signal layers. Clock nets, whose root and trunk rules take double
# spacing, stay above Metal2, which the cells' pins need.
set signal_layers Metal1-Metal5
set clock_layers  Metal3-Metal5

# Bond pad: a stack of Metal2 to TopMetal2 plates, 70 um square, whose
# capacitance extraction leaves out (specification, section 8.2)
set bond_pad_capacitance 0.17

# ------------------------------------------------------------------
# Variants
# ------------------------------------------------------------------

# Constraints of the modes, by folder
set sdc_dir constraints

# A variant of the layout (FLOW_VARIANT, a folder of the project) keeps
# its own build folder, netlist and constraints in its settings/common.tcl,
# and may add settings to any stage in a file of the stage's name
set flow_variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : ""}]
if {$flow_variant ne ""} {
    source $flow_variant/flow/settings/common.tcl
}

proc stage_settings {stage} {
    uplevel #0 [list source flow/settings/$stage.tcl]
    set variant_settings $::flow_variant/flow/settings/$stage.tcl
    if {$::flow_variant ne "" && [file exists $variant_settings]} {
        uplevel #0 [list source $variant_settings]
    }
}
