.. ------------------------------------------------------------------
.. integration.rst   Board and chip integration notes for Chukar-DPP
.. ------------------------------------------------------------------

============================
Chukar-DPP integration notes
============================

Chukar-DPP takes the place of the FPGA pulse processor on the four-element spectrometer boards. It keeps the board's
ADC wiring, runs from a 1.2 V core supply and a 3.3 V I/O supply, and is controlled by a host over SPI. A JTAG port
starts the memory BIST, and in test mode the ADC pads carry eight scan chains. The pins, registers and ordering
rules are given in the Chukar-DPP interface datasheet, and the function, floorplan and budgets in the Chukar-DPP
specification.

The chip is not signed off, and the open items are listed in section 8. Every figure that comes from a layout names
its run. Run signoff-second is the last full layout. It still had the ADC data bus as one bidirectional port
(adc_data[27:0], with the same bit numbers), the ADC capture registers and the SRAM clock pins in the common clock
trees, and 5 pF on jtag_tdo. The design has changed in these three points since then, and the figures of that run are
given as the best ones available.

1 Board pinout
==============

The 64 pads are listed below in their order on the die, from west to east on the south and north edges and from
south to north on the west and east edges. The drive of each output is the drive current of its pad cell, which the
cell name carries and the kit's typical Liberty view of the pads (sg13g2_io_typ_1p2V_3p3V_25C) gives as
drive_current. The input pads have no drive.

===== === =============== ====================== ===== ==========================================================
Edge  Pad Pin             Pad cell               Drive Note
===== === =============== ====================== ===== ==========================================================
South 1   adc_data_in[0]  sg13g2_IOPadIn         --    channel 0, sample bits 0 and 1, scan_in[0]
South 2   adc_data_in[1]  sg13g2_IOPadIn         --    channel 0, sample bits 2 and 3, scan_in[1]
South 3   adc_data_in[2]  sg13g2_IOPadIn         --    channel 0, sample bits 4 and 5, scan_in[2]
South 4   adc_data_in[3]  sg13g2_IOPadIn         --    channel 0, sample bits 6 and 7, scan_in[3]
South 5   adc_data_in[4]  sg13g2_IOPadIn         --    channel 0, sample bits 8 and 9, scan_in[4]
South 6   adc_data_in[5]  sg13g2_IOPadIn         --    channel 0, sample bits 10 and 11, scan_in[5]
South 7   adc_data_in[6]  sg13g2_IOPadIn         --    channel 0, sample bits 12 and 13, scan_in[6]
South 8   adc_or[0]       sg13g2_IOPadIn         --    channel 0 over-range, scan_en in test mode
South 9   adc_data_in[7]  sg13g2_IOPadIn         --    channel 1, sample bits 0 and 1, scan_in[7]
South 10  adc_data_in[8]  sg13g2_IOPadIn         --    channel 1, sample bits 2 and 3
South 11  adc_data_in[9]  sg13g2_IOPadIn         --    channel 1, sample bits 4 and 5
South 12  adc_data_in[10] sg13g2_IOPadIn         --    channel 1, sample bits 6 and 7
South 13  adc_data_in[11] sg13g2_IOPadIn         --    channel 1, sample bits 8 and 9
South 14  adc_data_in[12] sg13g2_IOPadIn         --    channel 1, sample bits 10 and 11
South 15  adc_data_in[13] sg13g2_IOPadIn         --    channel 1, sample bits 12 and 13
South 16  adc_or[1]       sg13g2_IOPadIn         --    channel 1 over-range
South 17  VDD             sg13g2_IOPadVdd        --    core supply
South 18  adc_dco         sg13g2_IOPadIn         --    ADC data clock
South 19  VSS             sg13g2_IOPadVss        --    core ground
South 20  adc_data_in[14] sg13g2_IOPadIn         --    channel 2, sample bits 0 and 1
South 21  adc_data_in[15] sg13g2_IOPadIn         --    channel 2, sample bits 2 and 3
South 22  adc_data_in[16] sg13g2_IOPadIn         --    channel 2, sample bits 4 and 5
South 23  adc_data_in[17] sg13g2_IOPadIn         --    channel 2, sample bits 6 and 7
South 24  adc_data_in[18] sg13g2_IOPadIn         --    channel 2, sample bits 8 and 9
South 25  adc_data_in[19] sg13g2_IOPadIn         --    channel 2, sample bits 10 and 11
South 26  adc_data_io[0]  sg13g2_IOPadInOut4mA   4 mA  channel 2, sample bits 12 and 13, scan_out[0] in test mode
South 27  adc_or[2]       sg13g2_IOPadIn         --    channel 2 over-range
South 28  adc_data_io[1]  sg13g2_IOPadInOut4mA   4 mA  channel 3, sample bits 0 and 1, scan_out[1] in test mode
South 29  adc_data_io[2]  sg13g2_IOPadInOut4mA   4 mA  channel 3, sample bits 2 and 3, scan_out[2] in test mode
South 30  adc_data_io[3]  sg13g2_IOPadInOut4mA   4 mA  channel 3, sample bits 4 and 5, scan_out[3] in test mode
South 31  adc_data_io[4]  sg13g2_IOPadInOut4mA   4 mA  channel 3, sample bits 6 and 7, scan_out[4] in test mode
South 32  adc_data_io[5]  sg13g2_IOPadInOut4mA   4 mA  channel 3, sample bits 8 and 9, scan_out[5] in test mode
South 33  adc_data_io[6]  sg13g2_IOPadInOut4mA   4 mA  channel 3, sample bits 10 and 11, scan_out[6] in test mode
South 34  adc_data_io[7]  sg13g2_IOPadInOut4mA   4 mA  channel 3, sample bits 12 and 13, scan_out[7] in test mode
South 35  adc_or[3]       sg13g2_IOPadIn         --    channel 3 over-range
North 1   IOVDD           sg13g2_IOPadIOVdd      --    I/O supply
North 2   IOVSS           sg13g2_IOPadIOVss      --    I/O ground
North 3   VSS             sg13g2_IOPadVss        --    core ground
North 4   rst_n           sg13g2_IOPadIn         --
North 5   acq_gate        sg13g2_IOPadIn         --
North 6   IOVDD           sg13g2_IOPadIOVdd      --    I/O supply
North 7   VSS             sg13g2_IOPadVss        --    core ground
North 8   core_clk        sg13g2_IOPadIn         --    core clock
North 9   VDD             sg13g2_IOPadVdd        --    core supply
North 10  spi_sck         sg13g2_IOPadIn         --
North 11  spi_cs_n        sg13g2_IOPadIn         --
North 12  spi_mosi        sg13g2_IOPadIn         --
North 13  spi_miso        sg13g2_IOPadOut30mA    30 mA
North 14  IOVSS           sg13g2_IOPadIOVss      --    I/O ground
North 15  VDD             sg13g2_IOPadVdd        --    core supply
West  1   IOVDD           sg13g2_IOPadIOVdd      --    I/O supply
West  2   jtag_trst_n     sg13g2_IOPadIn         --
West  3   jtag_tms        sg13g2_IOPadIn         --
West  4   VDD             sg13g2_IOPadVdd        --    core supply
West  5   jtag_tck        sg13g2_IOPadIn         --
West  6   VSS             sg13g2_IOPadVss        --    core ground
West  7   jtag_tdi        sg13g2_IOPadIn         --
West  8   jtag_tdo        sg13g2_IOPadTriOut16mA 16 mA three-state
West  9   IOVSS           sg13g2_IOPadIOVss      --    I/O ground
East  1   IOVDD           sg13g2_IOPadIOVdd      --    I/O supply
East  2   VDD             sg13g2_IOPadVdd        --    core supply
East  3   test_mode       sg13g2_IOPadIn         --    tied low on the board
East  4   VSS             sg13g2_IOPadVss        --    core ground
East  5   IOVSS           sg13g2_IOPadIOVss      --    I/O ground
===== === =============== ====================== ===== ==========================================================

