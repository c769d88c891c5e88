# ------------------------------------------------------------------
# board.sdc   Board drivers and loads in func and bist
# ------------------------------------------------------------------

# ADC, host and JTAG probe drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Host SPI input, JTAG probe and the ADC's data traces
set_load 10.0 [get_ports spi_miso]
set_load 5.0  [get_ports jtag_tdo]
set_load 0.5  [get_ports {adc_data_io[*]}]
