.. ------------------------------------------------------------------
.. release-1.1.rst   Release 1.1 of the Chukar-DPP chip
.. ------------------------------------------------------------------

====================
Release 1.1
====================

Release 1.1 is the layout that Run signoff-ports built from a clean checkout of commit 57b436f. The commits after it
change documents, records, runs/signoff.csv and the tools' notes, and add the four-state bench check to CI (make
check-bench), so make rebuilds the same layout from the release commit. The chip is signed off: the sign-off command's verdict was SIGNOFF PASS in the full run and
SIGNOFF PASS in the release run on the same build and checkout.

1 Sign-off
==========

The sign-off command ran twice on this build. The full run (make signoff RECORD=1) gave::

    SIGNOFF PASS chukar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

It wrote its 16 figures to runs/signoff.csv, which was then committed (commit 7ad7091). The checkout was brought to
that commit, which changes runs/signoff.csv and the tools' notes only, and the release run (signoff run
signoff/chukar.toml --release) ran on the same build, so that the record check compared the figures of the same
layout. It gave::

    SIGNOFF PASS chukar: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed 18 of 18 items: the release run's figures matched the runs/signoff.csv that the full run
had written. Every other check passed again as in the full run. Its DRC ran 591 of the kit's rules, because the
command leaves out the kit's extra rules in a release of over 10,000 cells, where the full run had run all 863; both
found no marker. lock is not applicable in a
checkout outside the project's own folder, where the locked limits are compared (it passes there). The release run
took 34.5 minutes.

2 Figures
=========

The figures of the targets table are given below, each from Run signoff-ports.

=============================== ========================================= ==========================================
Item                            Target                                    Measured
=============================== ========================================= ==========================================
Clock                           115 MHz at slow 1.08 V 125 C, every mode  setup +1.084 ns, hold +0.034 ns; met in func,
                                and corner                                shift and bist at every corner
Cells                           about 37,000 planned                      37,028 synthesized, 46,967 placed
Throughput                      3,960 kcps                                3,996 kcps, no event lost
Idle standard-cell power        at most 15% of full load                  11.1% (2.52 of 22.81 mW)
One channel acquiring           at most 40% of full load                  34.1%
Flops behind clock gates        at least 92%                              95.7%
SRAM enables in idle            none                                      none, on all 14 macros
Static IR drop                  2% at 1.25 times full load (1.6% at full  0.47% VDD, 0.34% VSS at full load; 0.55% and
                                load)                                     0.41% at 1.25 times full load
Bench coverage                  90% of lines and branches                 99.2% and 98.7%; mutants 90% and 85%
LVS, DRC                        clean                                     clean; no marker of 863 rules
Die area                        at most 6,795,500 um2                     6,795,470 um2 (3,790 x 1,793 um)
Utilization                     52% at the start                          51.9% at the start, 55.3% final
=============================== ========================================= ==========================================

3 Hand-off views
================

make handoff wrote the views below into build/handoff/ from the final database of the same layout in 49 s. None of
them is committed. What each view holds and how it was checked is given in the integration notes, section 7.

========================== ============================================ ===========
View                       Files                                        Size
========================== ============================================ ===========
GDS                        chukar.gds                                   125.0 MB
LEF abstract               chukar.lef                                   0.74 MB
Liberty, three corners     chukar_slow.lib, chukar_typ.lib,             0.22 MB each
                           chukar_fast.lib
Netlists                   chukar.v, chukar_physical.v                  8.7 and 14.9 MB
SPEF, three corners        chukar_slow.spef, chukar_typ.spef,           69.6 MB each
                           chukar_fast.spef
SDC, three modes           chukar_func.sdc, chukar_shift.sdc,           27, 18 and 27 kB
                           chukar_bist.sdc
Port timing check          ports/port_timing.txt                        264 arcs, largest difference 2.2 ps
========================== ============================================ ===========

4 Changes from release 1.0
==========================

* The locked port limits were corrected, and the constraints follow them by mode. signoff/pending is empty.
* The testbench has one timescale with the RTL, asserts its resets from time zero and checks its clock periods; it
  passes in both simulators at the specified periods. The BIST run of the final netlist ran core_clk at 8.000 ns in
  release 1.0 and at 8.695 ns now.
* The bond pads are counted in the flow's repairs and left out of its timing report, as in sign-off. The ADC window
  keeps +0.078 ns of slow-corner hold with them.
* Global routing ends with no overflow (38 tracks in release 1.0).

5 Open items
============

* The ADC pad order within each channel's group is still to be taken from the board.
* SRAM power rests on the kit's fixed energy per access (estimate), and the bond pad's capacitance on a hand
  calculation from the kit's layer figures.
* Not checked: insertion delays in shift mode, dynamic IR drop, electromigration, power at the slow and fast corners,
  scan capture and ATPG, equivalence of the placed chip in test mode and of the three-state pads.
* The LEF, netlist and SPEF comparisons of the integration notes, sections 7.3 and 7.5, were made on the views of
  release 1.0 and not repeated.
