# ------------------------------------------------------------------
# jtag.sdc   Test access port
# ------------------------------------------------------------------

# Tester launches on the falling edge
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -clock_fall -max 10.0 $jtag_inputs
set_input_delay -clock jtag_tck -clock_fall -min 0.0  $jtag_inputs

# TDO sampled by the tester on the rising edge
set_output_delay -clock jtag_tck -max 10.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0  [get_ports jtag_tdo]
