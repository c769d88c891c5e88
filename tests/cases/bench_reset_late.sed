# ------------------------------------------------------------------
# bench_reset_late.sed   Bench resets high at time zero, as before
# ------------------------------------------------------------------
# Applied to a copy of the bench files; the RTL assertions then fire at
# the first core_clk edge while the core reset is unknown, and the
# four-state bench check must fail.
s/pins\.rst_n <= 0;/pins.rst_n = 1;/
s/pins\.jtag_trst_n <= 0;/pins.jtag_trst_n = 1;/