The south edge keeps the old part's ADC order. Each channel has eight pads, seven data bits and the over-range bit,
and ADC channel c owns data bits 7c to 7c + 6 (interface datasheet, section 1.1). The order within each channel's
group follows the old part's pinout and must be confirmed against the board before the pad ring is frozen (section
8). The host, clock, reset and test pins lie on the north, west and east edges, which have no counterpart on the old
part and need new routing on the board.

Every signal pad is a 3.3 V CMOS pad, so the ADC's output bank, the SPI host and the JTAG port must use 3.3 V levels.
The pads of adc_data_io drive only while test_mode is 1, and then carry scan_out, so the ADC must not drive the bus
in test mode. The delays of the output pads into the board load of 10 pF are given below from the kit's slow Liberty
view (sg13g2_io_slow_1p08V_3p0V_125C), at an input transition of 0.1 ns, as the larger of rise and fall.

====================== ================== ============== ===============
Pad cell               Pins               Delay (ns)     Transition (ns)
====================== ================== ============== ===============
sg13g2_IOPadOut30mA    spi_miso           4.1            2.5
sg13g2_IOPadTriOut16mA jtag_tdo           4.4            3.7
sg13g2_IOPadInOut4mA   adc_data_io[7:0]   8.8            14.3
====================== ================== ============== ===============

The same Liberty views give these cells a maximum capacitance below the board load (0.60 pF for the 4 mA cell, 2.22 pF
for the 16 mA cell and 2.63 pF for the 30 mA cell at the slow corner), while their delay tables reach 10 pF and more.
Timing at 10 pF is therefore read from the tables, and sign-off accepts the board load at these pad pins.

2 Supplies
==========

The supply pads are listed below.

======= ===== ============================================ =====================================================
Supply  Pads  Edges                                        Level
======= ===== ============================================ =====================================================
VDD     5     south 1, north 2, west 1, east 1             1.2 V core, 1.10 to 1.32 V at the pads
VSS     5     beside each VDD pad                          core ground
IOVDD   4     north 2, west 1, east 1                      3.3 V I/O, 3.0 to 3.6 V
IOVSS   4     beside each IOVDD pad                        I/O ground
======= ===== ============================================ =====================================================

The core limits follow from timing, which is signed off at 1.08 V at the cells with a grid that may drop 2%, and from
the fast corner at 1.32 V. The pad ring is continuous, so the 33 ADC pads on the south edge take their I/O supply
from the IOVDD and IOVSS pads of the other edges. Every VDD and VSS pad must be bonded and decoupled, because the
on-chip grid is designed for all five pairs.

2.1 Power
---------

The power of the testbench's three workloads is given below in mW. It was computed on the final netlist of Run
signoff-second with sign-off's parasitics at the typical corner (1.20 V, 25 C). Full load is four channels at 1 Mcps
each with tracking and accumulation running. Idle has acquisition stopped with the clocks running and the ADC
toggling its baseline, and one channel has channel 0 acquiring at 1 Mcps with the other three off.

=========== ============== ============= ============== ===== ======
Workload    Standard cells Clock network SRAMs          Pads  Total
                                         (estimate)
=========== ============== ============= ============== ===== ======
Full load   8.34           13.69         13.22          2.51  37.75
Idle        0.88           1.89          0.00           2.37  5.15
One channel 2.67           5.15          3.32           2.19  13.33
=========== ============== ============= ============== ===== ======

