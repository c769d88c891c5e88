.. ------------------------------------------------------------------
.. record-1.3.rst   Sign-off record of release 1.3
.. ------------------------------------------------------------------

=============================================
Run record-1.3: release 1.3 from a clean tree
=============================================

This run is the sign-off record of release 1.3, the release 1.2 layout with spare cells (specification, section
11). make signoff RECORD=1 ran from a clean checkout of commit 8d26123, with build/ linked to an empty cache folder
and no other folder beside the checkout. It built the release 1.1 layout, the time base ECO on it and the spare stage
on the ECO's routed database, ran the sign-off command on the three configurations side by side, the project's own
checks on the three layouts and their hand-off views against the run's parasitics. make signoff-release then ran the
sign-off command's release bars on the three configurations on the same build, beside the checks of make signoff.

make signoff took 140 minutes: the release 1.1 layout 7.5, the ECO with its GDS 5.1, the spare stage with its
GDS 5.7, the three sign-off runs side by side 78, 80 and 81, and the checks and views of the three layouts
40 beside the release runs.

A first attempt, from a clean checkout of commit 3a9ce64 (the same inputs; 8d26123 changes only the specification
and the design review), ran on the machine's 47 GB of memory with no swap. 17 minutes into the three sign-off runs,
while each ran its DRC decks, the kernel's out-of-memory killer ended the ECO's run (exit 137); the other two gave
SIGNOFF PASS. That attempt was stopped, the machine was given a 16 GB swap file, and this run started afresh. It
used up to 8.0 GB of swap, with 0.3 GB of memory left at the lowest (sampled every 15 seconds), so make signoff with
three configurations needs about 56 GB of memory and swap on this machine.

1 Verdicts
==========

make signoff passed 43 of 43 steps. The rebuilt release 1.1 netlist, scan chains and DEF have the sums of Run
signoff-ports (runs/release-1.1.sha256), and the ECO's those of Run record-1.2 (runs/release-1.2.sha256). The spare
layout's DEF has sha256 6e486515, the DEF of the first spare build, and its scan chains are those of release 1.2; both
sums are now kept in runs/release-1.3.sha256, which make signoff checks from the next commit on. The sign-off
command's lines were::

    SIGNOFF PASS chukar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS chukar-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS chukar-spare: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The spare configuration's frozen check passed 7 of 7 items against the release 1.2 DEF: no change to ports, pins, pin
order, outline, placement or logic, with 72 logic changes allowed by its one exception (the cells named ``spare_*``) and
every name of that exception matching a change. Its goals passed 5 of 5: 612 cells added (at most 612), none moved (at
most 0), 257 nets routed again (at most 500), the die area and the bench's 3,996 kcps. DRC ran all 863 rules of the
kit's decks and its density deck on the GDS with the second Metal2 fill and found no marker (the 746 markers inside the
bond pads' black boxes are not counted, as in every run); LVS passed 28 of 28 items; the antenna check found no net
breaking a rule; equivalence proved every output, register, clock, reset and macro input of the layout's netlist equal
to the synthesized netlist in mode func. The chukar-spare figures that the run wrote are the 16 new rows of
runs/signoff.csv; the rows of chukar and chukar-eco came out equal to the committed ones.

make signoff-release on the same build ran the three configurations side by side in 52, 53 and 53 minutes, beside the
checks of make signoff, and gave::

    SIGNOFF PASS chukar: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS chukar-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS chukar-spare: 30 passed; not applicable: lock, rebuilt, levels, faults

