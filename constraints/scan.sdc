# ------------------------------------------------------------------
# scan.sdc   Tester timing of the pins in scan shift
# ------------------------------------------------------------------

# Tester channels drive every pin that receives, the scan outputs too
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# Tester load on each output
set_load 2.0 [get_ports {adc_data_io[*] spi_miso jtag_tdo}]

# Tester drives inputs between 10 and 15 ns after the falling shift
# clock edge. The capture registers of the ADC bus take its pads on
# both clock edges, and the delay leaves both edges a hold margin of
# 10 ns less the tree's insertion: inputs that changed on the edge
# itself would need delay cells on every ADC data input, which then
# switch with the ADC's baseline in functional mode too.
# adc_data_io carry scan_out in this mode; their read-back stops at the
# core's test-mode mask, so their input delay times nothing
set tester_inputs [get_ports {adc_data_in[*] adc_data_io[*] adc_or[3:1] acq_gate spi_cs_n spi_mosi jtag_tms jtag_tdi}]
set_input_delay -clock core_clk -clock_fall -max 15.0 $tester_inputs
set_input_delay -clock core_clk -clock_fall -min 10.0 $tester_inputs

# Tester strobes outputs before the next rising edge
set tester_outputs [get_ports {adc_data_io[*] spi_miso jtag_tdo}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0  $tester_outputs
