# ------------------------------------------------------------------
# chukar-125.limits.toml   Chukar-DPP 125 MHz grade sign-off limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000

[limits]
# 2% at 1.25 times full-load power, checked at full-load power
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "bist"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "adc_dco"
modes          = ["func", "bist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "spi_sck"
modes          = ["func", "bist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "jtag_tck"
modes          = ["func", "bist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Board drivers: the ADC, the host and the JTAG probe
[[timing.port]]
name   = "*"
modes  = ["func", "bist"]
driver = "sg13g2_buf_4"

# Tester channel drivers in scan shift
[[timing.port]]
name   = "*"
modes  = ["shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name       = "adc_data*"
modes      = ["func", "bist"]
input_ns   = [1.0, 4.5]
both_edges = true
against    = "pin"

# The eight bidirectional ADC pins carry scan outputs in test mode only.
# With test_mode low their pad drivers are off, so the output side has
# no external delay, and the ADC's trace is their load.
[[timing.port]]
name      = "adc_data_io*"
modes     = ["func", "bist"]
output_ns = [0.0, 0.0]
load_ff   = 500
against   = "pin"

[[timing.port]]
name       = "adc_or*"
modes      = ["func", "bist"]
input_ns   = [1.0, 4.5]
both_edges = true
against    = "pin"

[[timing.port]]
name     = "spi_mosi"
modes    = ["func", "bist"]
input_ns = [0.0, 16.0]
against  = "pin"

[[timing.port]]
name     = "spi_cs_n"
modes    = ["func", "bist"]
input_ns = [0.0, 16.0]
against  = "pin"

[[timing.port]]
name      = "spi_miso"
modes     = ["func", "bist"]
output_ns = [0.0, 14.0]
load_ff   = 10000
against   = "pin"

# JTAG probe: TMS and TDI change within 10 ns of the falling TCK edge,
# TDO is sampled 10 ns ahead of the rising edge. The probe's 5 pF and
# the three-state pad's own 0.25 pF stay inside the 10 pF to which the
# kit characterizes its three-state pads.
[[timing.port]]
name     = "jtag_tms"
modes    = ["func", "bist"]
input_ns = [0.0, 10.0]
against  = "pin"

[[timing.port]]
name     = "jtag_tdi"
modes    = ["func", "bist"]
input_ns = [0.0, 10.0]
against  = "pin"

[[timing.port]]
name      = "jtag_tdo"
modes     = ["func", "bist"]
output_ns = [0.0, 10.0]
load_ff   = 5000
against   = "pin"

# Tester in scan shift: inputs change 10 to 15 ns after the falling
# shift edge and outputs are strobed 10 ns ahead of the rising edge.
# Each output carries the tester's 2 pF. A bidirectional pin's load is
# held to its driver's limit (2.4 pF for a drive-8 buffer) together
# with the pad's own capacitance, so the scan outputs can carry no more.
[[timing.port]]
name      = "adc_data*"
modes     = ["shift"]
input_ns  = [10.0, 15.0]
output_ns = [0.0, 10.0]
load_ff   = 2000
against   = "pin"

[[timing.port]]
name     = "adc_or*"
modes    = ["shift"]
input_ns = [10.0, 15.0]
against  = "pin"

[[timing.port]]
name     = "acq_gate"
modes    = ["shift"]
input_ns = [10.0, 15.0]
against  = "pin"

[[timing.port]]
name     = "spi_mosi"
modes    = ["shift"]
input_ns = [10.0, 15.0]
against  = "pin"

[[timing.port]]
name     = "spi_cs_n"
modes    = ["shift"]
input_ns = [10.0, 15.0]
against  = "pin"

[[timing.port]]
name     = "jtag_tms"
modes    = ["shift"]
input_ns = [10.0, 15.0]
against  = "pin"

[[timing.port]]
name     = "jtag_tdi"
modes    = ["shift"]
input_ns = [10.0, 15.0]
against  = "pin"

[[timing.port]]
name      = "spi_miso"
modes     = ["shift"]
output_ns = [0.0, 10.0]
load_ff   = 2000
against   = "pin"

[[timing.port]]
name      = "jtag_tdo"
modes     = ["shift"]
output_ns = [0.0, 10.0]
load_ff   = 2000
against   = "pin"

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Outline fixed at RTL freeze: 3,790 x 1,793 um
[[goal]]
figure = "die_area_um2"
max    = 6795500

[[goal]]
figure = "bench_workload_kcps"
min    = 3960
