.. ------------------------------------------------------------------
.. signoff-second.rst   Second full sign-off run, after RTL freeze
.. ------------------------------------------------------------------

=====================================
Run signoff-second: full sign-off
=====================================

The second full run of make signoff (with RECORD=1) built the chip from a clean checkout of commit b6d6d16 to GDS
and ran the sign-off command on it in every mode (func, shift, bist) at the slow, typical and fast corners, then the
project's own checks on the final netlist and database. This commit holds the frozen RTL and the fixed outline
(specification, sections 7.1 and 7.4), the shift-mode tester timing of 10 to 15 ns after the falling edge, and the
GDS merge's GatPoly fill and grid-snapped metal fill. The layout took 10.3 minutes to GDS on four threads (eight for
detailed routing), and the sign-off command 92 minutes, most of them in DRC.

.. image:: layout.png
   :width: 100%

The flow's own reports on the final database, with extracted parasitics, are given below.

====== ======= =========== ========== ========== ==========
Mode   Corner  Setup WNS   Setup TNS  Hold WNS   Hold TNS
====== ======= =========== ========== ========== ==========
func   slow    +0.928      0          +0.163     0
func   fast    +2.578      0          +0.039     0
shift  slow    +1.165      0          +0.163     0
shift  fast    +3.295      0          +0.044     0
bist   slow    +0.928      0          +0.163     0
bist   fast    +2.578      0          +0.039     0
====== ======= =========== ========== ========== ==========

The floorplan started at 51.9% on the fixed outline of 283 rows (die 3,790 x 1,793 um, core 3,069.6 x
1,069.74 um). Global routing ended with an overflow of 149 tracks on 103 gcell edges, which detailed routing
resolved with no router violation. Detailed placement reported 56.4% after routing repair; sign-off counts 55.9%.

Sign-off's figures, from its report and runs/signoff.csv, were: setup slack +1.185 ns (func, slow corner), hold
slack +0.045 ns (func, fast corner), clock skew 0.84 ns, port skew 0.49 ns, clock slew 61 ps at the typical corner,
36,891 synthesized cells, 48,898 placed cells of 895,229 um2, 3.18 m of signal wire, 43.86 mW at full load (13.22 mW
in the macros, 2.55 mW in the pads), and 8.0 mV of static drop (0.67%) on VDD. Its verdict per check is given
below.

============================================ ===================================================================
Checks                                       Result
============================================ ===================================================================
lock, design, size, bench, coverage, mutants pass; coverage 99.2% of lines and 98.7% of branches, mutants 90% and
                                             85% (control)
placement, macros, grid, routing, antenna    pass
structure, crossings, exceptions, clocks     pass; crossings 15 of 15, the two direct resets listed with a reason
                                             and not verified
gatesim, equiv, rtl                          pass; equiv and rtl compared with test_mode = 0, 60 of 25,186 rtl
                                             points rest on 20,000 random cycles
corners, parasitics, slack                   pass, 63 of 63 slack items in every mode and corner
power, ir                                    pass; static drop 0.67% on VDD and 0.29% on VSS at full load
lvs                                          pass, 28 of 28 items
drc                                          3 of 5 items pass, no rule of the kit broken. The two items that
                                             failed are the pending rows for the metal fill off the grid and for
                                             GatPoly density, under which nothing failed any more: the run asks
                                             for them to be removed, which was done (commit 38649ea)
record                                       not applicable in this run: it wrote its 16 figures to
                                             runs/signoff.csv
electrical                                   open: the tester's 10 pF on the scan-output ports in shift mode,
                                             held to the input driver's limit (tool row in signoff/pending)
sdc, constrained                             open: no locked budgets for the JTAG pins, the tester in shift mode
                                             and the inout ADC bus; the input-only bits of the inout bus counted
                                             as outputs (signoff/pending)
============================================ ===================================================================

The run's verdict was SIGNOFF FAIL, for the two stale DRC rows alone. An excerpt of its summary line::

    SIGNOFF FAIL chukar (not signed off): 25 passed; failed: drc; open: electrical, sdc, constrained;
    not applicable: frozen, rebuilt, levels, faults, record

Once the two rows were removed (commit 38649ea), the sign-off command ran again, whole and without recording, on
the same build from a checkout of that commit. It took about 75 minutes. DRC passed 3 of 3 items, record passed 18 of 18
items against runs/signoff.csv, and every other check gave the result of the table above. Its summary line::

    SIGNOFF OPEN chukar (not signed off): 27 passed; open: electrical, sdc, constrained;
    not applicable: frozen, rebuilt, levels, faults

The project's own checks then ran on the same final netlist and database, with sign-off's typical parasitics for
power. They are given below.

=================== ========================================================================================
Check               Result
=================== ========================================================================================
check-gating        pass, 7,265 of 7,590 flops (95.7%) behind clock gates, target at least 92%
check-power         pass, standard cells 22.02 mW at full load, idle 2.78 mW (12.6%, limit 15%), one channel
                    7.83 mW (35.5%, limit 40%); no SRAM enable in the idle window, on all 14 macros
check-reset-x       pass, 24 probes with no unknown pin after reset, on RTL and netlist
check-scan-flush    pass, all eight chains flushed on the final netlist
check-bist          pass, memory BIST through the TAP on the final netlist, all five engines done, no fail
ir-maps             written, ir_vdd.png and ir_vss.png, scaled to 1.6% of 1.2 V
utilization         51.9% at the floorplan, 55.94% final (895,190 um2 of cells, 941,606 um2 of macros)
=================== ========================================================================================

.. image:: ir_vdd.png
   :width: 49%

.. image:: ir_vss.png
   :width: 49%

The hold repair of the flow put 2,044 delay cells into the design. At the end, the ADC data inputs carry 8 to 12
of them each and meet hold with 1.5 ns to spare at the fast corner and 2.3 ns at the slow one. The repair after
global routing adds most of this excess: on the same tree database, global routing left 66 endpoints below the hold
margin (worst -0.171 ns, a synchronizer's first stage), and the repair then placed 1,026 cells in front of 814
loads, among them three or four on ADC inputs that met hold there by 0.45 ns. A run that repaired setup only where
it failed changed nothing (2,047 delay cells). This costs area and some idle power; idle power stays within its
target. Repairing those few endpoints by an ECO after detailed routing instead has not been tried.
