# ------------------------------------------------------------------
# power.tcl   Power of one run's activity at the typical corner
# ------------------------------------------------------------------

source flow/settings/common.tcl

# Typical views of the cells, the pads and the macros
set typical_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    {*}[lmap macro $macro_masters { string cat $kit/sg13g2_sram/lib/ $macro _typ_1p20V_25C.lib }]]
define_corners typ
foreach lib $typical_libs {
    read_liberty -corner typ $lib
}

read_db $::env(POWER_DB)
set ::clock_tree_built [expr {[info exists ::env(POWER_PROPAGATED)] && $::env(POWER_PROPAGATED)}]
read_sdc constraints/func.sdc
source $rc_script

# Extracted parasitics where a SPEF is given, else placement estimates
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef -corner typ $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# Activity of the bench's window, in the dump's time steps
read_vcd -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) $::env(POWER_VCD)
report_power -corner typ -digits 6
