.. ------------------------------------------------------------------
.. synthesis-lanes.rst   First synthesis and the choice of N_LANES
.. ------------------------------------------------------------------

=====================================
Run synthesis-lanes: first synthesis
=====================================

The first synthesis of the whole chip, at the slow corner with the flow's functional constraints, gave 45,554 cells
and 7,790 registers at N_LANES = 4, with only the ten clock gates that the RTL instantiates. Synthesis took no
register enable of the chip for a clock gate (its message is kept with the tools' log excerpts).

Every register's clear came either straight from the rst_n pad through the test-mode bypass of the reset
synchronizer, or from a reset synchronizer whose own clear did. Synthesis takes an enable for a gate only where the
register's clear is a timed net or a reset input, and behind the pad cell rst_n is neither. Removing the bypass alone
did not change the result, because synthesis still traced the clear to the pad. Two changes together cured it.

- The reset synchronizer has no bypass. Its flops are kept out of the scan chains, and with rst_n held high by the
  tester its output stays released in shift and capture.
- The core is synthesized as its own top, so that its rst_n is an input port, and the pad ring is synthesized around
  it with the core as a black box.

The figures before and after are given below. Cells are those of the core and the pad ring together.

================================== ======== ========= =========== ==============
Synthesis                          N_LANES  Cells     Registers   Clock gates
================================== ======== ========= =========== ==============
whole chip, reset bypass           4        45,554    7,790       10
core alone, no bypass              4        40,218    7,790       579
core alone, no bypass              2        37,006    7,574       541
================================== ======== ========= =========== ==============

N_LANES was then set to 2, which brings the count nearest to the planned 32,000 cells. At 2 lanes each channel is
offered a pop every second core cycle, which is 57.5 million events per second per channel, far above the 1 Mcps
workload. The count stays above the plan's estimate by 16%. The largest contributors are the register file's read
multiplexer and counters (about 6,600 cells), the peak fitter (about 3,300) and the four channels (about 4,800 each).
