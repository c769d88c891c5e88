# ------------------------------------------------------------------
# cones.sdc   Clocks of the ECO's added logic
# ------------------------------------------------------------------

create_clock -name adc_dco  -period 20.0  [get_ports adc_clk]
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_groups -asynchronous -group adc_dco -group core_clk
