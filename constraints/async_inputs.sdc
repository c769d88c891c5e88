# ------------------------------------------------------------------
# async_inputs.sdc   Inputs without a clock
# ------------------------------------------------------------------

# Start of the path only
set async_inputs [get_ports {rst_n acq_gate jtag_trst_n}]
set_input_delay -clock core_clk 0.0 $async_inputs

# Each of these inputs enters every domain that reads it through a
# synchronizer, so it has no setup or hold relation to any clock. Hold
# is cut, and setup is replaced by one core period, which keeps the wire
# to the farthest synchronizer short.
set_max_delay $::core_clk_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
