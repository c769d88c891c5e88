# ------------------------------------------------------------------
# power_missing_sram.tcl   Layout with one SRAM instance removed
# ------------------------------------------------------------------

# FAULT_DB names a layout; histogram 1's macro is removed, so that the
# power split finds 13 SRAMs. The layout goes to FAULT_LAYOUT.
read_db $::env(FAULT_DB)
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {gen_histogram\[1\]\.u_histogram\.u_sram\.u_macro$} $name]} {
        odb::dbInst_destroy $inst
        puts "removed $name"
    }
}
write_db $::env(FAULT_LAYOUT)
