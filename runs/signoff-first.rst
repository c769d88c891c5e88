.. ------------------------------------------------------------------
.. signoff-first.rst   First full sign-off run of the routed chip
.. ------------------------------------------------------------------

=================================
Run signoff-first: full sign-off
=================================

The first full run of make signoff built the chip from a clean checkout of commit 68b2818 to GDS and ran the
sign-off command on it in every mode (func, shift, bist) at the slow, typical and fast corners. The flow took 8.5
minutes to GDS on four threads (eight for detailed routing), most of it in the GDS merge and metal fill. The RTL of
this commit is the one before the hierarchical core_clk gating of run power-gating, so the power figures below are
those of the older RTL.

.. image:: layout.png
   :width: 100%

The flow's own reports on the final database, with extracted parasitics, are given below.

====== ======= =========== ========== ========== ==========
Mode   Corner  Setup WNS   Setup TNS  Hold WNS   Hold TNS
====== ======= =========== ========== ========== ==========
func   slow    +0.380      0          +0.190     0
func   fast    +2.424      0          +0.048     0
shift  slow    +10.646     0          +0.233     0
shift  fast    +13.060     0          +0.073     0
bist   slow    +0.380      0          +0.190     0
bist   fast    +2.424      0          +0.048     0
====== ======= =========== ========== ========== ==========

Global routing ended with an overflow of 58 tracks on 50 gcell edges, which detailed routing resolved with no router
violation and no antenna violation. Detailed placement reported 55.9% utilization after routing repair. The
starting utilization was 51.9% on a die of 3,790 x 1,793 um.

The sign-off command took 78 minutes, most of them in DRC with the kit's extra rules. Its own figures, read from
its report, were: setup slack +0.561 ns (func, slow corner), hold slack +0.055 ns (func, fast corner), clock skew
0.94 ns, port skew 0.57 ns, clock slew 63 ps at the typical corner, 37,031 synthesized cells, 48,815 placed cells of
892,619 um2, 55.9% utilization, 3.14 m of signal wire, 45.3 mW at full load (13.2 mW of it in the macros and 2.4 mW
in the pads, on the RTL before the gating of run power-gating), and 5.5 mV of static drop (0.46%). Its verdict per
check is given below.

============================================ ===================================================================
Checks                                       Result
============================================ ===================================================================
lock, design, size, bench, coverage, mutants pass
gatesim, equiv, rtl                          pass; rtl compared with test_mode = 0, 60 of 25,165 points rest on
                                             20,000 random cycles (the lanes' partial products)
placement, macros, grid, routing, antenna    pass
corners, parasitics, slack, clocks           pass in every mode and corner
power, ir, goals                             pass; static drop 0.46% on VDD and 0.30% on VSS at full load
record                                       error: runs/signoff.csv has no row yet; it is written by a whole run
                                             with --record
lvs                                          pass, 28 of 28 items
structure                                    fail: the two scan lockup latches were not listed; now allowed
electrical                                   fail: jtag_tdo at 10.25 pF (its cell's tables end at 10 pF), now
                                             5 pF; the scan-output ports carry 10 pF in shift mode against the
                                             input driver's limit, open in signoff/pending
crossings                                    fail: 1,169 crossings had no entry; now listed by scheme
sdc, constrained                             open: no locked budgets for JTAG and tester pins; the inout ADC
                                             bits counted as outputs (signoff/pending)
drc                                          fail: 26,144 metal fill tiles off the 5 nm grid (Metal1 3,136,
                                             Metal3 7,652, Metal4 7,704, Metal5 7,652), GatPoly density 9.22%
                                             against 15%. The Pad.fR markers of bond pad against pad cell are
                                             not counted; front-end, well and extra rules clean
============================================ ===================================================================

The project's own checks then ran on the final netlist and database of the same commit, with sign-off's typical
parasitics for power. They are given below.

=================== ========================================================================================
Check               Result
=================== ========================================================================================
check-gating        pass, 93.8% of flops behind clock gates (this RTL; 95.7% after run power-gating)
check-reset-x       pass, no unknown control output or macro enable after reset, on RTL and netlist
check-scan-flush    pass, all eight chains flushed with a pattern 200 bits longer than each chain
check-bist          pass, memory BIST through the TAP on the final netlist, all five engines done, no fail
check-power         fail, idle 28.7% and one channel 48.8% of full load (22.82 mW), before the gating change
ir-maps             written, ir_vdd.png and ir_vss.png, scaled to 1.6% of 1.2 V
utilization         51.9% at the floorplan, 55.96% final
=================== ========================================================================================

.. image:: ir_vdd.png
   :width: 49%

.. image:: ir_vss.png
   :width: 49%

The fixes named in the table were made after the run (commits 5fad2e5 and later). A partial run of structure,
electrical and crossings on the same layout with the later configuration and constraints then passed structure (7 of
7) and crossings (15 of 15, the two direct resets listed with a reason and not verified) and left electrical open on
the shift-mode scan-output ports only, as signoff/pending lists. They have not been through a second full run. The DRC findings come from the GDS merge's own fill (flow/gds.py). It places its smaller metal squares in each gap
on an origin of their own rather than on the die's grid, which is the likely source of the off-grid markers; the
markers' places have not yet been matched against those squares. It fills Activ but not GatPoly. The density of every metal is within
its limits (Metal1 51.2%, Metal5 57.4%, TopMetal2 45.7%), and Activ is at 39.5%. The deck took 49 minutes for the
density rules alone. The idle power target is open, as run power-gating records.
