# ------------------------------------------------------------------
# modes.tcl   Scan shift scenes beside the functional ones
# ------------------------------------------------------------------

# Repairs see the flow's own mode at both corners and scan shift at
# both corners. In shift core_clk runs every tree, so paths between the
# trees and from the scan inputs get hold checks that the functional
# mode leaves out. The BIST mode has the functional constraints.
set_mode $mode
read_sdc -mode $mode $sdc_dir/$mode.sdc
if {$mode ne "shift"} {
    read_sdc -mode shift $sdc_dir/shift.sdc
    dict for {corner libs} $corner_libs {
        define_scene shift_$corner -mode shift -liberty $libs
    }
}
set_scene [lindex [dict keys $corner_libs] 0]

# Repairs count each bond pad on the pins that only receive, so that
# the ADC pins keep their hold margin with it. The other pins carry the
# board's far larger loads. Reports leave it out, as sign-off does.
foreach repair_mode [lsort -unique [list $mode shift]] {
    set_mode $repair_mode
    set_load -pin_load $bond_pad_capacitance [get_ports -filter "direction == input"]
}
set_mode $mode
