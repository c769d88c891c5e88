# ------------------------------------------------------------------
# adc.sdc   ADC data bus against its forwarded clock
# ------------------------------------------------------------------

# Data on both DCO edges
set adc_inputs [get_ports {adc_data_in[*] adc_data_io[*] adc_or[*]}]
set_input_delay -clock adc_dco -max 4.5 $adc_inputs
set_input_delay -clock adc_dco -min 1.0 $adc_inputs
set_input_delay -clock adc_dco -clock_fall -max 4.5 -add_delay $adc_inputs
set_input_delay -clock adc_dco -clock_fall -min 1.0 -add_delay $adc_inputs

# The scan outputs' pads do not drive while test_mode is low, so the
# output side of adc_data_io has no external delay in these modes
set adc_outputs [get_ports {adc_data_io[*]}]
set_output_delay -clock adc_dco -max 0.0 $adc_outputs
set_output_delay -clock adc_dco -min 0.0 $adc_outputs
set_output_delay -clock adc_dco -clock_fall -max 0.0 -add_delay $adc_outputs
set_output_delay -clock adc_dco -clock_fall -min 0.0 -add_delay $adc_outputs
