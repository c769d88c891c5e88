.. ------------------------------------------------------------------
.. signoff-closure.rst   Closure of the open items, hold at its cause
.. ------------------------------------------------------------------

==========================================================
Run signoff-closure: open items and hold repair at source
==========================================================

This run built the chip from a clean checkout of commit 0822cc3 to GDS with make signoff (RECORD=1), ran the
sign-off command in every mode and corner and then the project's own checks. Against Run signoff-second it carries
the changed locked limits, the ADC data port split by direction, the capture band's own clock branch, the SRAM clocks
ahead of the registers, hold repair moved to an ECO stage on the routed layout, and the tester drivers of shift mode.
The layout took 11.7 minutes and the sign-off command 77 minutes.

.. image:: layout.png
   :width: 100%

1 Verdict
=========

The verdict was SIGNOFF OPEN: 25 checks passed and three stayed open on the rows of signoff/pending. The checks are
given below.

============================================ ===================================================================
Checks                                       Result
============================================ ===================================================================
design, size, bench, coverage, mutants       pass; 37,028 synthesized cells (35,304 without buffers and ties, at
                                             most 96,000), coverage 99.2% of lines and 98.7% of branches, mutants
                                             90% and 85% (control)
placement, macros, grid, routing, antenna    pass; 46,394 placed cells, no router violation
structure, crossings, exceptions, clocks     pass; crossings 15 of 15, 88 registers of the capture band listed as
                                             clocked apart
gatesim, equiv, rtl                          pass; equiv compared with test_mode = 0
corners, parasitics, slack                   pass, 63 of 63 slack items: setup +0.886 ns (func, slow), hold
                                             +0.040 ns (func, fast), shift setup +3.932 ns and hold +0.040 ns
power, ir                                    pass; 43.81 mW at full load, static drop 0.67% (8.05 mV) on VDD and
                                             0.31% (3.70 mV) on VSS
lvs                                          pass, 28 of 28 items
drc                                          pass, 3 of 3 items; 863 rules of the kit's decks, no marker
goals                                        pass; die 6,795,470 um2 (at most 6,795,500), workload 3,996 kcps
record                                       not applicable in this run: it wrote its 16 figures to
                                             runs/signoff.csv
electrical, sdc, constrained                 open on the rows of signoff/pending (section 2)
lock, frozen, rebuilt, levels, faults        not applicable; lock is compared in the project's own checkout,
                                             where it passes
============================================ ===================================================================

The sign-off command's summary line::

    SIGNOFF OPEN chukar (not signed off): 25 passed; open: electrical, sdc, constrained;
    not applicable: lock, frozen, rebuilt, levels, faults, record

2 Items left open
=================

Each open item is a row of signoff/pending. The report's lines are quoted below.

The eight bidirectional pins are still counted as outputs in func and bist, where test_mode holds their pads' output
enable off. On the placed layout of the same constraints, a trial that also disabled the pads' c2p and c2p_en arcs to
the pin (so that no timing path reached the pins at all) gave the same item, and the locked limits give no output
budget or load for these pins in those modes, so a set_output_delay or set_load there fails the sdc check instead::

    fail output_delay/func: 8 outputs have no set_output_delay: adc_data_io[0], adc_data_io[1], adc_data_io[2],
      adc_data_io[3], adc_data_io[4] and 3 more
    fail load/func: adc_data_io[0], adc_data_io[1], adc_data_io[2] and 5 more: no [[timing.port]] gives load_ff
      (the SDC has 0)
    fail driver/shift: acq_gate, adc_data_in[0], adc_data_in[10] and 26 more: driven by sg13g2_buf_4, and no
      [[timing.port]] gives its driver; adc_data_io[0], adc_data_io[1], adc_data_io[2] and 5 more: no
      set_driving_cell for both edges, min and max
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_jtag_tdo/pad 1.025e+04 fF (at most 1e+04)
    fail capacitance/shift/slow_1p08V_125C: 9 pins over; worst u_pad_jtag_tdo/pad 1.025e+04 fF (at most 1e+04),
      u_pad_adc_data_20/pad 1.021e+04 fF (at most 1e+04)

