# ------------------------------------------------------------------
# scan.sdc   Tester timing of the pins in scan shift
# ------------------------------------------------------------------

# Tester drives inputs on the falling shift clock edge. adc_data[27:20]
# carry scan_out in this mode; their read-back stops at the core's
# test-mode mask, so their input delay times nothing
set tester_inputs [get_ports {adc_data[*] adc_or[3:1] acq_gate spi_cs_n spi_mosi jtag_tms jtag_tdi}]
set_input_delay -clock core_clk -clock_fall -max 5.0 $tester_inputs
set_input_delay -clock core_clk -clock_fall -min 0.0 $tester_inputs

# Tester strobes outputs before the next rising edge
set tester_outputs [get_ports {adc_data[27:20] spi_miso jtag_tdo}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0  $tester_outputs
set_load 10.0 [get_ports {adc_data[27:20]}]