The clock network holds the clock tree buffers and the clock gates with the nets that they drive. The SRAM figures
are estimates, because the kit's SRAM views give one fixed energy per clock edge for each state of the enables,
independent of slew, load and data. The pad figures use the board loads of the constraints and are not split between
VDD and IOVDD. The sign-off command's own analysis of the same layout, with its own activity, gave 43.86 mW at full
load, 13.22 mW of it in the macros and 2.55 mW in the pads. Drawn from VDD alone, 43.86 mW would be 36.5 mA
(estimate). No power figure was computed at the slow or fast corner.

2.2 Static IR drop
------------------

The static IR drop of Run signoff-second is given below. The specification's limit is 2% per rail at 1.25 times
full-load power, which sign-off checks as 1.6% at full-load power with instance powers from its own activity. The
project's analysis solves each rail with the instance powers of section 2.1, once as they are and once multiplied by
1.25.

==================== ======== ========== ============ ============ =========
Case                 Analysis Power (mW) VDD drop (%) VSS rise (%) Limit (%)
==================== ======== ========== ============ ============ =========
Full load            sign-off 41.3       0.67         0.29         1.6
Full load            project  37.75      0.70         0.28         1.6
1.25 times full load project  47.19      0.88         0.35         2
==================== ======== ========== ============ ============ =========

The worst VDD drop (10.55 mV at 1.25 times full load) lies among the core_clk trunk buffers in the channel between the
two bank SRAMs, at (1,893.6, 1,251.6) um. The worst VSS rise lies at channel 1's event counters beside its core_clk
root gate, between the delay lines, at (1,745.2, 392.8) um. The project's analysis counts the pads' power on the core
rails, which overstates their share. Dynamic drop and electromigration were not checked.

3 Power-up, reset and acquisition
=================================

3.1 Power-up and reset
----------------------

rst_n is asserted asynchronously, so its low time needs only to cover the supply ramp. The sequence is as follows:

1. Apply VDD and IOVDD with rst_n low, spi_cs_n high, test_mode low and jtag_trst_n low.
2. Start core_clk and adc_dco. They may also start after rst_n rises, because each domain leaves reset two edges of
   its own clock after rst_n is high and the clock runs. STATUS.channel_in_reset shows the channels still in reset.
3. Release rst_n while spi_cs_n is high. The first SPI frame may start at once. A good first frame reads the ID
   register (interface datasheet, section 7.2).
4. Write CMD.clear_spectrum, which clears the sum spectrum and the four calibration histograms, and wait until
   STATUS.clear_busy is 0, because these macros power up with random contents.
5. Write the channel settings (SHAPE, THRESHOLD, BASELINE, calibration registers), set CTRL.enable for the channels
   in use and raise acq_gate.

If rst_n is pulsed during an SPI frame, the rest of that frame is ignored and the host must raise spi_cs_n before the
next frame. A frame that starts while the core is still in reset is ignored to its end (interface datasheet, section
6.2).

jtag_trst_n must be held low on boards that do not use JTAG. A floating TAP could otherwise load MBIST_CTRL with 1,
which stops acquisition and overwrites the spectrum.

3.2 Acquisition control
-----------------------

A channel acquires while its CTRL.enable bit is 1 and acq_gate is high. acq_gate is synchronized into every domain
that reads it, and STATUS.acquiring shows it as the core domain sees it. A channel restarts whenever its acquisition
starts, and it gives no trigger and no event before sample 2k + m of the restart (interface datasheet, section 3.3),
which is 0.8 us at the reset shape of k = 16 and m = 8.

Acquisition stops when the host lowers acq_gate or clears the channel's CTRL.enable bit. The channel then takes no
further samples, and its events already in the FIFOs, lanes and banks are still counted. The spectrum is complete
when STATUS.back_end_empty reads 1, and only then is CMD.clear_spectrum accepted (interface datasheet, section 9).

A channel is reset alone by writing 1 to its CTRL.soft_reset bit and then 0. It takes no samples while the bit is 1,
and STATUS.channel_in_reset shows it until both of its clock domains have left reset. Its counters and registers are
kept, and the other channels keep acquiring. Settings may be written during acquisition. A write of SHAPE restarts
the channel, and while CAL.enable is set the calibration loop updates GAIN and OFFSET by itself (interface
datasheet, section 5).

4 Clocks
========

The clocks must meet the rules below.

* core_clk runs at 115 MHz whenever the chip is used, because the register file, the SPI handshake and the whole back
  end depend on it. In scan shift it runs at 25 MHz and clocks every scanned flip-flop (section 6.3).
* adc_dco comes from the ADC at 50 MHz and carries data on both edges. It must run for acquisition, for a channel to
  leave reset and for memory BIST, whose delay-line engines run on it. With adc_dco stopped, engines 0 to 3 never
  report done.
* spi_sck runs only during frames, idles low (mode 0) and must not exceed 25 MHz with a duty cycle of 50%.
* jtag_tck must not exceed 20 MHz. The TAP changes jtag_tdo on the falling edge, and the probe samples it on the
  next rising edge.
* acq_gate, rst_n and jtag_trst_n are asynchronous. acq_gate and rst_n are synchronized on chip.

4.1 Insertion delays
--------------------

The insertion delay of each clock, from its pin to the clock pins of the registers and SRAMs that it drives, is given
below in ns for mode func. The figures were measured by the clock tree report (make clock-trees) on the final
database of Run signoff-second with sign-off's parasitics, each as the mean of early and late arrival.

========= ======================== ===== ============== ==============
Clock     Clock pins               Count Slow corner    Fast corner
========= ======================== ===== ============== ==============
core_clk  flip-flops               4,465 4.17 to 4.41   1.68 to 1.78
core_clk  SRAM clock pins          6     4.18 to 4.33   1.70 to 1.76
adc_dco   flip-flops               2,912 3.26 to 3.71   1.35 to 1.60
adc_dco   SRAM clock pins          16    3.38 to 3.40   1.39 to 1.45
spi_sck   flip-flops               146   2.50 to 2.59   1.05 to 1.08
jtag_tck  flip-flops               67    1.32 to 1.77   0.54 to 0.73
========= ======================== ===== ============== ==============