The same items fail in bist and at the other corners. The trial with the pads' arcs disabled, on the placed layout
while the port was still numbered [27:20], gave::

    fail output_delay/func: 8 outputs have no set_output_delay: adc_data_io[20], adc_data_io[21], adc_data_io[22],
      adc_data_io[23], adc_data_io[24] and 3 more

Before the port split the constrained check also counted the 20 input-only bits as outputs and unconstrained
endpoints in every mode. With them declared as inputs those items pass, and the rows for them are gone, as are the
rows for the JTAG and tester budgets, which the locked limits now give, and the row for the cell limit.

The shift driver row is a gap of the locked limits rather than of the command: in shift they give no driver, and the
check then fails an input with a driver cell as well as one without. The capacitance row comes from the pad pin's own
capacitance, which the check adds to the locked 10 pF board load. jtag_tdo moved from 5 to 10 pF with the new limits,
and its three-state pad cell, like every three-state and bidirectional pad cell of the kit, has delay tables that end
at 10 pF.

3 Hold repair
=============

The previous layout bought hold with about 2,800 cells. Three causes were found and fixed:

* The repair on the global routes padded ends that met the margin narrowly, as well as the ones that missed it. Its
  log on the previous layout shows 23 ends found below the margin with a worst slack of 0.000 ns, and 982 delay
  cells inserted in front of 814 loads, about 15 cells for each end that asked for one. The tool's own option that
  pads only missing ends is now set (tools/flow_hooks.tcl), the global routes get setup repair only, and the last hold
  fixes are made by an ECO stage on the routed layout (flow/eco.tcl). It extracts the routes with each corner's
  capacitance scaled as sign-off's parasitics are, repairs the ends that miss, legalizes only the new cells and routes
  the touched nets again. The repair behind the tree takes only misses worse than -0.15 ns, because the placement's
  wire estimates there read up to 0.3 ns more need than the extracted routes.
* Every SRAM input needed delay, because the macros' hold times lie well above the flip-flops' and the macros sat at
  the ends of the trees. Their clock pins now take the clock from higher up the tree (specification, section 8.7).
* The ADC pins carried 7 to 18 repeaters each, because the capture registers sat at the end of their channel's tree,
  about 3.4 ns (slow corner) after the DCO pin, while the pins are timed against the pin. The capture band now has its
  own short branch (specification, section 8.2).

The counts before and after are given below. Hold cells are the instances that hold repair inserted (named hold*),
counted on the final databases of the two runs.

==================================================== ============== ===============
Item                                                 signoff-second signoff-closure
==================================================== ============== ===============
Cells inserted by hold repair                        2,784          918
of them delay cells                                  1,845          716
inserted behind the tree                             1,765          457
inserted on the global routes                        1,019          0
inserted by the ECO on the routed layout             --             461
delay cells whose loads are SRAM pins only           677            84
repeaters between the ADC pads and capture registers 335            76
delay cells behind the capture band                  45             258
Setup slack, func, slow corner (ns)                  +1.185         +0.886
Hold slack, func, fast corner (ns)                   +0.045         +0.040
==================================================== ============== ===============

The capture band moves part of the ADC pins' hold need to the paths from the band into the channel's tree, which now
carry 258 delay cells (45 before). The total at the ADC pins and behind the band fell from about 380 to about 330
cells. The slow corner binds at the pins: the pad passes the DCO's falling edge 0.7 ns later than its rising edge, so
the falling-edge captures need about 1.1 ns of delay there and get one or two delay cells on each pin, while the
rising-edge captures need none. At the fast corner every pin then keeps about 0.5 ns more hold slack than it needs.
make adc-window gives, with sign-off's parasitics:

==================== ================= ================= ================= =================
Pins                 Hold, slow (ns)   Hold, fast (ns)   Setup, slow (ns)  Repeaters at pin
==================== ================= ================= ================= =================
32 ADC pins, after   0.054 to 0.277    0.531 to 0.675    2.515 to 4.555    0 to 5
32 ADC pins, before  0.815 to 2.385    0.845 to 1.551    1.176 to 2.468    7 to 18
==================== ================= ================= ================= =================

4 Clock trees
=============

