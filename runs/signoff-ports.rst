.. ------------------------------------------------------------------
.. signoff-ports.rst   Sign-off on the corrected port limits
.. ------------------------------------------------------------------

================================================
Run signoff-ports: sign-off on the port limits
================================================

This run built the chip from a clean checkout of commit 57b436f to GDS with make signoff (RECORD=1), ran the
sign-off command in every mode and corner and then the project's own checks. Against Run signoff-closure it carries
the corrected locked limits of the ports and the constraints set by mode to them, the testbench with one timescale and
its resets asserted from time zero, the bond pads counted in the flow's repairs and left out of its timing report,
and the placement, clock-root and power-grid changes that removed the global-route overflow (Run routing-overflow).
The RTL is unchanged. make signoff took 58 minutes: the layout to GDS 6.6, the sign-off command 47.7 (DRC 47.6 of
it, beside the rest) and the project's own checks 3.9. The final layout is identical to that of a build in the
working tree before the checkout (same DEF), on which the sign-off command's timing, electrical, constraint, DRC
and LVS checks had been run first.

.. image:: layout.png
   :width: 100%

1 Verdict
=========

The verdict was SIGNOFF PASS, with 28 checks passed and six not applicable. The checks are given below.

============================================ ===================================================================
Checks                                       Result
============================================ ===================================================================
design, size, bench, coverage, mutants       pass; 37,028 synthesized cells, coverage 99.2% of lines and 98.7%
                                             of branches, mutants 90% and 85% (control), the same survivors
placement, macros, grid, routing, antenna    pass; 46,967 placed cells, no router violation
structure, crossings, exceptions, clocks     pass; crossings 15 of 15, 88 registers of the capture band listed
                                             as clocked apart
gatesim, equiv, rtl                          pass; equiv and rtl compared with test_mode = 0
corners, parasitics, slack                   pass, 63 of 63 slack items: setup +1.084 ns (func, slow), hold
                                             +0.034 ns (func, fast), shift setup +3.808 ns and hold +0.034 ns
electrical, sdc, constrained                 pass, 28, 32 and 26 items
power, ir                                    pass; 45.82 mW at full load, static drop 0.47% (5.62 mV) on VDD
                                             and 0.34% (4.09 mV) on VSS
lvs                                          pass, 28 of 28 items
drc                                          pass, 3 of 3 items; 863 rules of the kit's decks, no marker
goals                                        pass; die 6,795,470 um2 (at most 6,795,500), workload 3,996 kcps
record                                       not applicable in this run: it wrote its 16 figures to
                                             runs/signoff.csv
lock, frozen, rebuilt, levels, faults        not applicable; lock is compared in the project's own checkout,
                                             where it passes
============================================ ===================================================================

The sign-off command's summary line::

    SIGNOFF PASS chukar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The DRC check notes 746 markers inside the kit's pad cells where a bond pad meets its I/O cell (rules Pad.fR_M2 to
Pad.fR_TM2), which it does not count; Run signoff-closure had the same 746.

2 Report lines before and after
===============================

The items that Run signoff-closure left open on the rows of signoff/pending read as below there, against this run.
Every row of signoff/pending is removed, because each covered nothing under the corrected limits.

Before (Run signoff-closure), with the pending rows' reasons cut off::

    OPEN  electrical   19 of 28 items passed, 112 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_jtag_tdo/pad 1.025e+04 fF (at most 1e+04)
            fail capacitance/shift/slow_1p08V_125C: 9 pins over; worst u_pad_jtag_tdo/pad 1.025e+04 fF (at most
                1e+04), u_pad_adc_data_20/pad 1.021e+04 fF (at most 1e+04)
            (and the same at the typical and fast corners, and in bist)
    OPEN  constrained  24 of 26 items passed, 315 s
            fail output_delay/func: 8 outputs have no set_output_delay: adc_data_io[0], adc_data_io[1],
                adc_data_io[2], adc_data_io[3], adc_data_io[4] and 3 more
            fail output_delay/bist: (the same)
    OPEN  sdc          29 of 32 items passed, 315 s
            fail load/func: adc_data_io[0], adc_data_io[1], adc_data_io[2] and 5 more: no [[timing.port]] gives
                load_ff (the SDC has 0)
            fail driver/shift: acq_gate, adc_data_in[0], adc_data_in[10] and 26 more: driven by sg13g2_buf_4, and no
                [[timing.port]] gives its driver; adc_data_io[0], adc_data_io[1], adc_data_io[2] and 5 more: no
                set_driving_cell
            fail load/bist: (the same as load/func)

After (this run)::

    PASS  electrical   28 of 28 items passed, 70 s
    PASS  constrained  26 of 26 items passed, 143 s
    PASS  sdc          32 of 32 items passed, 146 s

