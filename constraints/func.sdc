# ------------------------------------------------------------------
# func.sdc   Functional mode
# ------------------------------------------------------------------

source constraints/clocks_func.sdc

# Scan off; test_mode is tied on the board
set_case_analysis 0 [get_ports test_mode]

source constraints/board.sdc
source constraints/environment.sdc
source constraints/adc.sdc
source constraints/spi.sdc
source constraints/jtag.sdc
source constraints/async_inputs.sdc
source constraints/crossings.sdc