In the final layout each channel's ADC capture registers take their clock from a short branch off the channel's root
gate, ahead of the rest of the channel's adc_dco tree, and the SRAM clock pins are clocked about 0.45 ns (slow
corner) ahead of the registers of their clock. Both change the figures above. In scan shift core_clk reaches the
adc_dco and spi_sck logic through test clock multiplexers, with delay cells that match those trees to core_clk's.
The insertion delays of the shift mode were not measured.

4.2 ADC window
--------------

The ADC guarantees each bit from 4.5 ns after the DCO edge that launches it to 1.0 ns after the next edge (interface
datasheet, section 1.3), a window of 6.5 ns in each half period of 10 ns. The capture registers need part of it for
their setup and hold times at the pins against the adc_dco pin, and the clock uncertainty (0.6 ns for setup and
0.05 ns for hold) comes out of the rest. The worst data bits of the flat layout of Run signoff-second are given below
in ns, with the capture edge, the hand-off parasitics of each corner (section 7.5) and the 5% derates.

====== ========== ============== =========== ========= ============== ==========
Corner Setup time Data bit, edge Setup slack Hold time Data bit, edge Hold slack
====== ========== ============== =========== ========= ============== ==========
slow   3.72       3, falling     1.18        0.02      15, rising     0.93
fast   1.46       23, falling    3.44        -0.01     15, rising     0.96
====== ========== ============== =========== ========= ============== ==========

The over-range pins, captured on the rising edge only, have more slack. In that run each ADC data input carried 8 to
12 delay cells for hold. The derivation of the window is given in the specification, section 8.2.

5 SPI timing at the pins
========================

The host launches spi_mosi and spi_cs_n on the falling edge of spi_sck, and both pins are sampled on the rising edge.
The chip launches spi_miso on the rising edge, and the host samples it on the next rising edge. The budgets at the
pins are given in the interface datasheet, section 1.3, and the frames and the register map in its sections 6 and 7.
spi_cs_n must fall at least half an SCK period before the first rising edge, within the same 16 ns as spi_mosi.

The chip's own figures at the pins are given below in ns, from the flat layout of Run signoff-second with 10 pF on
spi_miso. Setup and hold are what the chip needs against the rising edge of spi_sck at its pin. The slack is what is
left of the budget at 25 MHz after the clock uncertainty (1.2 ns for setup and 0.05 ns for hold), at the worse corner.

============================== ===== ===== =====
Figure                         Slow  Fast  Slack
============================== ===== ===== =====
spi_mosi setup                 -0.51 -0.27 3.07
spi_mosi hold                  1.74  0.72  18.21
spi_cs_n recovery              0.15  0.01  2.65
spi_cs_n removal               0.87  0.39  19.09
spi_miso valid after SCK rises 8.22  3.42  16.58
spi_miso held after SCK rises  6.94  2.65  2.60
============================== ===== ===== =====

Recovery and removal apply to the fall of spi_cs_n, which releases the framing logic. A negative setup time means
that a new value may still arrive up to that long after the edge, because the clock tree of the framing logic is
longer than its data path. The derivation of the budgets is given in the specification, section 8.3.

6 Test access
=============

test_mode is tied low on the board. With test_mode high the ADC pads carry the scan signals of the interface
datasheet, section 1.2, and adc_data_io[7:0] become outputs, so scan is run on a tester and never with the ADC
driving the bus. Memory BIST needs only the JTAG pins and runs with test_mode low, on the board as well as on a
tester.

6.1 JTAG port
-------------

The instructions and data registers of the TAP are given in the interface datasheet, section 8.1, and the budgets at
its pins in section 1.3 there. jtag_tms and jtag_tdi change on the falling edge of jtag_tck and are sampled on the
rising edge, and every register is shifted least significant bit first. From Run-Test/Idle an instruction scan takes
10 TCK cycles and a data scan of n bits takes n + 5, each ending in Run-Test/Idle.

The chip's figures at the JTAG pins are given below in ns, from the flat layout of Run signoff-second. Setup and hold
are against the rising edge of jtag_tck, and jtag_tdo is timed from the falling edge.

================================ ======= =======
Figure                           Slow    Fast
================================ ======= =======
jtag_tms setup                   1.10    0.41
jtag_tms hold                    0.76    0.32
jtag_tdi setup                   0.40    0.12
jtag_tdi hold                    0.76    0.32
jtag_tdo valid after TCK falls   5.76    2.39
jtag_tdo held after TCK falls    3.74    1.47
================================ ======= =======

jtag_tdo carried 5 pF in that run. The kit's pad table adds about 0.9 ns at 10 pF (slow corner), so jtag_tdo is valid
about 6.7 ns after the falling edge (estimate). At 20 MHz the probe needs it 15 ns after the falling edge, which leaves
about 7 ns of slack after the clock uncertainty of 1.2 ns. The inputs keep at least 12.7 ns of setup slack.

6.2 Memory BIST
---------------

Memory BIST runs through the TAP with core_clk at 115 MHz and adc_dco at 50 MHz running, rst_n high, test_mode low
and acq_gate low. Engines 0 to 3 test the two delay lines of channels 0 to 3 on adc_dco, and engine 4 tests the four
histogram macros and the two bank macros on core_clk. Each engine runs March C- (ten operations per word) over every
word of its macros.

The TAP sequence is given below. It starts in Test-Logic-Reset, which a low pulse on jtag_trst_n or five TCK cycles
with jtag_tms high enters. Instruction codes go in least significant bit first, so MBIST_CTRL (1000) is shifted as
0 0 0 1. TDI may take any value outside the shift cycles, TDO is read at the rising edge of each shift cycle, and
"0 x31" stands for 31 cycles at 0.

