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
read_sdc $sdc_dir/func.sdc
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

# ------------------------------------------------------------------
# SRAM and pad instances behind the Macro and Pad groups
# ------------------------------------------------------------------

# Classes come from the layout's masters, not from Liberty, so that the
# script can hold the report's groups to the instances they should cover.
# Spare cells and their ties (spare_*) are standard cells, listed apart.
set corner [sta::find_corner typ]
set class_count [dict create sram 0 pad 0 spare 0]
set class_power [dict create sram 0.0 pad 0.0 spare 0.0]
set class_leakage 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        set class sram
    } elseif {[string match sg13g2_IOPad* [$master getName]] || [string match bondpad* [$master getName]]} {
        set class pad
    } elseif {[string match spare_* $name] && [$master getType] eq "CORE"} {
        set class spare
    } else {
        continue
    }
    set powers [sta::instance_power [sta::find_instance $name] $corner]
    dict incr class_count $class
    dict set class_power $class [expr {[dict get $class_power $class] + [lindex $powers 3]}]
    if {$class eq "spare"} {
        set class_leakage [expr {$class_leakage + [lindex $powers 2]}]
    }
}
foreach class {sram pad spare} {
    puts [format "CLASS %-5s %4d %.6e" $class [dict get $class_count $class] [dict get $class_power $class]]
}
puts [format "LEAKAGE spare %.6e" $class_leakage]

# Power of every instance, for the drop analysis of the power grid
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
    set stream [open $::env(POWER_INSTANCES) w]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        puts $stream "$name [lindex [sta::instance_power [sta::find_instance $name] $corner] 3]"
    }
    close $stream
}
