.. ------------------------------------------------------------------
.. record-1.6.rst   Record run of release 1.6, the repaired die
.. ------------------------------------------------------------------

==============
Run record-1.6
==============

make signoff RECORD=1 ran from a clean clone of commit 05d53b2, with build/ linked to an empty cache folder, on the
build machine (15 cores, 47 GB of memory, no swap). It rebuilt the release 1.1 layout and held it to the sums of its
record, built the die of release 1.6 from synthesis to GDS (specification, section 14), signed it off at 115 MHz
(chukar-115) and at 125 MHz (chukar-125) side by side, ran the project's checks at each grade and built the hand-off
views of each. make signoff-release, started beside it, ran the release bars of both configurations on the same
build. Every verdict was SIGNOFF PASS and every step passed, so release 1.6 is signed off.

1 Cause and fix
===============

Two faults of the RTL of every earlier release are repaired by a fourth RTL patch (eco/repair/rtl.patch). Channel
settings written while adc_dco was stopped were lost in pairs, because the core side flipped an unacknowledged
toggle for each write and two flips brought it back to the level that the adc_dco side had loaded. The loaded level
now returns through a synchronizer and a toggle flips again only after it has come back. Five assertions read up to
six cycles back with $past, so after an rst_n pulse of 10 to 20 ns they reached a pop from before the reset. Each
antecedent now asks that the reset was high over the cycles that it reads. The bench top tb/repair_tb.sv (make
check-repair) fails on the RTL without the patch, with 67 errors in settings_stopped and pop_to_queue failing after
8 of 16 pulses in reset_pulses, and passes with it.

The repair changes the netlist, so the die was laid out again from synthesis with the settings of the 125 MHz grade,
and the same GDS is signed off at both periods. The first development sign-off of this die failed twice. Its frozen
table compared the die with the floorplan DEF of release 1.1, whose pins are the strips at the pad edge, and the
table now compares it with the final release 1.1 layout. Its DRC found rule M2Fil.h short in one window, and the die's
GDS now takes the second Metal2 fill pass of release 1.2 (flow/fill.py). That run also showed that the project's
bench runs took core_clk at 8.695 ns for the 125 MHz description, and every check now passes the description's
period.

2 Verdicts
==========

The release 1.1 layout took 168 s and matched runs/release-1.1.sha256, and the die took 427 s to GDS. Its DEF
(sha256 f3f6d323) is the one that the development build gave from the same scripts, twice. The verdict lines of the
recorded runs are below.

.. code-block:: text

   SIGNOFF PASS chukar-115: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS chukar-125: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 166 s
   PASS  crossings    15 of 15 items passed, 106 s
   PASS  drc          3 of 3 items passed, 4197 s

The recorded runs took 4,271 s (chukar-115) and 3,502 s (chukar-125) and wrote their rows to runs/signoff.csv. make
signoff ended after 1 hour 29 minutes, with 30 of 30 steps passed. The release bars gave SIGNOFF PASS on both
configurations (30 passed each), and make signoff-release ended 2 hours 9 minutes after its start. The memory in use,
sampled every 15 s, peaked at 35.4 GB.

3 Figures
=========

Sign-off and the project's checks gave the figures below for the two grades of the one die.

============================== ============================== ==============================
Item                           115 MHz (chukar-115)           125 MHz (chukar-125)
============================== ============================== ==============================
Setup, func and bist, slow     +1.002 ns                      +0.307 ns
Hold, fast                     +0.037 ns                      +0.037 ns
Shift, setup and hold          +3.396 ns, +0.037 ns           +3.396 ns, +0.037 ns
Throughput                     3,996 kcps                     3,993 kcps
Static IR drop (sign-off)      0.50% on VDD at full load      0.53% on VDD at full load
Static IR drop (own, 1.25x)    0.59% VDD, 0.39% VSS           0.62% VDD, 0.41% VSS
Idle and one channel           11.6% and 34.9% of full load   11.7% and 34.9% of full load
Coverage                       99.39% lines, 98.91% branches  99.17% lines, 98.75% branches
Mutants                        93% and 85% (control)          93% and 85% (control)
DRC, LVS                       no marker; 28 of 28 items      the same GDS
============================== ============================== ==============================

Both grades share the layout figures: 39,255 cells synthesized, 50,881 placed with 937,716 um^2 of standard cells,
53.33% at the start and 57.23% final, 7,681 of 8,106 flip-flops (94.8%) behind clock gates, no SRAM enable in idle,
every chain flushed, memory BIST done with no fail, no unknown control output after reset, every ADC pin met, every
ADC gate closed in idle, the repair runs passed, and every flip-flop within 448 um of a spare group. The second fill
found two windows of Metal2 under 26%, the lowest at 24.956%, and raised it to 25.714% with 5,660 squares. The full
load at 125 MHz is 25.85 mW of standard cells and clock network at the typical corner, against 24.57 mW at 115 MHz.

4 Not checked or open
=====================

The placed utilization, 54.72% against 52% within 1.5 points, stays listed in signoff/pending. Sign-off's mutants
left five survivors on the die's RTL: the busy term of a histogram's readout, the request of a channel's baseline
handshake, one data bit of a bank's clear, one bin bit of the lane hit and the peak fitter's bin_index compare. No
test was added for them in this run. The repair runs were simulated in the four-state simulator only, and the
settling time of the scanned synchronizer first stages was not derived (design review, row R56).