==== ========================== =============== === ===================== ============ ===================
Step Action                     Register (bits) TCK TMS, first to last    TDI in shift TDO in shift
==== ========================== =============== === ===================== ============ ===================
1    Enter Run-Test/Idle        --              1   0                     --           --
2    Read IDCODE (optional)     IDCODE (32)     37  1 0 0, 0 x31, 1, 1 0  0 x32        0x1C4D0001
3    Load MBIST_CTRL, code 1000 IR (4)          10  1 1 0 0, 0 0 0 1, 1 0 0 0 0 1      1 0 0 0
4    Write 1, BIST starts       MBIST_CTRL (1)  6   1 0 0, 1, 1 0         1            0
5    Wait at least 60 us        --              --  0, or TCK stopped     --           --
6    Load MBIST_STAT, code 1001 IR (4)          10  1 1 0 0, 0 0 0 1, 1 0 1 0 0 1      1 0 0 0
7    Read done and fail         MBIST_STAT (10) 15  1 0 0, 0 x9, 1, 1 0   0 x10        1 1 1 1 1 0 0 0 0 0
8    Load MBIST_CTRL, code 1000 IR (4)          10  as step 3             0 0 0 1      1 0 0 0
9    Write 0, BIST ends         MBIST_CTRL (1)  6   as step 4             0            1
==== ========================== =============== === ===================== ============ ===================

BIST starts at the last TCK edge of step 4, which leaves Update-DR, and STATUS.bist_active then reads 1. While it
runs, events that leave the FIFOs are dropped and counted in EVENTS_DROPPED, and reads of the spectrum and histograms
return 0. The status of step 7 holds done of engines 0 to 4 in its first five bits and fail of engines 0 to 4 in the
next five, so a passing chip gives five ones and then five zeros (MBIST_STAT = 0x01F). Step 7 may be repeated until
all five done bits are 1, and the status holds until step 9. Step 9 ends BIST, as a TAP reset does. CMD.clear_spectrum
must then be written before the next acquisition, because BIST leaves the spectrum and histogram macros with undefined
contents.

The accesses that each macro saw in the BIST run on the final netlist of Run signoff-second are given below.

================================== =============================== ======== ===== ====== ===== ====== =========
Macros                             Master                          Clock    Words Writes Reads Cycles Time (us)
================================== =============================== ======== ===== ====== ===== ====== =========
Delay lines of channels 0 to 3 (8) RM_IHPSG13_2P_256x16_c2_bm_bist adc_dco  256   1,280  1,280 2,564  51.3
Histograms 0 to 3 (4)              RM_IHPSG13_1P_512x16_c2_bm_bist core_clk 512   2,560  2,560 5,124  44.6
Sum-spectrum banks 0 and 1 (2)     RM_IHPSG13_1P_512x64_c2_bm_bist core_clk 512   2,560  2,560 5,124  44.6
================================== =============================== ======== ===== ====== ===== ====== =========

The delay lines write on port A and read on port B. The cycles run from the first access to the last, and every macro
saw the counts of the others of its master. With the engine's start (two synchronizer stages and eight wait cycles)
and its last compare, the delay-line engines finish about 52 us and engine 4 about 45 us after BIST starts, so step 5
waits at least 60 us. The run read 0x01F at its
eighth poll, with polls 5 us apart. The simulation ran core_clk at 8.0 ns instead of 8.695 ns, because the simulator
rounds the testbench's half period to whole nanoseconds, so the core_clk times are converted from the cycle counts.

6.3 Scan shift
--------------

Scan shifts at 25 MHz on the core_clk pad. The tester holds the pins as given below.

============================== ============= ================================================================
Pin                            Level         Purpose
============================== ============= ================================================================
test_mode                      1             selects the scan pins
adc_or[0]                      1             scan_en
adc_data_in[7:0]               scan_in[7:0]  driven by the tester
adc_data_io[7:0]               scan_out[7:0] driven by the chip through the 4 mA pads
rst_n                          1             raised at least two rising core_clk edges before the first shift
jtag_trst_n, jtag_tck          0             TAP held in reset, as it is not scanned
adc_dco, spi_sck               0             stopped, as core_clk clocks their logic through the test clock
                                             multiplexers
adc_data_in[19:8], adc_or[3:1] 0             not used
acq_gate                       0             not used
spi_cs_n                       1             not used
============================== ============= ================================================================

The reset synchronizers are neither scanned nor bypassed in test mode (specification, section 4), so rst_n stays high
through shift and capture. The tester timing is given below, relative to the rising edge of core_clk that starts each
40 ns cycle. It applies to every input that the tester changes in shift and to every output (adc_data_io, spi_miso
and jtag_tdo), each of which carries 10 pF.

============================================ ========= ====================================================
Event                                        Time (ns) Constraint
============================================ ========= ====================================================
core_clk rises                               0         shift clock of 40 ns
core_clk falls                               20
Outputs strobed                              30        10 ns before the next rising edge
Inputs change                                30 to 35  10 to 15 ns after the falling edge
============================================ ========= ====================================================

The inputs do not change on the clock edges, because the ADC capture registers take their pads on both edges. The
scan outputs take about 8.8 ns into 10 pF at the slow corner (section 1), so the strobe sits late in the cycle. In
Run signoff-second the shift mode met setup with 1.165 ns and hold with 0.044 ns of slack in the flow's reports.

The eight chains of Run signoff-second are listed below. A bit that the tester applies to scan_in[i] in cycle k is
strobed on scan_out[i] in cycle k + L, where L is the chain's shift length. The falling-edge capture flip-flops at
the head of chains 0 to 3 take the bit at the falling edge of the next cycle, and the lockup latch between the
spi_sck and core_clk parts of chains 4 to 7 is transparent while the clock of the spi_sck part is low, so neither
adds a cycle.