With test_mode held low, no timing path reaches adc_data_io in func or bist: report_checks to those pins on the
final layout of Run signoff-closure found none, with the new output delay in place, so no arc of the pads needed to
be disabled. A first run of sdc on the new constraints
failed one item per mode (output_delay/func and /bist: set_output_delay lacks one of the clock's edges), because
the output delay of adc_data_io was set on the rising edge of adc_dco only; it is now set on both edges, as its input
delay is.

3 Figures
=========

The figures of both runs are given below. Slack is sign-off's. The flow's figures are from its own reports.

============================================ ================== ==================
Figure                                       signoff-closure    signoff-ports
============================================ ================== ==================
Verdict                                      SIGNOFF OPEN       SIGNOFF PASS
Setup slack, func, slow (ns)                 +0.886             +1.084
Hold slack, func, fast (ns)                  +0.040             +0.034
Hold slack, func, slow (ns)                  +0.079             +0.125
Setup and hold slack, shift (ns)             +3.932, +0.040     +3.808, +0.034
Flow's report, func, slow hold (ns)          -0.294             +0.129
Global-route overflow (tracks)               38                 0
Cells added by the hold repair on the routes 461                542
Delay cells in the layout                    733                721
Placed cells                                 46,394             46,967
Cell area (um2)                              871,297            875,555
Final utilization                            55.21%             55.34%
Wire length (m)                              3.164              3.150
Power at full load, sign-off (mW)            43.81              45.82
Static IR drop, VDD and VSS                  0.67%, 0.31%       0.47%, 0.34%
Project IR drop at 1.25 times, VDD and VSS   0.87%, 0.34%       0.55%, 0.41%
Idle and one-channel power share             10.7%, 37.2%       11.1%, 34.1%
Clock skew figure (ns)                       3.11               2.86
ADC pins, worst hold slow, no bond pad (ns)  +0.054             +0.102
ADC pins, worst hold slow, bond pad (ns)     -0.068             +0.078
============================================ ================== ==================

The flow's final report now leaves out the bond pads and port pins, as sign-off does, and reads the slow-corner hold
of mode func 0.004 ns above sign-off's (+0.129 against +0.125 ns). On the 32 ADC pins the two agree within 0.03 ns of
hold slack (the flow 0.027 ns better at slow and 0.030 ns at fast) and 0.001 ns of setup slack. The bond pad's own
capacitance, 0.17 pF by the kit's layer capacitances, is counted in the flow's repairs only; make adc-window gives the
window with and without it (specification, section 8.2). The repair on the routed layout bought 81 more cells than
before for it, and the slow-corner hold with the bond pad went from -0.068 to +0.078 ns.

The sign-off power rose by 2.0 mW. The project's split puts 0.65 mW of it in the clock network, where the root gates
now stand apart and the clock nets run on Metal3 to Metal5, and 1.3 mW in the pads. The pads' rise most likely comes
from the ADC's 0.5 pF traces, now set on adc_data_io in func, which the ADC's data toggles, while jtag_tdo's load fell
from 10 to 5 pF; it was not broken down further.

4 Project checks
================

All 12 of the project's own checks passed. The BIST and scan-flush simulations of the final netlist ran in the
four-state simulator. The BIST run is the testbench's, which now runs core_clk at 8.695 ns, adc_dco at 20 ns, spi_sck
at 40 ns and jtag_tck at 50 ns (its clock periods line). Before the bench had a timescale, that simulator ran
core_clk at 8.000 ns there, also in the BIST run of Run signoff-closure, which therefore ran at the wrong period. The
scan flush runs its own bench, which states its timescale, with core_clk at 40 ns in both runs.

============ ======== =================================================================================
Check        Result   Figure
============ ======== =================================================================================
gating       pass     7,265 of 7,590 flip-flops behind clock gates (95.7%, at least 92%)
power        pass     idle 11.1% and one channel 34.1% of full load (limits 15% and 40%)
reset-x      pass     no control output unknown after reset, RTL and netlist
scan-flush   pass     8 chains, no mismatch
bist         pass     done 0b11111, fail 0b00000 after 8 polls, core_clk 8.695 ns
ir-maps      pass     VDD 5.62 mV (0.47%), VSS 4.09 mV (0.34%)
ir-scaled    pass     at 1.25 times full load VDD 0.55%, VSS 0.41% (limit 2%)
utilization  pass     51.93% starting, 55.34% final
clock-trees  pass     tables of specification, section 8.7
adc-window   pass     worst hold 0.102 ns (slow) and 0.560 ns (fast); with the bond pad 0.078 and 0.541 ns
============ ======== =================================================================================

The RTL testbench passed in the four-state simulator in all eleven runs when it was changed (the testbench commit
before this run), at the specified periods. The sign-off command's bench check runs it in the two-state simulator,
where it passed here.

5 Not checked
=============

Insertion delays in shift mode, dynamic IR drop, electromigration, power at the slow and fast corners, ATPG, test mode
of the placed chip in the equivalence checks, and the three-state behaviour of the pads were not checked, as in Run
signoff-closure. The bond pad's capacitance is a hand calculation from the kit's layer figures, not an extraction.
