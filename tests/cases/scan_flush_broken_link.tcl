# ------------------------------------------------------------------
# scan_flush_broken_link.tcl   Netlist with one scan link broken
# ------------------------------------------------------------------

# FAULT_DB and FAULT_CHAINS name a placed database with scan and its
# chain file; the flop at position 100 of chain 3 takes its scan data
# from its own output, and the netlist goes to FAULT_NETLIST
read_db $::env(FAULT_DB)
set file [open $::env(FAULT_CHAINS)]
foreach line [split [read $file] \n] {
    if {[regexp {^3 100 (\S+)} $line -> name]} {
        break
    }
}
close $file
set flop [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
puts "broken link at $name"
write_verilog $::env(FAULT_NETLIST)