make clock-trees measured every clock and root gate at the slow and fast corners with sign-off's parasitics. An
excerpt of its slow-corner table::

    clock     port     sinks     count    least greatest     mean     skew
    core_clk  core_clk flops      4465    4.373    4.779    4.491    0.406
    core_clk  core_clk srams         6    3.436    3.565    3.501    0.130
    adc_dco   adc_dco  flops      2912    1.242    4.091    3.592    2.849
    adc_dco   adc_dco  tree       2852    3.441    4.091    3.626    0.650
    adc_dco   adc_dco  band         60    1.242    2.608    1.954    1.366
    adc_dco   adc_dco  srams        16    2.813    3.369    3.054    0.556
    spi_sck   spi_sck  flops       146    1.807    1.828    1.814    0.022
    spi_sck   spi_sck  latches       2    2.491    2.500    2.495    0.009
    jtag_tck  jtag_tck flops        67    1.310    1.779    1.340    0.469

    root gate                                        clock    flops   gate   mean   skew launch   slack
    gen_channel[0].u_channel.u_adc_gate              adc_dco    712  0.827  3.581  2.225  2.686  15.805
    gen_channel[0].u_channel.u_core_gate             core_clk   402  2.004  4.512  0.147  2.453   4.317
    gen_channel[1].u_channel.u_adc_gate              adc_dco    712  1.076  3.606  2.388  2.436  15.930
    gen_channel[1].u_channel.u_core_gate             core_clk   402  2.288  4.468  0.143  2.169   4.685
    gen_channel[2].u_channel.u_adc_gate              adc_dco    712  1.315  3.597  1.995  2.197  16.098
    gen_channel[2].u_channel.u_core_gate             core_clk   402  2.254  4.464  0.114  2.204   4.606
    gen_channel[3].u_channel.u_adc_gate              adc_dco    712  0.552  3.586  2.703  2.961  15.540
    gen_channel[3].u_channel.u_core_gate             core_clk   402  1.375  4.458  0.112  3.082   4.359
    gen_lane[0].u_lane.u_gate                        core_clk   113  2.889  4.485  0.091  1.581   5.416
    gen_lane[1].u_lane.u_gate                        core_clk   113  2.756  4.442  0.088  1.702   5.314
    u_bist_gate                                      core_clk    27  2.889  4.619  0.116  1.569   5.241
    u_histogram_gate                                 core_clk   316  2.615  4.458  0.090  1.843   5.148
    u_peak_fitter.u_gate                             core_clk   398  3.025  4.480  0.097  1.432   5.702
    u_reg_file.u_host_gate                           core_clk   736  2.457  4.501  0.116  2.001   5.178
    u_reg_file.u_status_gate                         core_clk   479  2.758  4.462  0.086  1.699   5.509
    u_sum_spectrum.gen_bank[0].u_gate                core_clk   205  3.022  4.525  0.160  1.436   5.884
    u_sum_spectrum.gen_bank[1].u_gate                core_clk   205  3.090  4.748  0.058  1.368   5.747

The capture band's rising-edge registers are clocked 1.24 to 2.03 ns after the DCO pin at the slow corner, 1.6 to 2.4
ns ahead of the mean of the rest of their channel (3.63 ns), and its falling-edge registers see the DCO's later
falling edge at up to 2.61 ns. The SRAM pins lead their clock's flip-flops by 0.9 to 1.1 ns (core_clk) and 0.3 to 0.8
ns (adc_dco) against the mean. Within the rest of each tree the spread at the slow corner is 0.41 ns for core_clk,
0.65 ns for adc_dco, 0.02 ns for spi_sck and 0.47 ns for jtag_tck, where the TAP's falling-edge TDO register sits
apart. Each root gate's enable register is clocked at the full insertion of its domain, so the enable loses the
gate-to-flop insertion (1.37 to 3.08 ns, the launch column), and the worst enable,
u_core/gen_channel[0].u_channel.u_core_gate, keeps 4.317 ns of setup slack. The adc_dco gates' enables keep more than
15 ns, since their period is 20 ns.

The clock skew figure of Run signoff-second, 0.84 ns, was core_clk in shift mode at the slow corner, between
u_core/u_spi_slave.request_data[12] at 3.567 ns and u_core/u_reg_file.hist_enable[1] at 4.407 ns: in shift core_clk
drives the spi_sck and adc_dco trees through the test clock multiplexers, and their delay came in 0.5 ns steps, which
left the spi_sck tree 0.65 ns and the adc_dco tree 0.47 ns early. The paths between the trees, timed as one clock in
shift, took up to about 425 hold cells. The delay is now matched coarse to fine, and the spi_sck tree ends within
0.03 ns of core_clk's. This run's figure, 3.11 ns, is the capture band against the rest of adc_dco, the offset
listed under [[timing.offset]].

