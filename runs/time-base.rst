.. ------------------------------------------------------------------
.. time-base.rst   The time base ECO on the release 1.1 layout
.. ------------------------------------------------------------------

==============================================
Run time-base: the time base ECO and sign-off
==============================================

This run built both layouts from a clean checkout of commit 09e9f37 with make signoff (RECORD=1): the release 1.1
layout from the frozen RTL and scripts, and the time base ECO on its routed database (specification, section 10).
It then ran the sign-off command on both configurations side by side and the project's own checks on both layouts.
The rebuilt release 1.1 netlist, scan chains and DEF have the sha256 sums of Run signoff-ports
(runs/release-1.1.sha256), so make still gives the signed-off layout. make signoff took 123 minutes: the release
1.1 layout 12.5, the ECO with its GDS and the patched synthesis 6.6, both sign-off runs side by side 79 and the
checks of both layouts 24.

.. image:: eco_cells.png
   :width: 100%

The picture shows the cells that the ECO added in red over the start layout (make eco-map). The time base counters
of every channel sit at the register file, beside the channel's other counters, and each channel's live-time logic
and Gray counters beside its event builder.

1 Verdicts
==========

The sign-off command's summary lines were::

    SIGNOFF PASS chukar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL chukar-eco (not signed off): 28 passed; failed: drc; not applicable: lock, rebuilt, levels, faults, record

make signoff therefore failed, with 25 of its 26 steps passed: both layouts, the release 1.1 sums, release 1.1's
sign-off, both records written, and all 24 of the project's own checks (12 on each layout). The ECO's checks passed
as below.

============================================ ===================================================================
Checks of the ECO configuration              Result
============================================ ===================================================================
design, size, bench, coverage, mutants       pass; 39,209 synthesized cells, 12 bench runs, mutants 93.3% and
                                             85% (control), none of the survivors in the new logic
placement, macros, grid, routing, antenna    pass; 49,586 placed cells, no router violation
structure, crossings, exceptions, clocks     pass; crossings 15 of 15, with the time base's Gray counters listed
gatesim, equiv, rtl                          pass; the ECO netlist proved equal to the patched RTL as synthesized
                                             anew, with test_mode = 0
frozen, goals                                pass; ports, pins, pin order, outline and placement kept
corners, parasitics, slack                   pass, 63 of 63 slack items: setup +0.560 ns (func, slow), hold
                                             +0.039 ns (func, fast), shift +3.819 ns and +0.039 ns
electrical, sdc, constrained                 pass, 28, 32 and 26 items
power, ir                                    pass; 49.18 mW at full load, static drop 0.54% (6.49 mV) on VDD
lvs                                          pass, 28 of 28 items
drc                                          fail, 3 of 4 items: one marker of rule M2Fil.h
============================================ ===================================================================

The DRC marker::

    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0
    um2 chip area [%]: 25.00' at (2000.00, 800.00) in chukar
    window_bbox_um (1600.000,400.000) - (2400.000,1200.000), ratio_percent 24.737

Release 1.1 holds 25.137% in that window. The ECO's routes added 8,649 um2 of Metal2 there and took 11,205 um2 of
fill beside them, because the GDS merge keeps its fill 0.45 um clear of every wire. The ECO's GDS now gets a second,
denser Metal2 fill (eco/flow/fill.py, commit df6db90) in every window under 26%: 1 um squares, the kit's minimum fill
width, 0.43 um apart against its minimum fill space of 0.42 um. On this layout it placed 6,880 squares and brought the
window to 25.66%. The ECO's sign-off with it is given in the release record (runs/release-1.2.rst).

2 ECO targets
=============

The goals of the ECO's configuration were set from the plan of section 10 of the specification before the
configuration's first run. The figures reached are those of the frozen check against the release 1.1 DEF.

=================== ================================================= ==========
Figure              Goal                                              Reached
=================== ================================================= ==========
cells_added         at most 3,000                                     2,619
cells_moved         0                                                 0
nets_rerouted       at most 6,000                                     4,761
cells_removed       (no goal)                                         0
cells_resized       (no goal)                                         0
=================== ================================================= ==========

The ECO script's own log counts 2,619 cells added and none removed, resized or moved, 3,185 nets routed again, and
1,888 fillers added, 5,006 removed and 865 narrowed where the new cells took their sites. The frozen check does not
count fillers. It counts a net as routed again where its wiring differs, which also takes in nets beside the new
wires that the detailed router moved, so its figure is the higher.

3 Before and after
==================

