.. ------------------------------------------------------------------
.. record-1.5.rst   Record run of release 1.5, the 125 MHz grade
.. ------------------------------------------------------------------

==============
Run record-1.5
==============

make signoff RECORD=1 ran from a clean clone of commit d285906, with build/ linked to an empty cache folder, on the
build machine (15 cores, 47 GB of memory, no swap). It rebuilt the layouts of releases 1.1 to 1.4 and the 125 MHz
grade (specification, section 13), signed the five configurations three at a time, ran the project's checks of each
layout and built the hand-off views. Every sign-off verdict was SIGNOFF PASS and all 75 steps passed, so the grade is
signed off. After it, the release bars of chukar-125 ran on the same build (signoff run signoff/chukar-125.toml
--release, twelve cores) and gave SIGNOFF PASS; those of the other four configurations were not run again.

1 Verdicts
==========

The five layouts took 426, 276, 245, 268 and 441 s, and the release 1.1 to 1.4 layouts matched the sums of their
records (runs/release-1.1.sha256 to release-1.4.sha256). The grade's DEF (sha256 18550235) is the one that the
development build gave from the same scripts. The verdict lines of the sign-off command are below.

.. code-block:: text

   SIGNOFF PASS chukar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chukar-spare: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS chukar-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS chukar-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS chukar-125: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The recorded runs took 3,172, 5,235, 3,804, 3,658 and 3,832 s (chukar, eco, spare, metal, grade). The chukar-125
run wrote the grade's rows to runs/signoff.csv, and the rows of the other four came out unchanged. make signoff ended
after 3 hours 4 minutes. The memory in use, sampled every 15 s, peaked at 40.6 GB, with three sign-off runs side by
side on five cores each, and no swap was in use.

2 The grade
===========

Sign-off read the figures below for the grade, against its limits with core_clk at 8.0 ns.

============================== ===============================================================
Item                           Run record-1.5
============================== ===============================================================
Setup, func and bist, slow     +0.420 ns
Hold, fast                     +0.035 ns
Shift, setup and hold          +3.843 ns, +0.035 ns
Throughput                     3,993 kcps
Static IR drop                 0.52% on VDD at full load
Coverage                       99.16% of lines, 98.75% of branches; mutants 90% and 85% (control)
DRC, LVS                       no marker; 28 of 28 items
Cells                          39,162 synthesized, 50,030 placed, 920,808 um2 of standard cells
Final utilization              56.7%
============================== ===============================================================

The project's checks of the grade passed: flops behind clock gates 95.0% (7,681 of 8,086), idle 11.5% and one
channel 34.4% of full load (2.616, 7.833 and 22.781 mW of standard cells and clock network at the typical corner),
no SRAM enable in idle, static drop 0.61% on VDD and 0.38% on VSS at 1.25 times full load, starting utilization 53.26%
within 50% to 54%, every chain flushed, memory BIST done with no fail, no unknown control output after reset, every
ADC pin met, every ADC gate closed in idle, every flip-flop within 431 um of a spare group, and the hand-off views
against this run's parasitics. The power and drop figures lie within the bounds of section 13.7.

3 Paths by class
================

The worst setup path of each class of section 13.1 is given below at the slow corner with 5% OCV, by
scripts/path_classes.tcl: on release 1.4's routed layout timed against 8.0 ns with the flow's extraction (before),
on the grade's placement with ideal clocks, and on the grade's final layout with this run's slow-corner SPEF (after).
The script times one corner with the flow's constraints, so its worst figure (+0.263 ns) lies below sign-off's
+0.420 ns, which is the figure that counts. Hold was not split by class; sign-off's worst hold is +0.035 ns (fast
corner) against +0.044 ns on release 1.4.

========================================= ============= ============= =============
Class (start to end)                      Release 1.4   Grade placed  Grade final
                                          at 8.0 (ns)   (ns)          (ns)
========================================= ============= ============= =============
SRAM q to its register                    +1.387        +0.609        +1.597
Register file read (spi_acknowledge)      -0.365        -0.077        +0.390
Register file counters                    +0.285        +1.249        +0.962
Register file to lanes and gates          +0.587        +0.574        +0.820
Peak fitter                               +0.361        +0.515        +0.509
Lanes to banks                            +0.603        +0.349        +2.272
Bank read-modify-write loop               +0.524        +0.718        +0.860
Lanes                                     +1.261        +0.317        +0.263
Root-gate enables (section 8.7)           +3.311        +7.187        +3.323
Channel real and live time                -0.118        +0.724        +0.845
Other channel paths                       +0.146        +0.387        +0.602
Other core_clk paths                      +0.611        +0.972        +0.644
Between clocks (max delay, section 8.4)   +1.089        +1.644        +1.856
========================================= ============= ============= =============

The two classes that missed 8.0 ns on release 1.4's layout, the register file read and the real and live time
counters, were fixed by synthesis and repair at 8.0 ns, with no RTL change (section 13.3). The worst final class is
the lanes, from the BIST enable into the first lane stage.

4 Clock trees
=============

The grade's trees at the slow and fast corners are given below, from make clock-trees with this run's parasitics.

========= ============= =========== =========== =========== ===========
Clock     Sinks         Slow (ns)   Slow skew   Fast (ns)   Fast skew
========= ============= =========== =========== =========== ===========
core_clk  4,849 flops   5.01 - 5.45 0.44        1.94 - 2.13 0.19
core_clk  6 SRAMs       4.03 - 4.21 0.17        1.60 - 1.66 0.06
adc_dco   2,892 flops   3.85 - 4.47 0.62        1.58 - 1.86 0.28
adc_dco   60 in band    1.22 - 2.72 1.50        0.51 - 1.13 0.62
adc_dco   16 SRAMs      3.29 - 3.58 0.29        1.43 - 1.51 0.08
spi_sck   146 flops     1.85 - 1.87 0.03        --          --
jtag_tck  67 flops      1.25 - 1.62 0.37        --          --
========= ============= =========== =========== =========== ===========

The core_clk SRAMs are clocked 1.09 ns (slow corner) ahead of the mean of the core_clk flip-flops, more than the
0.45 ns of section 8.7, which the SRAM read class gains. The worst root-gate enable keeps +3.32 ns (channel 1's
core_clk gate). The 72 spare flip-flops have their clocks tied, as in release 1.3.

5 Against release 1.4
=====================

The grade is compared below with release 1.4 of Run record-1.4 at 115 MHz.

=============================== ======================== ========================
Item                            Release 1.4 at 115 MHz   Grade at 125 MHz
=============================== ======================== ========================
Setup, func slow (ns)           +0.553                   +0.420
Hold, fast (ns)                 +0.044                   +0.035
Shift setup and hold (ns)       +3.819, +0.044           +3.843, +0.035
Synthesized cells               39,244                   39,162
Placed cells                    50,198                   50,030
Starting, final utilization     51.9%, 57.1%             53.3%, 56.7%
Idle, one channel               10.0%, 33.3%             11.5%, 34.4%
IR drop at 1.25 times, VDD      0.59%                    0.61%
Throughput (kcps)               3,996                    3,993
Late flip-flops scanned         no (R53)                 yes
=============================== ======================== ========================

6 Release bars and what was not run
===================================

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chukar-125: 30 passed; not applicable: lock, rebuilt, levels, faults

The release run of chukar-125 took about 44 minutes, its DRC 2,605 s. make signoff-release, which runs the bars of
all five configurations, was not run beside this record, because five more sign-off runs would not have ended within
the session; the bars of releases 1.1 to 1.4 last passed in Run record-1.4. The placed utilization of the grade (54.64%, a CI check) stays listed in
signoff/pending.
