.. ------------------------------------------------------------------
.. record-1.2.rst   Sign-off record of release 1.2
.. ------------------------------------------------------------------

=============================================
Run record-1.2: release 1.2 from a clean tree
=============================================

This run is the sign-off record of release 1.2. make signoff RECORD=1 ran from a clean checkout of commit d73c6ac,
with build/ linked to an empty cache folder and no other folder beside the checkout. It built the release 1.1
layout and the time base ECO on it, ran the sign-off command on both configurations side by side, the project's own
checks on both layouts and their hand-off views against the run's parasitics. make signoff-release then ran the
sign-off command's release bars on both configurations on the same build. The commit holds the bench runs of review
rows R24, R25 and R27, the checks that judge their limits (specification, section 9.1), CI with the ECO's coverage
and mutants, and the race-free stamps.

make signoff took 162 minutes: the release 1.1 layout 10.0, the ECO with its GDS, second fill and patched synthesis
6.7, both sign-off runs side by side 97 and 100, and the checks and views of both layouts 45, of which the power
check of the release layout took 29 beside the release runs.

1 Verdicts
==========

make signoff passed 28 of 28 steps. The rebuilt release 1.1 netlist, scan chains and DEF have the sums of Run
signoff-ports (runs/release-1.1.sha256), and the ECO's DEF is the one of Run time-base (sha256 bf0ccfb8); the sums
of the ECO's netlist, chains and DEF are now kept in runs/release-1.2.sha256. The sign-off command's lines were::

    SIGNOFF PASS chukar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS chukar-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ECO's DRC ran all 863 rules of the kit's decks and its density deck on the GDS with the second Metal2 fill and
found no marker, M2Fil.h included (it counts, as in every run, 746 markers inside the bond pads' black boxes, where
a bond pad meets its I/O cell, which sign-off does not count). Its frozen check passed 5 of 5 items and its goals 5
of 5: 2,619 cells added, none moved, 4,761 nets routed again. The figures that the run wrote to runs/signoff.csv equal
the committed ones row for row.

make signoff-release on the same build ran both configurations side by side in 77 and 79 minutes, beside the
checks of make signoff, and gave::

    SIGNOFF PASS chukar: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS chukar-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Each record check passed 18 of 18 items against the figures that make signoff had written, and each DRC ran the 591
