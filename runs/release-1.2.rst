.. ------------------------------------------------------------------
.. release-1.2.rst   Release 1.2 of the Chukar-DPP chip
.. ------------------------------------------------------------------

====================
Release 1.2
====================

Release 1.2 is the release 1.1 layout with the time base ECO (specification, section 10), with the ECO's GDS given a
second Metal2 fill (commit df6db90). It is signed off by Run record-1.2 (runs/record-1.2.rst): make signoff RECORD=1
from a clean checkout of commit d73c6ac gave SIGNOFF PASS on both configurations, the ECO's DRC with all 863 rules
and the second fill, and every project check passed; make signoff-release on the same build gave SIGNOFF PASS on
both. Its DEF is the one that Run time-base built (sha256 bf0ccfb8). Release 1.1 is kept: make rebuilds its layout
unchanged, and its own record (runs/release-1.1.rst) holds its figures. Sections 1 and 2 below describe the earlier
runs of Run time-base, which did not yet sign the release off.

1 Sign-off
==========

make signoff RECORD=1 from the clean checkout of 09e9f37 gave these verdicts::

    SIGNOFF PASS chukar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL chukar-eco (not signed off): 28 passed; failed: drc; not applicable: lock, rebuilt, levels, faults, record

The ECO's one failure was rule M2Fil.h of the kit's density deck: the window of 800 x 800 um at (1,600, 400) um held
24.737% of Metal2 and its fill, against at least 25%. Release 1.1 holds 25.137% there. The ECO's routes added 8,649
um2 of Metal2 to that window and removed 11,205 um2 of the fill beside them (measured on the two GDS files of the
run). Commit df6db90 adds a second fill step to the ECO's GDS (eco/flow/fill.py): 1 um squares at 0.43 um spacing in
the free Metal2 of every window under 26%. On this layout it placed 6,880 squares and brought the window to 25.66%,
and a check of the new fill found no square under 1 um wide, closer than 0.42 um to another or to Metal2, or off
the 5 nm grid.

The ECO's GDS was then made again on the same build with the two commands of the new make rules (the GDS merge of
flow/gds.py and the second fill), and the ECO configuration was run again on it with --record, and with --release
beside it; release 1.1's configuration had its --release run on the same build:

* Release 1.1, ``signoff run signoff/chukar.toml --release``, 77 minutes beside the two ECO runs::

      SIGNOFF PASS chukar: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

  Its record check passed 18 of 18 items against the figures that make signoff had written.
* ECO, ``signoff run signoff/chukar-eco.toml --release`` on the GDS with the second fill, 77 minutes::

      SIGNOFF PASS chukar-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

  Its DRC ran the 591 rules of a release run (the command leaves out the kit's extra rules above 10,000 cells) and
  found no marker, M2Fil.h included. Its record check passed 18 of 18 items against the ECO's figures that make
  signoff had written, which the second fill does not change.
* ECO, ``signoff run signoff/chukar-eco.toml --record`` on the same GDS: it passed every check up to LVS and was still in the kit's
  DRC decks when the session ended, so it has no verdict, and the ECO's 863-rule DRC with the second fill has not been
  run to its end.

All 24 of the project's own checks of make signoff passed, 12 on each layout. On the ECO layout: gating 95.9%,
idle share 9.9% and one-channel share 33.3% with no SRAM enable in idle, static IR at 1.25 times full load 0.59% on
VDD and 0.43% on VSS, utilization 56.85%, clock skew at the slow corner 0.54 ns (core_clk) and 0.56 ns (adc_dco
tree), ADC window hold +0.175 ns at the slow corner and +0.078 ns with the bond pads, scan flush through chains of
732, 1,244 and 1,245 flops, BIST on the final netlist and the four-state reset check. The checks that read sign-off's
parasitics read the ECO's from its sign-off folder while the second ECO run above was writing them.

2 Figures
=========

The figures of the targets table are given below for the ECO layout, from Run time-base; Run record-1.2 gave the
same figures. Release 1.1's are in its record.

=============================== ========================================= ==========================================
Item                            Target                                    Measured
=============================== ========================================= ==========================================
Clock                           115 MHz at slow 1.08 V 125 C, every mode  setup +0.560 ns, hold +0.039 ns (func);
                                and corner                                shift +3.819 ns and +0.039 ns
Cells                           about 37,000 planned                      39,209 synthesized from the patched RTL,
                                                                          49,586 placed
ECO                             at most 3,000 added, none moved, at most  2,619 added, none moved, removed or
                                6,000 nets routed again                   resized, 4,761 nets routed again
Throughput                      3,960 kcps                                3,996 kcps, no event lost
Idle standard-cell power        at most 15% of full load                  9.9% (2.53 of 25.52 mW)
One channel acquiring           at most 40% of full load                  33.3%
Flops behind clock gates        at least 92%                              95.9% (7,681 of 8,006)
SRAM enables in idle            none                                      none, on all 14 macros
Static IR drop                  2% at 1.25 times full load (1.6% at full  sign-off 0.54% at full load (6.49 mV);
                                load)                                     own check 0.59% VDD and 0.43% VSS at
                                                                          1.25 times
Power                           (none)                                    49.18 mW at full load (45.82 mW in 1.1)
LVS                             clean                                     clean, 28 of 28 items
Die area                        at most 6,795,500 um2                     6,795,470 um2, unchanged
Utilization                     52% at the start                          51.9% at the start, 56.9% final
=============================== ========================================= ==========================================

3 Open items
============

* The ECO widened the slow-corner skew of the core_clk trees from 0.40 to 0.54 ns and of the adc_dco trees from
  0.39 to 0.56 ns. Specification section 10.6 gives the ECO's trees and the paths that pay for it (the worst, a
  removal check into a LIVE_TIME bit, keeps +0.030 ns at the fast corner in the project's report).
* A new run within 22 periods of a stop starts one sample early (interface datasheet, section 3.3; review row R30):
  release 1.1's behaviour, stated in the datasheet, not changed in the logic.
* SRAM power rests on the kit's fixed energy per access (estimate), and the bond pad's capacitance on a hand
  calculation from the kit's layer figures.
* Not checked: insertion delays in shift mode, dynamic IR drop, electromigration, power at the slow and fast corners,
  scan capture and ATPG, equivalence of the placed chip in test mode and of the three-state pads.
