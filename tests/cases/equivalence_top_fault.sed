# ------------------------------------------------------------------
# equivalence_top_fault.sed   Two ADC pads of the chip swapped
# ------------------------------------------------------------------
# Applied to a copy of the synthesized chip netlist; the chip-top
# equivalence check must then fail.
s/\.pad(adc_data_in\[3\])/.pad(adc_data_in[SWAP])/
s/\.pad(adc_data_in\[4\])/.pad(adc_data_in[3])/
s/\.pad(adc_data_in\[SWAP\])/.pad(adc_data_in[4])/
