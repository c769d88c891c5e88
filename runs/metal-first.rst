.. ------------------------------------------------------------------
.. metal-first.rst   First build and sign-off of the metal revision
.. ------------------------------------------------------------------

=================
Run metal-first
=================

The first builds of the metal revision (specification, section 12) ran on a build folder copied from Run record-1.3,
whose content stamps matched the checkout, so make rebuilt none of the release 1.1 to 1.3 layouts. The metal stage,
the revised synthesis and the GDS were built from commits fa04ef8 and 3a7e015, the sign-off command ran on chukar-metal
alone with seven cores, and the project's checks ran on the metal layout. This run decided where the ID select joins
read data bit 1, and it measured the memory of one sign-off run.

1 ID select at the read data register
=====================================

The first stage build put the ID mux in front of the D pin of spi_acknowledge_data[1]. The flow's timing of that
layout (extracted, func, slow corner) made the ID bit 1 path the chip's worst, 0.22 ns below the bit 13 path of
release 1.3.

.. code-block:: text

   1.762    9.487 v u_core/_55803_/Y (sg13g2_nand4_1)
   0.337   11.943 v u_core/u_reg_file.time_base_read._280_/X (sg13g2_a21o_1)
   0.390   12.333 v spare_regfile_mux2_1_0/X (sg13g2_mux2_1)
            0.143   slack (MET)

A timing query through each input of the NAND gate that forms bit 1's register read term (_56035_) gave 0.143 ns
through A, which carries the register read mux, and 2.263 ns through D. The stage now places the mux on input D, with
A1 on its tie low, so that the gate's output gains the read select as an OR term (design review, row R48). In the
second build the flow's worst setup path is that of bit 13 again (+0.330 ns), bit 1 has +0.646 ns through A and
+2.046 ns through the mux, and the read select has 3.581 ns to bit 1.

2 Sign-off of chukar-metal
==========================

Every check passed except record, which fails because the run was not a recording run and runs/signoff.csv has no
chukar-metal rows yet. The run took 48 minutes, 40 of them in DRC, whose extra rules run on one core. The lines of
its output are below.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 137 s
   PASS  slack        63 of 63 items passed, 154 s
   PASS  frozen       6 of 6 items passed, 204 s
   PASS  routing      6 of 6 items passed, 555 s
   PASS  lvs          28 of 28 items passed, 950 s
   PASS  mutants      2 of 2 items passed, 1614 s
   PASS  drc          3 of 3 items passed, 2889 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for chukar-metal: run once with --record, and commit it
   SIGNOFF FAIL chukar-metal (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The frozen table kept ports, pins, pin order, outline, placement and base layers with 0 changes each, and the goals
gave 0 cells added, removed, resized and moved, and 69 nets routed again (at most 200). Setup slack was +0.553 ns
(func, slow) against +0.562 ns in Run record-1.3, and hold slack +0.044 ns against +0.039 ns.

The mutants of the revised RTL passed (2 of 2 items) with six survivors. Five are those of Run record-1.3. The sixth,
threshold_seen of channel 1 stuck at 0, keeps the channel's adc_dco gate open after an odd number of THRESHOLD writes
and loads the new threshold two samples early after an even number. The datasheet bounds a write's effect to 20 core
cycles, and the start timing of release 1.4 no longer depends on whether the gate is open, so no output at the pins
shows it. Only the idle power does, which the bench cannot see without reaching inside the design.

3 Project checks
================

The project's checks of the metal layout all passed. Their figures are given below.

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
clock-trees                 new leaves: 8 flip-flops at 3.895 to 3.902 ns (slow); worst hold from them
                            +0.170 ns (fast), into them +0.180 ns
adc-window                  hold +0.078 ns at the slow corner with the bond pad, as in release 1.3
metal-fill                  base layers the same in all 171 tiles; metal fill changed in 9 tiles, each with a
                            changed wire
metal-repeat                DEF sha256 1801727a at 8 and at 4 router threads
=========================== ================================================================================

The metal-fill check was seen to fail on the release 1.2 GDS as its start (Activ, GatPoly and the other base layers
differ in the 28 tiles of the spare groups), check-reset-x on an unused spare flip-flop, which reads unknown, and the
thread comparison on a DEF with one changed line.

4 Memory
========

The machine's memory in use peaked at 21 GB in the run's first 20 minutes, with CI and the metal fill check running
beside it, and held at 11 GB during the extra DRC rules, when the run was alone. Three runs on all cores had taken
55 GB in Run record-1.3. make signoff now runs three at five cores each, ten minutes apart, so that no two first
phases meet.

5 Not done in this run
======================

* The hand-off views of the metal layout were not built.
* The release bars were not run on chukar-metal, and the record check cannot pass until a recording run.
* The layouts were not rebuilt from a clean checkout: that is Run record-1.4.