===== ================ ================== ===== ============ ========= ============
Chain scan_in          scan_out           Flops Lockup latch Head      Shift length
===== ================ ================== ===== ============ ========= ============
0     adc_data_in[0]   adc_data_io[0]     724   --           falling   724
1     adc_data_in[1]   adc_data_io[1]     724   --           falling   724
2     adc_data_in[2]   adc_data_io[2]     724   --           falling   724
3     adc_data_in[3]   adc_data_io[3]     724   --           falling   724
4     adc_data_in[4]   adc_data_io[4]     1,148 1            rising    1,148
5     adc_data_in[5]   adc_data_io[5]     1,148 1            rising    1,148
6     adc_data_in[6]   adc_data_io[6]     1,148 1            rising    1,148
7     adc_data_in[7]   adc_data_io[7]     1,149 1            rising    1,149
===== ================ ================== ===== ============ ========= ============

The chains hold 7,489 flip-flops, and a full load of all chains takes 1,149 shift cycles (45.96 us). Chains 0 to 3
each hold one channel's adc_dco flip-flops, and chains 4 to 7 share the core_clk and spi_sck flip-flops (specification,
section 9).

The flush test (make check-scan-flush) shifts an independent random bit into every chain in every cycle, from the
simulator's seed 1, for 1,349 cycles, the longest chain plus 200. It compares scan_out with the bit applied one shift
length earlier, from cycle L on, and the earlier cycles, which show the chain's previous contents, are not compared.
On the final netlist of Run signoff-second every chain passed, with 625 bits compared on each of chains 0 to 3, 201
on chains 4 to 6 and 200 on chain 7, and no mismatch. The simulation is functional, without delays. No capture cycle
and no ATPG pattern has been simulated.

7 Hand-off views
================

The views of the final chip are written by make handoff into build/handoff. They are made from the final database
(build/flow/6_final.odb) and the GDS of the flow, so the flow must have reached GDS first. Each view comes from its
own run of the layout tool, and the whole set takes about half a minute. The views are listed below.

================ ============================ =================== ================================================
View             File                         Written by          Contents
================ ============================ =================== ================================================
GDS              chukar.gds                   copy of 6_final.gds cells, pads and SRAMs from the kit's GDS, 64
                                                                  bond pads, seal ring and fill, as read by
                                                                  sign-off
LEF abstract     chukar.lef                   write_abstract_lef  outline of 3,790 x 1,793 um, 46 signal and 4
                                                                  supply pins, obstructions on Metal1 to TopMetal2
Liberty          chukar_{slow,typ,fast}.lib   write_timing_model  port checks, clock-to-output arcs, clock tree
                                                                  delays and pin loads in mode func
Netlist          chukar.v                     write_verilog       logical netlist without physical-only cells
Physical netlist chukar_physical.v            write_verilog       every instance, with supply connections
SPEF             chukar_{slow,typ,fast}.spef  extract_parasitics  parasitics of every net that is not a port net
SDC              chukar_{func,shift,bist}.sdc write_sdc           constraints of each mode after the clock trees
================ ============================ =================== ================================================

The rules are in the Makefile, and the scripts are flow/handoff.tcl (one view a run, chosen by HANDOFF_VIEW) and,
for the check of section 7.4, scripts/port_paths.tcl and scripts/port_timing.py.

7.1 Corners
-----------

The three corners use the kit's views given below. The SPEF of each corner comes from one extraction with the flow's
extraction rules, written with the capacitance scaled by the factor in the last column, as sign-off scales its own
extraction. Resistance is not scaled.

======= ===================== ============================ ================================= ===========
Corner  Cells                 Pads                         SRAMs                             Capacitance
======= ===================== ============================ ================================= ===========
slow    slow_1p08V_125C       slow_1p08V_3p0V_125C         slow_1p08V_125C                   1.12
typ     typ_1p20V_25C         typ_1p2V_3p3V_25C            typ_1p20V_25C                     1.00
fast    fast_1p32V_m40C       fast_1p32V_3p6V_m40C         fast_1p32V_m55C                   0.88
======= ===================== ============================ ================================= ===========

7.2 Contents of the views
-------------------------

The GDS is the flow's file itself, so it is exactly what sign-off checked. Its top cell chukar holds the 64 bond pads
(bondpad_70x70), the seal ring and the fill cell.

The LEF abstract gives each signal pin as the 70 x 70 um box on Metal5 that the database holds under its bond pad,
and the four supplies as their bond pads on TopMetal2. Every signal pin lies inside an obstruction of its own layer,
because the pad cell's metal is kept as obstruction. The abstract is meant for the package and the board, not for
routing into the chip.

The Liberty models are written in mode func, with the clock trees built and the parasitics of the same corner's SPEF.
Each corner is written in a session of its own, because with the slow and fast views loaded together the fast model
took the slow corner's minimum periods (13.7 ns for 6.0 ns at adc_dco). The constraints are constraints/func.sdc as
committed, read with set_driving_cell turned off, so that the board's driver is not counted into the arcs. Note the
following about the models:

* The clock-to-output arcs carry no on-chip variation. A top that reads the same SDC applies the 5% derates to them,
  and its figures then agree with the flat layout (section 7.4). Without the derates, clock-to-output at the
  slow corner is 0.39 ns short at spi_miso.
* The early (minimum) clock-to-output times stand in the arcs that carry an sdf_cond.
* adc_data_io[7:0] have input checks only, because test_mode is held low in mode func.
* The model leaves out path exceptions with -through or -to, so it can be tighter than the layout inside the chip.
* The output pins carry the pad cells' own capacitance limits of section 1, below the board loads of the SDC. A top
  that reads the model sees these as capacitance violations, which sign-off accepts for the pad pins themselves.

