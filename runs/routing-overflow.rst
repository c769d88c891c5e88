.. ------------------------------------------------------------------
.. routing-overflow.rst   Global-route overflow, its place and cause
.. ------------------------------------------------------------------

=====================================================
Run routing-overflow: global-route overflow at cause
=====================================================

Run signoff-closure started detailed routing with 38 tracks over the adjusted capacity on 35 gcell edges. The router
cleared them in its first pass, but each one marks a gcell where the capacity that global routing keeps for pin
access was used up. This record gives where the overflow lay, the trials that found its causes, and the settings that
followed, all on the frozen netlist and outline. Each trial ran from the floorplan (or from placement) to global
route in a scratch build, and every trial that reached the global route also ran the flow's tree and repairs.

1 Where it lay
==============

The map below (make congestion-map) shows the signal pins per um2 of the routed layout of Run signoff-closure, with
each overflowing gcell edge in white. The overflow sat in a 300 x 170 um area at the top of the middle channel (x
1800 to 2100 um, y 870 to 1040 um), where the register file sits. Its settings fan out from there to the four
channels, and the lanes' wires pass through on their way to the sum spectrum. The pin density there was not the
highest of the die, so the wires through the area, not its cells' pins, filled it. Most edges were vertical, on
Metal2 and Metal4 (26 and 6 tracks), with capacities of 3 to 7 tracks. A global route of the placed design alone
showed 24 tracks there, and 59 behind the clock tree.

.. image:: congestion_closure.png
   :width: 100%

The congestion report's lines of the worst edges::

    violation type: Vertical congestion
        srcs: net:net3063 net:net8135 net:u_core/_01842_ net:u_core/_23014_ ... net:u_core/u_peak_fitter.bin_index[3]
        comment: capacity:7 usage:9 congestion:2
        bbox = (1944.0000, 892.8000) - (1951.2000, 900.0000) on Layer -
    violation type: Horizontal congestion
        srcs: net:clknet_0_u_core__00796_ net:net10079 ... net:u_core/u_reg_file.fit_count[88]
        comment: capacity:19 usage:20 congestion:1
        bbox = (2037.6000, 921.6000) - (2044.8000, 928.8000) on Layer -

2 Trials
========

The trials are given below in the order in which they ran. Overflow is in tracks over the adjusted capacity, at a
global route of the placed design (placed) or at the route stage behind the tree (routed). Setup is the worst slack
on the global routes at the slow corner, and wire the placer's final half-perimeter wire length.

===== =================================================================== ====== ====== ========= ==========
Trial Change against Run signoff-closure                                  Placed Routed Setup     Wire (m)
                                                                                        (ns)
===== =================================================================== ====== ====== ========= ==========
--    Run signoff-closure                                                 24     38     +0.942    2.623
rt    placement routability-driven, its routes with the router's          --     71     +0.956    2.623
      adjustments (the placer's estimate stayed at 0.83 of its aim, and
      nothing swelled)
rt1   rt, aim 0.8                                                         --     68     +0.949    2.624
rt2   rt, density at most 50% over the whole 570 x 384 um junction        --     2,880  -0.260    2.772
pA    rt, density at most 45% over the 346 x 190 um overflow area         68     --     --        2.727
pC    rt, target density 0.55 in place of 0.60                            16     --     --        2.688
pD    pC with the 50% limit of pA's area                                  95     --     --        2.714
pB    rt, aim 0.7, swelling coefficient 4                                 7      12     +1.146    2.563
pF    rt, aim 0.7, coefficient 6, swelling at most 4 times                5      --     --        2.570
pE    rt, aim 0.6, coefficient 4                                          1      2      +1.119    2.614
pG    rt, aim 0.5, coefficient 4                                          --     6      +0.957    3.219
pI    pE with the bond pads counted in the repairs                        --     2      +1.066    2.614
pJ    pI, root gates padded by 4 sites on each side                       --     10     +1.093    2.614
pK    pI, clock nets on Metal3 to Metal5                                  --     10     +0.923    2.614
pL    pJ and pK together                                                  --     1      +1.067    2.614
pM    pL, padding of 8 sites                                              --     6      +0.984    2.614
pN    pL, Metal2 adjustment 0.60 in place of 0.65                         --     9      +1.087    2.603
pO    pK, root gates in a line 24 um apart in place of the padding        --     2      +0.856    2.614
pP    pO, via stacks from the rails to the straps at most four cuts       --     0      +1.086    2.620
      across
===== =================================================================== ====== ====== ========= ==========

A placement blockage over the hub pushed its cells into the channel below, which then overflowed (rt2, pA, pD).
Routability-driven placement needed an aim below the placer's own estimate of the area before it swelled any cell
(rt, rt1); at 0.6 with the steeper swelling (pE) the hub's overflow was gone, with less wire than before. What was
left then moved between a few single gcells from trial to trial: at the core_clk root gates, which the tree script
had put in one heap at the clock's source with their enable registers and scan enables (pI), and on the clock spine
along the die's centre line (pJ, pK, pO). Each of those lay on a column of a TopMetal1 strap (x = 390.2 + 60k um).
The via stacks from the Metal1 rails up to the 6 um straps were as wide as the strap, so they closed the vertical
Metal2 and Metal4 tracks over its whole width at every row, and a gcell on such a column kept 3 tracks. With at most
four cuts across each stack (pP) those gcells keep most of their tracks, and global routing ended with none over.

While the trials ran, the route stage was seen to count an earlier run's congestion report: the router writes none
when nothing overflows. The stage now removes the report first and reads the overflow from the router's final table,
and fails if the two disagree.

3 Settings that followed
========================

- Placement: routability-driven, with the router's layer adjustments, an aim of 0.6 and a swelling coefficient of 4
  (flow/settings/place.tcl).
- Clock tree: the root gates of one clock and their enable registers stand in a line 24 um apart at its source
  (flow/settings/cts.tcl), and clock nets route on Metal3 to Metal5 (flow/settings/common.tcl).
- Power grid: at most four cuts across each via stack from a rail to a strap (flow/settings/pdn.tcl).

The full runs of these settings are Run signoff-ports (section 1 there gives its global route). The static IR drop,
DRC and LVS of the changed via stacks are judged there. Not tried: other strap offsets, which would move the columns
but not remove them, and non-default rules on the clock nets.
