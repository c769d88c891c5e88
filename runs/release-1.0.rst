.. ------------------------------------------------------------------
.. release-1.0.rst   Release 1.0 of the Chukar-DPP chip
.. ------------------------------------------------------------------

====================
Release 1.0
====================

Release 1.0 is the layout that Run signoff-closure built from a clean checkout of commit 0822cc3. The commits after it
change documents, records and the clock tree report only, so make rebuilds the same layout from the release commit.
The chip is not signed off: the sign-off command's verdict was SIGNOFF OPEN in the full run, with the items below left
open.

1 Sign-off
==========

The sign-off command ran twice on this build. The full run (make signoff RECORD=1) gave::

    SIGNOFF OPEN chukar (not signed off): 25 passed; open: electrical, sdc, constrained;
    not applicable: lock, frozen, rebuilt, levels, faults, record

The release run (signoff run signoff/chukar.toml --release), which allows nothing to be open, gave::

    SIGNOFF FAIL chukar (not signed off): 25 passed; failed: electrical, sdc, constrained, record;
    not applicable: lock, frozen, rebuilt, levels, faults

In the release run electrical, sdc and constrained fail on the same items that the full run leaves open on the rows of
signoff/pending, because a release allows no open item. record failed on three figures, because the checkout still held
the previous layout's runs/signoff.csv while the full run wrote the new one beside it::

    fail cell_area_um2: 8.713e+05, recorded as 8.9523e+05 (within 1.79e+04)
    fail excepted_endpoints: 3180, recorded as 3176 (within 0.02)
    fail setup_slack_ns: 0.88639, recorded as 1.185 (within 0.174)

The release commit carries the new runs/signoff.csv, against which these figures match. The release run took 57
minutes, and every other check, DRC and LVS included, passed as in the full run.

2 Figures
=========

The figures of the targets table are given below, each from Run signoff-closure.

=============================== ========================================= ==========================================
Item                            Target                                    Measured
=============================== ========================================= ==========================================
Clock                           115 MHz at slow 1.08 V 125 C, every mode  setup +0.886 ns, hold +0.040 ns; met in func,
                                and corner                                shift and bist at every corner
Cells                           about 37,000 planned                      37,028 synthesized, 46,394 placed
Throughput                      3,960 kcps                                3,996 kcps, no event lost
Idle standard-cell power        at most 15% of full load                  10.7% (2.36 of 22.11 mW)
One channel acquiring           at most 40% of full load                  37.2%
Flops behind clock gates        at least 92%                              95.7%
SRAM enables in idle            none                                      none, on all 14 macros
Static IR drop                  2% at 1.25 times full load (1.6% at full  0.67% VDD, 0.31% VSS at full load; 0.87% and
                                load)                                     0.34% at 1.25 times full load
Bench coverage                  90% of lines and branches                 99.2% and 98.7%; mutants 90% and 85%
LVS, DRC                        clean                                     clean; no marker of 863 rules
Die area                        at most 6,795,500 um2                     6,795,470 um2 (3,790 x 1,793 um)
Utilization                     52% at the start                          51.9% at the start, 55.2% final
=============================== ========================================= ==========================================

3 Hand-off views
================

make handoff wrote the views below into build/handoff/ from the final database in about a minute. None of them is
committed. What each view holds and how it was checked is given in the integration notes, section 7.

========================== ============================================ ===========
View                       Files                                        Size
========================== ============================================ ===========
GDS                        chukar.gds                                   127.1 MB
LEF abstract               chukar.lef                                   0.69 MB
Liberty, three corners     chukar_slow.lib, chukar_typ.lib,             0.22 MB each
                           chukar_fast.lib
Netlists                   chukar.v, chukar_physical.v                  8.6 and 14.7 MB
SPEF, three corners        chukar_slow.spef, chukar_typ.spef,           73.1 MB each
                           chukar_fast.spef
SDC, three modes           chukar_func.sdc, chukar_shift.sdc,           25, 17 and 25 kB
                           chukar_bist.sdc
Port timing check          ports/port_timing.txt                        264 arcs, largest difference 2.2 ps
========================== ============================================ ===========

4 Open items
============

The items below stay open, each with its row in signoff/pending and its figure in the integration notes, section 8.

* The eight bidirectional pins adc_data_io[7:0] are counted as outputs without an output delay and without a load in
  func and bist, where test_mode holds their pads' output enable off (tool rows).
* The locked limits give no driver in shift, while the sdc check asks for one on every pin that receives and refuses
  any that no limit names.
* The check adds the pad pin's own capacitance to the locked 10 pF at jtag_tdo and at the scan outputs in shift,
  10.25 and 10.21 pF against pad delay tables that end at 10 pF (tool row).
* The ADC pad order within each channel's group is still to be taken from the board.
* SRAM power rests on the kit's fixed energy per access (estimate).
* Not checked: dynamic IR drop, electromigration, power at the slow and fast corners, scan capture and ATPG, equivalence
  of the placed chip in test mode, and the RTL testbench in the project's four-state simulator, which ends with exit
  status 1 because four RTL assertions fire before the core reset is known.
