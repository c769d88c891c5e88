.. ------------------------------------------------------------------
.. grade-first.rst   First layout of the 125 MHz grade
.. ------------------------------------------------------------------

===============
Run grade-first
===============

The first build of the 125 MHz grade (specification, section 13): release 1.4's RTL synthesized against 8.0 ns, laid
out from synthesis in build/grade with the release's flow scripts (make grade-final), and the sign-off command on the
result (signoff run signoff/chukar-125.toml, six cores). The layout was built on the development machine at commit
e9e4f26 with the grade's files as later committed in d285906, before the spare places of section 13.6 were moved.

1 Layout
========

Synthesis at 8.0 ns gave 39,130 cells and 8,014 registers. The floorplan started at 53.3% on the fixed outline, inside
the band of section 7.4. The flow's figures by stage, at the slow corner (setup) and fast corner (hold) in mode func,
are given below.

=================== ========== ========= ========= =========================================
Stage               Setup (ns) TNS (ns)  Hold (ns) Note
=================== ========== ========= ========= =========================================
Placement, ideal    -0.121     -1.366    -0.537    core_clk alone -0.077 (spi_acknowledge_data)
Global route        --         --        --        0 tracks of overflow after repair
Routed, after ECO   +0.202     0         +0.051    router and antenna violations 0
Final (spares)      +0.201     0         +0.051    612 spare cells, none moved
=================== ========== ========= ========= =========================================

The placed figure is within 5% of the period (0.40 ns), so no RTL change was made (section 13.3). Its worst path is
a recovery check from spi_cs_n into the SPI slave against spi_sck with ideal clocks, which the tree's port budget
serves. The worst core_clk path is the register file read that also binds release 1.4 at 8.0 ns (section 13.1).

2 Sign-off
==========

Every check but record passed. The record check fails until a recording run has written the configuration's row.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 232 s
   PASS  mutants      2 of 2 items passed, 2740 s
   PASS  drc          3 of 3 items passed, 3827 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL chukar-125 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Sign-off read setup +0.420 ns (func and bist, slow corner), hold +0.035 ns (fast corner), and in shift +3.843 and
+0.035 ns. The workload run gave 3,993 kcps, static IR drop 0.52% on VDD, coverage 99.16% of lines and 98.75% of
branches, mutants 90% and 85% (control), and the final utilization 56.7%. Among the six mutant survivors is channel 1's
threshold_seen stuck at 0, the one of release 1.4, which the gate check (make check-gate) catches outside sign-off.

3 Project checks
================

Two project checks failed on this layout:

* The spare distance (make grade-spare-distance) read 465 um from channel 0's history register 104 to group
  channel0_stack, against 450 um. Section 11's group places suit release 1.3's placement, not the grade's. Two named
  places moved (section 13.6), and the spare stage alone was run again: the largest distance is then 431 um, the
  median 185 um, and the flow's final timing is unchanged at +0.201 ns and +0.051 ns.
* The placed design's utilization (make grade-check-floorplan) read 54.64% against 52% within 1.5 points. The die is
  fixed, and the grade's netlist carries the time base and revision logic that releases 1.2 to 1.4 added on the
  routed layout. The start, 53.3%, is inside the band. The miss is listed in signoff/pending.

Synthesis at the higher effort was also tried on the grade's core. It gave 2% less cell area before scan and 0.10 ns
better slack before repair, which would not bring the placed figure within 1.5 points, so it was not taken.
