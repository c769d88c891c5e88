# ------------------------------------------------------------------
# port_timing_missing_port.sed   Timing model without spi_miso
# ------------------------------------------------------------------

s/pin("spi_miso")/pin("spi_miso_lost")/
