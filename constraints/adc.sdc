# ------------------------------------------------------------------
# adc.sdc   ADC data bus against its forwarded clock
# ------------------------------------------------------------------

# Data on both DCO edges
set adc_inputs [get_ports {adc_data_in[*] adc_data_io[*] adc_or[*]}]
set_input_delay -clock adc_dco -max 4.5 $adc_inputs
set_input_delay -clock adc_dco -min 1.0 $adc_inputs
set_input_delay -clock adc_dco -clock_fall -max 4.5 -add_delay $adc_inputs
set_input_delay -clock adc_dco -clock_fall -min 1.0 -add_delay $adc_inputs
