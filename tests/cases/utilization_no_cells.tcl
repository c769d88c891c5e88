# ------------------------------------------------------------------
# utilization_no_cells.tcl   Layout with every standard cell removed
# ------------------------------------------------------------------

# FAULT_DB names a layout; its standard cells are removed and macros,
# pads and fill are kept, so that the utilization check finds no cells.
# The layout goes to FAULT_LAYOUT.
read_db $::env(FAULT_DB)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "removed $removed standard cells"
write_db $::env(FAULT_LAYOUT)
