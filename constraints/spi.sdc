# ------------------------------------------------------------------
# spi.sdc   SPI slave port, mode 0
# ------------------------------------------------------------------

# Master launches on the falling edge
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -clock_fall -max 16.0 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0.0  $spi_inputs

# MISO launched on the rising edge, sampled on the next
set_output_delay -clock spi_sck -max 14.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0  [get_ports spi_miso]
