# ------------------------------------------------------------------
# shift.sdc   Scan shift mode
# ------------------------------------------------------------------

source constraints/clocks_shift.sdc

# Test mode with scan enable; the core decodes scan_en from adc_or[0]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {adc_or[0]}]

# Chip reset held off by the tester while the chains shift
set_case_analysis 1 [get_ports rst_n]

# TAP held in reset with TCK low, as it is not scanned
set_case_analysis 0 [get_ports jtag_trst_n]
set_case_analysis 0 [get_ports jtag_tck]

# Functional clocks held low; the test clock muxes pass core_clk
set_case_analysis 0 [get_ports adc_dco]
set_case_analysis 0 [get_ports spi_sck]

source constraints/environment.sdc
source constraints/scan.sdc