The table gives release 1.1 (Run signoff-ports) against the ECO layout of this run. Timing is sign-off's, in mode
func unless named.

=================================== ============================ ============================
Figure                              Release 1.1 (signoff-ports)  Release 1.2 (time-base)
=================================== ============================ ============================
Synthesized cells                   37,028                       39,209 (patched RTL)
Placed cells                        46,967                       49,586
Standard-cell area                  875,555 um2                  925,235 um2
Utilization, final                  55.34%                       56.85%
Wire length                         3.150 m                      3.351 m
Setup slack, func, slow             +1.084 ns                    +0.560 ns
Hold slack, func, fast              +0.034 ns                    +0.039 ns
Setup and hold, shift               +3.808 ns, +0.034 ns         +3.819 ns, +0.039 ns
Power at full load                  45.82 mW                     49.18 mW
Static IR drop, VDD, full load      0.47%                        0.54%
Flops behind clock gates            95.7%                        95.9%
Idle and one-channel shares         11.1%, 34.1%                 9.9%, 33.3%
Scan chains                         724, 1,148, 1,149            732, 1,244, 1,245
Clock skew, slow, core_clk, adc_dco 0.40 ns, 0.39 ns             0.54 ns, 0.56 ns
ADC window hold, slow, bond pad     +0.078 ns                    +0.078 ns
Mutants caught, all and control     90%, 85%                     93.3%, 85%
Kit DRC                             no marker                    1 marker (M2Fil.h), then see
                                                                 the release record
=================================== ============================ ============================

The idle and one-channel shares, the skews and the ADC window come from the project's own checks of this run. The
ECO's checks that read sign-off's parasitics read them from the ECO's sign-off folder while the second ECO run of
section 1 was writing it; that run extracts the same DEF again, and the checks passed on it.

The setup slack of mode func fell by 0.52 ns. The flow's own report of the ECO layout puts its worst path into the
SPI read data register, through the start read path and the new OR of the read cone, at +0.337 ns; every path still
meets the clock with the uncertainty and derates of the specification.

4 How the ECO came to this form
===============================

The ECO script was run six times on the release 1.1 database before this run, and three partial and one full
sign-off run (under another name, on a copy of the ECO layout) judged its results. The causes and fixes were these.

* The first placement put every new cell at the mean place of its pins and legalized it: 1,179 cells moved up to
  360 um, because the hub around the register file has few free sites. Global placement with the start cells locked
  now spreads the new cells at a target density of 70% before they are legalized; the largest move fell to 238 um.
* The repairs on the first layouts sized 416 start cells and shifted 158. The electrical and setup repairs now see
  the start cells and unchanged nets as untouchable, and start cells that the repairs' legalizer shifts are put back.
* The first sign-off probe found three faults. The live time of each channel was not equal to the patched RTL
  (16 registers), because the event builder's age register resets to 1 and its flops hold the complement; its bits now
  pass through a new inverter. New flops were hung on leaf nets already at the fanout limit of 8, up to 33 sinks,
  because the walk down the clock trees stopped at their inverters; new scan enable pins saw slews of 6.4 ns. New
  drivers now take the flops in groups behind a net of the leaves' parent depth and polarity, and reset and scan
  enable pins in groups of eight.
* The second probe found 157 ps of clock slew at new flops (limit 150 ps), where a group of eight spread-out flops
  hung on a copy of a small leaf driver, and an inverter and its net of the same name, which sign-off's netlist reader
  refused. Clock groups now take six flops behind the tree's most common leaf driver, and the names differ.
* With the groups in place, three core runs went into one chain (1,436 flops). Each channel's core run now goes into
  the shortest core chain that holds that channel's flops, so the chains are 1,244 or 1,245 long.
* The flow's timing had the SPI read path at -0.035 ns, where the first read cone put a multiplexer behind the start
  read path. The read cone now ORs the time base into the read data, which is 0 at those addresses before the ECO,
  and the setup repair aims at 0.3 ns.

The full probe, on the layout that this run rebuilt (the same DEF), passed every check up to LVS; it was stopped
during DRC. A first clean-checkout run of commit d4603c7 failed the ECO configuration's size, equiv and gatesim
checks, because make eco-final did not build the patched RTL's synthesis that they read; it now does (commit
09e9f37).

5 Not checked
=============

* The hand-off views of the ECO layout and their comparisons with sign-off were made on the layout before the second
  fill, which changes only Metal2 fill in the GDS.
* Scan capture, ATPG, insertion delays in shift mode, dynamic IR, electromigration and slow and fast corner power, as
  in release 1.1.