The logical netlist leaves out every master without a signal pin (fill, decap, I/O filler and corner cells, and the
core and I/O supply pads), the antenna diodes (sg13g2_antennanp) and the bond pads. The physical netlist holds every
instance with its supply pins, for LVS.

The SDC of each mode is the committed SDC as the flow reads it after the clock trees (clocks propagated), written out
by the timer. The library name is taken out of each set_driving_cell, so that every corner finds sg13g2_buf_4 in its
own library.

7.3 Checks of the views
-----------------------

The views were made and checked on the final layout of Run signoff-second. The checks and their results are given
below.

================ ====================================================== =============================================
View             Checked against                                        Result
================ ====================================================== =============================================
GDS              top cell contents                                      64 bond pads, seal ring and fill present
LEF abstract     DEF of the final layout                                outline equal to DIEAREA, 50 pins
Liberty          flat layout with the same SPEF (section 7.4)           within 2.2 ps at slow, typ and fast
Netlist          netlist written by sign-off                            48,951 of its 49,022 instances with the same
                                                                        masters, less 64 bond pads and 7 antenna
                                                                        diodes
SPEF             sign-off's parasitics of the same layout               same 49,254 nets, capacitance 2.8% higher
SDC              committed SDC, timed at slow and fast in every mode    same worst setup and hold slack
================ ====================================================== =============================================

7.4 Timing model against the flat layout
----------------------------------------

make check-port-timing, part of make handoff, compares the models of the slow and fast corners with the flat layout
at the ADC, SPI and JTAG pins. scripts/port_paths.tcl reports the worst path of each port, check and clock edge on the
flat layout, with the SPEF of the corner and the model's constraints, and scripts/port_timing.py reads the same arc
from the Liberty file. An input's figure is its setup or hold time at the pin against the clock pin, and an output's
is its delay from the clock pin at the load of the SDC. The check fails when a port or an arc is missing from a model
or when a number in either file cannot be read. It was seen to fail with the sed scripts
tests/cases/port_timing_missing_port.sed and tests/cases/port_timing_bad_number.sed, given as PORT_TIMING_FAULT.

The figures for the SPI and JTAG pins are given below in ns, from Run signoff-second, with 10 pF on spi_miso and
5 pF on jtag_tdo. Derated is the model's arc under the SDC's derates (0.95 early, 1.05 late), as a top applies them,
and the difference is derated less flat.

====== ========= ========= ===== ========== ======= ======= ======= ==========
Corner Port      Clock     Edge  Check      Model   Derated Flat    Difference
====== ========= ========= ===== ========== ======= ======= ======= ==========
slow   spi_mosi  spi_sck   rise  setup      -0.5051 -0.5051 -0.5050 -0.0001
slow   spi_mosi  spi_sck   rise  hold        1.7428  1.7428  1.7428  0.0000
slow   spi_cs_n  spi_sck   rise  recovery    0.1517  0.1517  0.1516  0.0001
slow   spi_cs_n  spi_sck   rise  removal     0.8652  0.8652  0.8652  0.0000
slow   spi_miso  spi_sck   rise  output max  7.8321  8.2237  8.2215  0.0022
slow   spi_miso  spi_sck   rise  output min  7.3013  6.9362  6.9362  0.0000
slow   jtag_tms  jtag_tck  rise  setup       1.0986  1.0986  1.0985  0.0001
slow   jtag_tms  jtag_tck  rise  hold        0.7625  0.7625  0.7625  0.0000
slow   jtag_tdi  jtag_tck  rise  setup       0.3992  0.3992  0.3992  0.0000
slow   jtag_tdi  jtag_tck  rise  hold        0.7559  0.7559  0.7559  0.0000
slow   jtag_tdo  jtag_tck  fall  output max  5.4901  5.7646  5.7633  0.0013
slow   jtag_tdo  jtag_tck  fall  output min  3.9361  3.7393  3.7393  0.0000
fast   spi_mosi  spi_sck   rise  setup      -0.2678 -0.2678 -0.2678  0.0000
fast   spi_mosi  spi_sck   rise  hold        0.7223  0.7223  0.7224 -0.0001
fast   spi_cs_n  spi_sck   rise  recovery    0.0088  0.0088  0.0088  0.0000
fast   spi_cs_n  spi_sck   rise  removal     0.3901  0.3901  0.3902 -0.0001
fast   spi_miso  spi_sck   rise  output max  3.2616  3.4247  3.4245  0.0002
fast   spi_miso  spi_sck   rise  output min  2.7893  2.6499  2.6499  0.0000
fast   jtag_tms  jtag_tck  rise  setup       0.4087  0.4087  0.4087  0.0000
fast   jtag_tms  jtag_tck  rise  hold        0.3169  0.3169  0.3169  0.0000
fast   jtag_tdi  jtag_tck  rise  setup       0.1207  0.1207  0.1206  0.0001
fast   jtag_tdi  jtag_tck  rise  hold        0.3232  0.3232  0.3231  0.0001
fast   jtag_tdo  jtag_tck  fall  output max  2.2723  2.3859  2.3859  0.0000
fast   jtag_tdo  jtag_tck  fall  output min  1.5451  1.4678  1.4689 -0.0011
====== ========= ========= ===== ========== ======= ======= ======= ==========

The ADC pins are summed up below by the largest figure of each group, in ns. In Run signoff-second the ADC data bus
was still one port, adc_data[27:0], with the bit numbers of today's two ports. Each of the 240 ADC arcs agrees with
the flat layout within 0.1 ps. adc_or[3:0] reach registers on the rising edge of adc_dco only, so they have no arcs
against its falling edge.

