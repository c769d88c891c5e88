# ------------------------------------------------------------------
# modes.tcl   Scan shift scenes beside the functional ones
# ------------------------------------------------------------------

# Repairs see the flow's own mode at both corners and scan shift at
# both corners. In shift core_clk runs every tree, so paths between the
# trees and from the scan inputs get hold checks that the functional
# mode leaves out. The BIST mode has the functional constraints.
set_mode $mode
read_sdc -mode $mode constraints/$mode.sdc
if {$mode ne "shift"} {
    read_sdc -mode shift constraints/shift.sdc
    dict for {corner libs} $corner_libs {
        define_scene shift_$corner -mode shift -liberty $libs
    }
}
set_scene [lindex [dict keys $corner_libs] 0]