5 Worst paths
=============

The five worst setup paths at the slow corner and the five worst hold paths at the fast corner of each mode, from
sign-off's timing reports, are given below (slack in ns). None is within 5% of its clock's period for setup.

func, setup, slow corner::

    +0.886  u_core/u_reg_file.state[1]
            -> u_core/u_reg_file.spi_acknowledge_data[7]
    +0.982  u_core/u_reg_file.state[1]
            -> u_core/u_reg_file.spi_acknowledge_data[1]
    +0.989  u_core/u_reg_file.access_address[3]
            -> u_core/u_reg_file.spi_acknowledge_data[8]
    +1.055  u_core/u_reg_file.access_address[3]
            -> u_core/u_reg_file.spi_acknowledge_data[11]
    +1.184  u_core/u_reg_file.state[1]
            -> u_core/u_reg_file.spi_acknowledge_data[16]

func, hold, fast corner::

    +0.040  u_core/gen_channel[1].u_channel.u_capture.sample[11]
            -> u_core/gen_channel[1].u_channel.u_shaper.history[4]
    +0.040  u_core/gen_channel[1].u_channel.u_capture.sample[3]
            -> u_core/gen_channel[1].u_channel.u_shaper.history[31]
    +0.041  u_core/gen_channel[1].u_channel.u_capture.sample[9]
            -> u_core/gen_channel[1].u_channel.u_capture.sample[10]
    +0.044  u_core/gen_channel[3].u_channel.u_capture.sample[9]
            -> u_core/gen_channel[3].u_channel.u_shaper.history[37]
    +0.045  u_core/gen_channel[3].u_channel.u_capture.sample[9]
            -> u_core/gen_channel[3].u_channel.u_shaper.history[51]

shift, setup, slow corner::

    +3.932  adc_data_in[7]
            -> u_core/gen_channel[1].u_channel.u_capture.sample[1]
    +3.976  adc_data_in[13]
            -> u_core/gen_channel[1].u_channel.u_capture.sample[13]
    +3.991  adc_data_in[19]
            -> u_core/gen_channel[2].u_channel.u_capture.sample[11]
    +4.063  adc_data_in[15]
            -> u_core/gen_channel[2].u_channel.u_capture.sample[3]
    +4.077  adc_data_in[10]
            -> u_core/gen_channel[1].u_channel.u_capture.sample[7]

shift, hold, fast corner::

    +0.040  u_core/gen_channel[1].u_channel.u_capture.sample[11]
            -> u_core/gen_channel[1].u_channel.u_shaper.history[4]
    +0.040  u_core/gen_channel[1].u_channel.u_capture.sample[3]
            -> u_core/gen_channel[1].u_channel.u_shaper.history[31]
    +0.041  u_core/gen_channel[1].u_channel.u_capture.sample[9]
            -> u_core/gen_channel[1].u_channel.u_capture.sample[10]
    +0.044  u_core/gen_channel[3].u_channel.u_capture.sample[9]
            -> u_core/gen_channel[3].u_channel.u_shaper.history[37]
    +0.045  u_core/gen_channel[3].u_channel.u_capture.sample[9]
            -> u_core/gen_channel[3].u_channel.u_shaper.history[51]

bist, setup, slow corner::

    +0.886  u_core/u_reg_file.state[1]
            -> u_core/u_reg_file.spi_acknowledge_data[7]
    +0.982  u_core/u_reg_file.state[1]
            -> u_core/u_reg_file.spi_acknowledge_data[1]
    +0.989  u_core/u_reg_file.access_address[3]
            -> u_core/u_reg_file.spi_acknowledge_data[8]
    +1.055  u_core/u_reg_file.access_address[3]
            -> u_core/u_reg_file.spi_acknowledge_data[11]
    +1.184  u_core/u_reg_file.state[1]
            -> u_core/u_reg_file.spi_acknowledge_data[16]

