# ------------------------------------------------------------------
# bist_stuck_data.tcl   Netlist with one macro data bit stuck
# ------------------------------------------------------------------

# FAULT_DB names a layout; histogram 2's macro takes BIST data bit 0 from
# its BIST write enable, so a March write of 0 stores 1. The netlist
# goes to FAULT_NETLIST.
read_db $::env(FAULT_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {gen_histogram\[2\]\.u_histogram\.u_sram\.u_macro$} [string map {\\ {}} [$inst getName]]]} {
        set macro $inst
    }
}
set data [$macro findITerm {A_BIST_DIN[0]}]
$data disconnect
$data connect [[$macro findITerm A_BIST_WEN] getNet]
write_verilog $::env(FAULT_NETLIST)
