.. ------------------------------------------------------------------
.. placement-first.rst   First placement of the full chip
.. ------------------------------------------------------------------

=====================================
Run placement-first: first placement
=====================================

The full chip (N_LANES = 2, 37,006 synthesized cells, 7,473 scan flops) was placed on the floorplan of the
specification, section 7, at commit d2b5ce9. The die is 3,790 x 1,793 um and the core 3,069.6 x 1,069.7 um. The
starting utilization, counted as standard cells plus macros over the core area with the scan flops swapped in, is
51.9%. Global placement at a target density of 0.60 ended with an overflow of 0.0994, and detailed placement
reported 53.7% utilization with 807,274 um2 of movable cells. Eight scan chains were stitched by location, with
three lockup latches.

.. image:: 3_place.png
   :width: 100%

The placed timing, with ideal clocks, 5% derates and the specification's uncertainties, is given below.

====== ======= =========== =========== ========== ===========
Mode   Corner  Setup WNS   Setup TNS   Hold WNS   Hold TNS
====== ======= =========== =========== ========== ===========
func   slow    -0.054      -0.213      -0.554     -115.888
func   fast    +1.561      0           -0.228     -51.969
shift  slow    +12.243     0           -0.554     -115.931
bist   slow    -0.054      -0.213      -0.554     -115.888
====== ======= =========== =========== ========== ===========

The worst setup path in func and bist is the recovery of the SPI framing reset. spi_cs_n arrives 16 ns after the
falling SCK edge, passes the pad (0.94 ns) and a buffer tree to the framing flops, and misses the rising edge by
54 ps with ideal clocks. The SCK tree's insertion delay after clock tree synthesis adds to the required time of this
check, so it is expected to pass there, and is to be read again after the tree. All hold misses are at SRAM data and
address pins before the tree and hold repair.

In the first placement the shift mode missed setup by 5.65 ns. The path started at adc_data[27], which the SDC gave a
tester input delay although the pad drives scan_out in that mode, and passed the pad's 10 pF output load. The tester
input delays now leave out adc_data[27:20].