bist, hold, fast corner::

    +0.040  u_core/gen_channel[1].u_channel.u_capture.sample[11]
            -> u_core/gen_channel[1].u_channel.u_shaper.history[4]
    +0.040  u_core/gen_channel[1].u_channel.u_capture.sample[3]
            -> u_core/gen_channel[1].u_channel.u_shaper.history[31]
    +0.041  u_core/gen_channel[1].u_channel.u_capture.sample[9]
            -> u_core/gen_channel[1].u_channel.u_capture.sample[10]
    +0.044  u_core/gen_channel[3].u_channel.u_capture.sample[9]
            -> u_core/gen_channel[3].u_channel.u_shaper.history[37]
    +0.045  u_core/gen_channel[3].u_channel.u_capture.sample[9]
            -> u_core/gen_channel[3].u_channel.u_shaper.history[51]

Setup: none of these is within 5% of its period (0.43 ns at 8.695 ns, 2 ns at 40 ns). The func and bist paths run
from the register file's state and address registers through its read multiplexer to the SPI acknowledge word; the
SRAM read paths that bound setup before now gain the SRAM clock lead. The shift paths are the tester's ADC inputs into
the capture band.

Hold: every one of these is within 5% of its period, as hold paths are. Each runs from a register of the capture band,
which is clocked about 2 ns (slow corner) ahead of its channel, into the channel's tree: into the shaper's history
registers (D or SCD pin) or along the scan chain into the even-bit sample register. The hold repair on the routed
layout gave each the delay that it needed, to 0.05 ns in the flow's extraction, and sign-off reads 0.040 to 0.045 ns.
The same paths bind in shift, where core_clk clocks the whole tree through the test clock multiplexer.

6 Project checks
================

The project's own checks then ran on the same final netlist and database, with sign-off's parasitics. They are given
below.

=================== ========================================================================================
Check               Result
=================== ========================================================================================
check-gating        pass, 7,265 of 7,590 flops (95.7%) behind clock gates, target at least 92%
check-power         pass, standard cells and clock network 22.11 mW at full load, idle 2.36 mW (10.7%, limit
                    15%), one channel 8.22 mW (37.2%, limit 40%); no SRAM enable in the idle window, on all 14
                    macros; the split by class is in the specification, section 8.8
check-reset-x       pass, 24 probes with no unknown pin after reset, on RTL and netlist
check-scan-flush    pass, all eight chains flushed on the final netlist with the tester's timing: chains 0 to 3
                    724 shift positions, 4 to 6 1,148, chain 7 1,149
check-bist          pass, memory BIST through the TAP on the final netlist: done 0b11111, fail 0b00000 after eight
                    polls; every port of the 14 macros reached all its words
ir-maps             written from sign-off's voltages, runs/ir_vdd.png and runs/ir_vss.png
ir-scaled           VDD 8.36 mV (0.70%) and VSS 3.28 mV (0.27%) at full load, 10.45 mV (0.87%) and 4.10 mV
                    (0.34%) at 1.25 times full load, against 2%; runs/ir_vdd_1p25.png and runs/ir_vss_1p25.png
utilization         51.93% at the floorplan, 55.21% final (871,269 um2 of cells, 941,606 um2 of macros)
clock-trees         section 4
adc-window          section 3
=================== ========================================================================================

The whole run took 95.5 minutes: layout 11.7, sign-off 77 (DRC most of it) and the project's checks 7.

7 Not checked
=============

* The flow's own final report (flow/report.tcl) counts each port's pin box under its bond pad as wire, about 0.39 pF
  on every port net, which sign-off's parasitics leave out. With the DCO edge slowed by it, that report reads
  -0.294 ns of hold at the slow corner for the falling-edge captures, where sign-off reads +0.079 ns. The runs table
  gives the flow's setup and fast-corner hold, which this does not touch.
* Cells on the paths from the capture band into the channels (258 delay cells) are counted, but an arrangement of the
  scan chains that keeps the band's registers together at the chains' ends, which would spare the scan hops out of
  the band, was not tried.
* The RTL testbench in the project's four-state simulator ends with exit status 1 (four RTL assertions fire at the
  first core_clk edge, while the core reset is still unknown). The sign-off command's bench runs pass.
* Shift-mode insertion delays, dynamic IR drop, electromigration and power at the slow and fast corners were not
  measured.
* The chip-top equivalence check proves the synthesized chip, not the placed one; the placed core is proved with
  test_mode held at 0.