====== ============== ===== ====== ============= ============= ============== ==========
Corner Ports          Edge  Check  Largest model Largest flat  Port           Arcs
====== ============== ===== ====== ============= ============= ============== ==========
slow   adc_data[27:0] rise  setup  3.4520        3.4520        adc_data[26]   28
slow   adc_data[27:0] fall  setup  3.7164        3.7164        adc_data[3]    28
slow   adc_data[27:0] rise  hold   0.0157        0.0157        adc_data[15]   28
slow   adc_data[27:0] fall  hold   -0.5164       -0.5164       adc_data[9]    28
slow   adc_or[3:0]    rise  setup  3.3360        3.3360        adc_or[0]      4
slow   adc_or[3:0]    rise  hold   -1.3965       -1.3965       adc_or[3]      4
fast   adc_data[27:0] rise  setup  1.3851        1.3852        adc_data[16]   28
fast   adc_data[27:0] fall  setup  1.4574        1.4574        adc_data[23]   28
fast   adc_data[27:0] rise  hold   -0.0144       -0.0143       adc_data[15]   28
fast   adc_data[27:0] fall  hold   -0.2520       -0.2520       adc_data[9]    28
fast   adc_or[3:0]    rise  setup  1.3442        1.3443        adc_or[0]      4
fast   adc_or[3:0]    rise  hold   -0.6014       -0.6014       adc_or[3]      4
====== ============== ===== ====== ============= ============= ============== ==========

The typical model was compared once in the same way, outside make, and agreed within 1.7 ps.

7.5 Parasitics against sign-off's
---------------------------------

The hand-off SPEF is extracted by the layout tool with the flow's rules, which are the same file as sign-off's, while
sign-off extracts with OpenROAD. Both leave out the 46 port nets, and both scale one extraction to the three corners
by the same factors. On the layout of Run signoff-second the two differ as given below.

========================================== ===================== =====================
Figure                                     Hand-off SPEF         Sign-off SPEF
========================================== ===================== =====================
Nets                                       49,254                49,254
Capacitance, typical, all nets             489.0 pF              475.7 pF
Capacitance per net over 5 fF (median)     1.030 of sign-off's   1.000
Resistance per net over 100 ohm (median)   0.19 of sign-off's    1.00
Setup slack, func, slow                    +1.004 ns             +1.036 ns
Hold slack, func, slow                     +0.133 ns             +0.143 ns
Setup slack, func, fast                    +2.701 ns             +2.720 ns
Hold slack, func, fast                     +0.037 ns             +0.034 ns
========================================== ===================== =====================

The slack in this table is from the layout tool's timer with each SPEF and constraints/func.sdc, one corner at a
time. Sign-off's own timer gave +1.185 ns and +0.045 ns. The flow's extraction gives a fifth of sign-off's wire
resistance, mostly because it counts far less for the vias, but the slack moves by 32 ps at most.

The SPEF also differs from the extraction in the flow's timing reports in two ways. The reports keep the port nets,
on which the extraction counts each port's pin box under its bond pad as 0.39 pF of wire, and they time both corners
with unscaled capacitance. Read with all nets and no scaling, the hand-off extraction gives exactly the reports'
figures (+0.928 ns and +0.163 ns at the slow corner). Leaving out the port nets raises the slow setup slack to
+1.160 ns, and the slow corner's 12% of capacitance lowers it to +1.004 ns.

7.6 Not checked
---------------

The following were not checked:

* The LEF abstract was not read into another tool, and its antenna figures were not compared with the GDS.
* The physical netlist was not run through LVS.
* The models hold mode func only. Modes shift and bist have their SDC but no timing model.
* The SDC views were timed with the layout tool only, not with sign-off's timer.

8 Open items
============

The items below are still open, each with its figure.

== ============================================================ =================================================
No Item                                                         Figure
== ============================================================ =================================================
1  Sign-off. The chip is not signed off, and the last whole run SIGNOFF OPEN on Run signoff-second, 27 checks
   of the sign-off command left three checks open.              passed, electrical, sdc and constrained open
2  Output delay of adc_data_io[7:0] in modes func and bist.   8 pins in 2 modes, in the early and the final
   The sign-off command counts these pins as outputs without an check
   output delay, although test_mode holds their output enable
   off and no path reaches them, and the locked limits give
   them no output budget in these modes. This is a fault of the
   command.
3  Load of adc_data_io[7:0] in modes func and bist. The       8 pins in 2 modes, in the early and the final
   command asks for a load that the locked limits do not give,  check
   where the pads cannot drive. This is a fault of the command.
4  Driver in scan shift. The locked limits give no driver in    36 pins that only receive, in the early and the
   mode shift, while the check asks for one on every pin that   final check
   receives and refuses any that the limits do not give. The
   constraints model the tester by sg13g2_buf_4 on the pins
   that only receive.
5  Cell count. The locked limits plan 64,000 cells, twice the   36,891 synthesized cells (Run signoff-second),
   first estimate of 32,000.                                    against about 37,000 planned
6  ADC pad order within each channel's group, to be taken from  32 pads, placed in ascending bit order with
   the old part's pinout on the board (section 1).              adc_or[c] last
7  Figures of Run signoff-second, to be measured again on the   sections 2.1, 2.2, 4.1, 4.2, 5, 6.1, 6.2, 6.3 and
   final layout with the split ADC port, the capture branch,    7
   the SRAM clock advance and 10 pF on jtag_tdo.
8  jtag_tdo at 10 pF, timed only into 5 pF so far.              valid 6.7 ns after TCK falls at the slow corner
                                                                (estimate)
9  SRAM power, from the kit's fixed energy per access.          13.22 mW at full load (estimate)
10 Checks not run: dynamic IR drop and electromigration, power  none measured
   at the slow and fast corners, insertion delays in mode
   shift, scan capture cycles and ATPG patterns, equivalence in
   test mode and of the three-state pads (specification,
   section 9), and the items of section 7.6.
== ============================================================ =================================================