Each record check passed 18 of 18 items against the figures that make signoff had written, and each DRC ran the 591
rules of a release run (the command leaves out the kit's extra rules above 10,000 cells) with no marker.

2 Spare stage
=============

The stage (make spare-final, spare/flow/spares.tcl) logged 239,742 wire blocks of Metal1 and 315,151 free sites in
18,989 runs clear of them, and added 612 cells in 18 groups:

==================== ====== ===================
Cell                 Count  Per group
==================== ====== ===================
sg13g2_inv_1         72     4
sg13g2_nand2_1       72     4
sg13g2_nor2_1        72     4
sg13g2_a21oi_1       36     2
sg13g2_a22oi_1       18     1
sg13g2_xor2_1        36     2
sg13g2_mux2_1        36     2
sg13g2_buf_4         36     2
sg13g2_sdfrbpq_1     72     4
sg13g2_tielo         144    8 (loads 8 x 7, 2)
sg13g2_tiehi         18     1 (4 loads)
==================== ====== ===================

It moved and removed no cell, marked the 612 cells and 162 tie nets dont_touch, routed the 162 tie nets with no
router or antenna violation, and placed fillers again in the free sites. The sign-off goals count 257 nets routed
again: the 162 tie nets and 95 neighbours that the detailed router moved.

.. image:: spare_cells.png
   :width: 100%

The map shows the spare cells in red over the release 1.2 layout (make spare-map on this run's build; the file is
byte for byte the one committed from the first spare build). The layout picture of the spare layout,
runs/layout_spare.png, is make spare-picture on this run's build.

3 Own checks on the spare layout
================================

All 29 of the project's checks passed: the nine of specification section 9.1 on each of the three layouts, make
ir-maps on the release 1.1 layout and make spare-distance on the spare layout; and the three layouts' hand-off views
passed their checks against this run's parasitics and netlists. On the spare layout:

=========================== ===========================================================================
Check                       Spare layout, Run record-1.3
=========================== ===========================================================================
gating                      95.1%, 7,681 of 8,078 flops; the 72 spare flip-flops count as ungated
power                       idle 9.9% (2.53 of 25.52 mW), one channel 33.3%; no SRAM enable in idle;
                            612 spare and tie cells 0.103 uW, all of it leakage
reset-x                     no unknown control output, RTL and netlist (24 probes each)
scan-flush                  chains of 732 (four), 1,244 (three) and 1,245 shift positions, as release 1.2
bist                        all engines done, none failed
ir-scaled                   0.47% and 0.35% at full load, 0.59% and 0.43% at 1.25 times (VDD, VSS)
utilization                 57.14% final, 9,406 um2 of it the 612 spares and ties
clock-trees                 as release 1.2 within 1 ps (core_clk flops 4.303 to 4.846 ns, skew 0.543 ns,
                            slow); the 72 spare flip-flops listed as unclocked
adc-window                  worst hold +0.175 ns (slow), +0.078 ns with the bond pads
spare-distance              largest 437 um (limit 450 um), median 185 um, 95% within 326 um; the register
                            file group's cells lie within 149.7 um of their centre, the others' within
                            81 um
hand-off views              SPEF 2.47% above sign-off's at each corner
=========================== ===========================================================================

4 Before and after
==================

The table gives the release 1.2 layout against the spare layout of release 1.3, both from this run. Timing is
sign-off's, in mode func unless named.

=================================== ============================ ============================
Figure                              Release 1.2 (ECO)            Release 1.3 (spare)
=================================== ============================ ============================
Synthesized cells                   39,209                       39,209
Placed cells                        49,586                       50,198 (612 added)
Flip-flops, design and spare        8,006                        8,006 and 72
Standard-cell area                  925,235 um2                  934,641 um2
Utilization, final                  56.85%                       57.14%
Wire length                         3.351 m                      3.360 m
Vias                                387,468                      389,854
Setup slack, func, slow             +0.560 ns                    +0.562 ns
Hold slack, func, fast              +0.039 ns                    +0.039 ns
Setup and hold, shift               +3.819 ns, +0.039 ns         +3.819 ns, +0.039 ns
Power at full load                  49.18 mW                     49.19 mW
Leakage                             13.75 uW                     13.86 uW
Static IR drop, VDD, full load      0.54%                        0.54%
Flops behind clock gates            95.9%                        95.1% (spares ungated)
Idle and one-channel shares         9.9%, 33.3%                  9.9%, 33.3%
Spare cells, power                  --                           0.103 uW, leakage only
Scan chains                         732, 1,244, 1,245            732, 1,244, 1,245 (same file)
Clock skew, slow, core_clk, adc_dco 0.54 ns, 0.56 ns             0.54 ns, 0.56 ns
ADC window hold, slow, bond pad     +0.078 ns                    +0.078 ns
Largest flop-to-spare distance      --                           437 um
Bench coverage, lines and branches  99.4%, 98.9%                 99.4%, 98.9% (same RTL)
Kit DRC                             no marker, 863 rules         no marker, 863 rules
=================================== ============================ ============================

5 Root-gate enables
===================

The enables of the root gates were read afterwards from this run's sign-off timing of the spare layout (mode func,
slow corner, sta.tsv), for specification section 5. The four worst and the best core_clk gate are listed below.

.. code-block:: text

   slack max setup  4.014706  u_core/gen_channel[0].u_channel.u_core_gate.u_cell/GATE
   slack max setup  4.430758  u_core/gen_channel[2].u_channel.u_core_gate.u_cell/GATE
   slack max setup  4.754469  u_core/u_histogram_gate.u_cell/GATE
   slack max setup  4.755868  u_core/gen_channel[1].u_channel.u_core_gate.u_cell/GATE
   slack max setup  6.122937  u_core/u_sum_spectrum.gen_bank[1].u_gate.u_cell/GATE

The release 1.1 and 1.2 layouts of the same run give 4.016 and 4.015 ns at channel 0's core_clk gate.

6 Not done in this run
======================

* No metal-only fix was rehearsed on the spare layout: the tests of review rows R34, R35, R39 to R43 and R45 that
  need one have not run, and neither has the four-state simulation of row R44.
* No mode other than func was measured by make clock-trees, and the shift-mode insertion delays were not checked.
