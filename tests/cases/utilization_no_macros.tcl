# ------------------------------------------------------------------
# utilization_no_macros.tcl   Floorplan with every SRAM removed
# ------------------------------------------------------------------

# FAULT_DB names a layout; its macros are removed, so that the starting
# utilization falls below the outline's band. The layout goes to
# FAULT_LAYOUT.
read_db $::env(FAULT_DB)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "removed $removed macros"
write_db $::env(FAULT_LAYOUT)
