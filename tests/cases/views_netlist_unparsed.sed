# ------------------------------------------------------------------
# views_netlist_unparsed.sed   Netlist with a line that is not Verilog
# ------------------------------------------------------------------

/^endmodule$/i\ sg13g2_buf_1 @extra (.A(net1));
