# ------------------------------------------------------------------
# netlist.tcl   Verilog netlist of a layout database
# ------------------------------------------------------------------

read_db $::env(FLOW_DB)
write_verilog $::env(NETLIST_FILE)
