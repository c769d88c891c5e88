.. ------------------------------------------------------------------
.. record-1.4.rst   Record run of release 1.4, the metal revision
.. ------------------------------------------------------------------

==============
Run record-1.4
==============

make signoff RECORD=1 ran from a clean clone of commit 6f38718, with build/ linked to an empty cache folder, on the
build machine (15 cores, 47 GB of memory, no swap), and make signoff-release ran beside it on the same build, each of
its runs waiting for the recorded run of its configuration. The run rebuilt the layouts of releases 1.1 to 1.3 and the
metal layout of release 1.4 (specification, section 12), signed the four configurations three at a time, ran the
project's checks of each layout and built the hand-off views. Every sign-off verdict was SIGNOFF PASS and every
project check passed, so release 1.4 is signed off.

1 Verdicts
==========

The four layouts took 515, 296, 243 and 231 s, and the release 1.1 to 1.3 layouts matched the sums of their records
(runs/release-1.1.sha256 to release-1.3.sha256). The verdict lines of the sign-off command are below, the recorded
runs first and the release bars after them.

.. code-block:: text

   SIGNOFF PASS chukar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chukar-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS chukar-spare: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS chukar-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS chukar: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS chukar-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS chukar-spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS chukar-metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The recorded runs took 2,504, 2,828, 2,922 and 2,849 s, and the release runs 1,632, 1,636, 1,806 and 1,744 s, each
with the record check at 18 of 18 figures. make signoff passed all 59 of its steps and ended after 2 hours 2 minutes,
and make signoff-release ended 2 hours 25 minutes after the start of make signoff. The memory in use peaked at 42.3 GB,
with three sign-off runs side by side, started ten minutes apart on five cores each, and no swap was in use.

2 Metal stage
=============

The stage rewired 15 spares and 10 pins of start cells and routed the changed nets again. Its summary is below, and
its DEF (sha256 1801727a) is the one of Run metal-first, and the same at 4 router threads (make metal-repeat).

.. code-block:: text

   cells added            0
   cells removed          0
   cells resized          0
   cells moved            0
   spares used            15
   pins moved             61
   start cell pins moved  10
   nets changed           53
   nets left unrouted     0
   free spares unmarked   0
   router violations      0
   antenna violations     0

Sign-off compared the layout with the release 1.3 DEF and found no change in ports, pins, pin order, outline,
placement and base layers. Its goals gave no cell added, removed, resized or moved, and 69 nets routed again, the 53
changed nets and 16 neighbours, against the plan's bound of 200.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 173 s
   PASS  frozen       6 of 6 items passed, 193 s
   PASS  lvs          28 of 28 items passed, 674 s
   PASS  drc          3 of 3 items passed, 2844 s
   PASS  goals        7 of 7 items passed, 0 s

3 Timing of the fix
===================

The worst paths through the rewired spares are listed below, from sign-off's timing (sta.tsv, mode func) and from
make clock-trees with sign-off's parasitics and the two new leaves as the added groups. The late flip-flops of the new
leaves arrive at 3.895 to 3.902 ns (slow corner) and 1.614 to 1.626 ns (fast corner).

========================================================= ===== ====== ========== ===========
Path                                                      Check Corner Slack (ns) Source
========================================================= ===== ====== ========== ===========
access_address[0] to spi_acknowledge_data[1], ID bit 1    setup slow   +0.842     sign-off
access_address[1] to spi_acknowledge_data[13], worst path setup slow   +0.553     sign-off
synchronizer to first late flip-flop, channel 3           setup slow   +18.364    sign-off
first to second late flip-flop, channel 1                 hold  fast   +0.176     sign-off
from a late flip-flop, worst (first to second, channel 1) hold  fast   +0.170     clock-trees
into a late flip-flop, worst (chip reset of channel 2)    hold  fast   +0.180     clock-trees
from a late flip-flop, worst (to next_index, channel 3)   setup slow   +15.290    clock-trees
========================================================= ===== ====== ========== ===========

The ID bit 1 path kept its slack of release 1.3 (+0.851 ns), within 9 ps, and the worst path of the chip is that of
bit 13 as before.

4 Project checks of the metal layout
====================================

Every check of the metal layout passed, with the figures below.

=========================== ================================================================================
Check                       Result
=========================== ================================================================================
check-gating                7,681 of 8,078 flip-flops behind clock gates (95.1%), the late flip-flops ungated
check-reset-x               RTL 24 probes and netlist 32 probes, none unknown; the 8 late flip-flops known
check-scan-flush            the 8 chains of release 1.3, every bit
check-bist                  every engine done, none failed
check-power                 idle 10.0%, one channel 33.3% of 25.54 mW; the spare and tie cells 16.9 uW
ir-scaled                   VDD 0.59%, VSS 0.43% at 1.25 times full load
utilization                 51.93% at the start, 57.14% final
clock-trees                 the new leaves as above
adc-window                  hold +0.078 ns at the slow corner with the bond pad
metal-fill                  base layers the same in all 171 tiles; metal fill changed in 9, 9, 8 and 9 tiles of
                            Metal2 to Metal5, each with a changed wire
metal-repeat                the same DEF at 8 and 4 router threads
metal-handoff               LEF, netlist and SPEF against the layout and sign-off (SPEF within 2.5%), the
                            264 timing-model arcs within 2.3 ps of the flat layout
=========================== ================================================================================

5 Before and after
==================

The figures of the metal layout are given below beside those of the spare layout of Run record-1.3.

=================================== ============================ ============================
Figure                              Release 1.3 (record-1.3)     Release 1.4 (record-1.4)
=================================== ============================ ============================
Synthesized cells                   39,209                       39,244
Placed cells                        50,198                       50,198 (none added)
Registers                           8,006                        8,014
Spares in use                       --                           15 (8 flip-flops, 5 muxes, 2 buffers)
Nets routed again                   257                          69
Wire length                         3.360 m                      3.363 m
Vias                                389,854                      390,088
Setup slack, func, slow             +0.562 ns                    +0.553 ns
Hold slack, func, fast              +0.039 ns                    +0.044 ns
Setup and hold, shift               +3.819 ns, +0.039 ns         +3.819 ns, +0.044 ns
ID bit 1 read path, setup           +0.851 ns                    +0.842 ns
Power at full load                  49.19 mW                     49.22 mW
Leakage                             13.86 uW                     13.86 uW
Static IR drop, VDD, full load      0.54%                        0.54%
Flops behind clock gates            95.1%                        95.1%
Idle and one-channel shares         9.9%, 33.3%                  10.0%, 33.3%
Bench coverage, lines and branches  99.4%, 98.9%                 99.4%, 98.9%
Mutants, all and control            93.3%, 85%                   90%, 85%
Kit DRC                             no marker, 863 rules         no marker, 863 rules
=================================== ============================ ============================

6 Not done in this run
======================

* The unused spare flip-flops still keep their power-up value (design review, row R44), and the spare placement
  window still counts free sites (R46).
* The late flip-flops are not scanned, and no ATPG was run (R53).
* The mutant that keeps channel 1's adc_dco gate open after a THRESHOLD write (Run metal-first) survives, since only
  idle power shows it.
* As in release 1.3, no mode other than func was measured by make clock-trees, and dynamic IR drop and
  electromigration were not checked.