rules of a release run (the command leaves out the kit's extra rules above 10,000 cells) with no marker.

All 24 of the project's checks passed, 12 on each layout, and both layouts' hand-off views passed their checks against
this run's parasitics and netlists. On the ECO layout:

=========================== ===========================================================================
Check                       ECO layout, Run record-1.2
=========================== ===========================================================================
gating                      95.9%, 7,681 of 8,006 flops
power                       idle 9.9% (2.53 of 25.52 mW), one channel 33.3%; no SRAM enable in idle
reset-x                     no unknown control output, RTL and netlist
scan-flush                  chains of 732 (four), 1,244 (three) and 1,245 shift positions
bist                        all engines done, none failed
ir-scaled                   0.47% and 0.35% at full load, 0.59% and 0.43% at 1.25 times (VDD, VSS)
utilization                 51.93% at the start (50% to 54%), 56.85% final
clock-trees                 section 4
adc-window                  worst hold +0.175 ns (slow), +0.078 ns with the bond pads
hand-off views              SPEF 2.46% above sign-off's; Liberty within 2.3 ps of the flat layout
=========================== ===========================================================================

2 Before and after
==================

The table gives release 1.1 against the ECO layout, both from this run. Timing is sign-off's, in mode func unless
named.

=================================== ============================ ============================
Figure                              Release 1.1                  Release 1.2 (ECO)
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
Bench coverage, lines and branches  99.2%, 98.7%                 99.4%, 98.9%
Mutants caught, all and control     90%, 85%                     93.3%, 85%
Kit DRC                             no marker, 863 rules         no marker, 863 rules
=================================== ============================ ============================

3 Clock trees of the ECO layout
===============================

make clock-trees on the ECO layout, with this run's parasitics, mode func; the ECO's 72 clock leaf nets named by
CLOCK_GROUPS. Times in ns from each clock's pin.

============================ ========== =========== =========== =========== ============
Clock and sinks              Sinks      Slow (ns)   Slow skew   Fast (ns)   Fast skew
============================ ========== =========== =========== =========== ============
core_clk flops               4,849      4.30 - 4.85 0.54        1.72 - 1.99 0.26
core_clk SRAMs               6          3.56 - 3.75 0.18        1.47 - 1.53 0.06
adc_dco capture band         60         1.62 - 2.86 1.25        0.68 - 1.19 0.51
adc_dco flops off the band   2,884      3.76 - 4.32 0.56        1.56 - 1.78 0.22
adc_dco SRAMs                16         3.29 - 3.39 0.10        1.39 - 1.45 0.06
spi_sck flops                146        1.79 - 1.82 0.03        0.75 - 0.77 0.02
jtag_tck flops               67         1.15 - 1.65 0.51        0.47 - 0.69 0.22
ECO leaves, both clocks      416        3.95 - 4.85 --          1.67 - 1.99 --
============================ ========== =========== =========== =========== ============

The worst paths at the ECO's flip-flops, from the same report::

    corner check side    slack  start -> end
    fast   hold  to      0.030  gen_channel[3] u_core_chip_reset.stage[1] -> u_live_time.count[4] (removal)
    fast   hold  from    0.120  gen_channel[1] u_real_time.source_gray[2] -> u_live_time.source_gray[3]
    slow   setup to      2.410  gen_channel[1] u_core_chip_reset.stage[1] -> u_real_time.count[5] (recovery)
    slow   setup from    6.810  gen_channel[0] u_live_time.source_gray[3] -> u_live_time.u_gray_sync.stage[3]

The wider spread costs hold margin only at paths that end at the ECO's flip-flops, whose capture clock arrives late;
the worst is the removal check above, whose capture clock arrives 0.42 ns after its launch clock (specification,
section 10.6).

4 Spare layout
==============

The spare layout of release 1.3 (specification, section 11) is not part of this commit's make signoff. Its stage and
sign-off configuration were run once on a working build, outside a clean checkout, whose ECO layout is this run's
DEF (sha256 bf0ccfb8) and whose spare stage, settings, configuration and bench are those of commit 716a730. The stage
added 612 cells in 18 groups, moved none, and routed its 162 tie nets with no router violation; its DEF has sha256
6e486515 at 4 and at 8 router threads. A full run of signoff/chukar-spare.toml (-j 6, 117 minutes beside the runs
above) gave::

    SIGNOFF FAIL chukar-spare (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Every check passed but record, which fails because runs/signoff.csv has no row for chukar-spare until a run with
--record writes one. Frozen passed 7 of 7 items, the logic of release 1.2 kept with the spares as the one exception;
goals 5 of 5: 612 cells added (at most 612), none moved, 257 nets routed again (at most 500). DRC ran 863 rules with
no marker and LVS passed 28 of 28 items. Setup +0.562 ns and hold +0.039 ns (func), shift +3.819 ns and +0.039 ns;
49.19 mW at full load, leakage 13.86 uW against the ECO's 13.75 uW; static drop 0.54%; utilization 57.14%.

The project's checks of make signoff were then run on that build's spare layout, each as make signoff runs it, with
the spare run's parasitics, and all passed: gating 95.1% (7,681 of 8,078, the 72 spare flip-flops counted as
ungated); power with idle 9.9% and one channel 33.3%, no SRAM enable in idle, and the 612 spare cells and ties
drawing 0.103 uW, all of it leakage; reset-x; the scan flush through the unchanged chains; BIST; static drop 0.59%
and 0.43% at 1.25 times full load; utilization 51.93% at the start and 57.14% final, 9,406 um2 of it spares; the
clock trees as in section 3, with the 72 spare flip-flops listed as unclocked; the ADC window, worst hold +0.175 ns
and +0.078 ns with the bond pads; the largest flop-to-group distance 437 um (make spare-distance, at most 450 um);
and the hand-off views, SPEF 2.47% above sign-off's.

.. image:: spare_cells.png
   :width: 100%

The picture shows the spare cells in red over the release 1.2 layout (make spare-map on that build): the 18 groups
in the channels' regions, between the delay-line stacks, at the counters, the lanes and banks, the register file hub
and the SPI and TAP corners.

5 Not done in this run
======================

* The release 1.3 spare layout was not part of this commit's make signoff, which builds two layouts; no make
  signoff of a clean checkout has yet built it.
* No mode other than func was measured by make clock-trees, and the shift-mode insertion delays were not checked.
