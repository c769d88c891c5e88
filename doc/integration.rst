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

These notes describe release 1.1 of the chip, which was signed off in Run signoff-ports. The items still open are
listed in section 8. Every figure that comes from a layout names its run. Run signoff-ports made the final layout.
A figure that names Run signoff-closure comes from the layout of release 1.0 and was not measured again.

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
in test mode.

The pins are timed against the board in the functional and BIST modes and against the tester in scan shift, as given
below. Every figure is the load outside the chip. Each pin also carries its bond pad (about 0.17 pF, specification,
section 8.2) and its pad cell's own pin capacitance.

======================= ================================================ ===============================================
Pins                    Functional and BIST modes                        Scan shift
======================= ================================================ ===============================================
Every pin that receives Driven by sg13g2_buf_4 (ADC, host, JTAG probe)   Driven by sg13g2_buf_8 (tester channel)
spi_miso                10 pF (host)                                     2 pF (tester)
jtag_tdo                5 pF (JTAG probe)                                2 pF (tester)
adc_data_io[7:0]        0.5 pF (ADC trace), pad driver off, output       2 pF (tester), scan_out
                        delay 0 ns
======================= ================================================ ===============================================

The delays of the output pads into these loads are given below from the kit's slow Liberty view
(sg13g2_io_slow_1p08V_3p0V_125C), at the input transitions of the final layout, as the larger of rise and fall.

====================== ================== ======== ============== ===============
Pad cell               Pins               Load     Delay (ns)     Transition (ns)
====================== ================== ======== ============== ===============
sg13g2_IOPadOut30mA    spi_miso           10 pF    4.1            2.5
sg13g2_IOPadOut30mA    spi_miso           2 pF     3.1            1.5
sg13g2_IOPadTriOut16mA jtag_tdo           5 pF     3.6            2.2
sg13g2_IOPadTriOut16mA jtag_tdo           2 pF     3.0            1.2
sg13g2_IOPadInOut4mA   adc_data_io[7:0]   2 pF     3.6            3.4
====================== ================== ======== ============== ===============

The same Liberty views give these cells a maximum capacitance below some of these loads (0.60 pF for the 4 mA cell,
2.22 pF for the 16 mA cell and 2.63 pF for the 30 mA cell at the slow corner), while their delay tables reach 10 pF.
Timing is therefore read from the tables. The sign-off command holds the load at these pad pins, with the pad pin's
own capacitance (0.25 pF on jtag_tdo and 0.21 pF on adc_data_io), to the range of the delay tables, which end at 10
pF for the three-state and bidirectional cells, and a bidirectional pin's load to its driver's limit (2.4 pF for the
tester's drive-8 channel).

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

The power of the testbench's three workloads was computed on the final netlist of Run signoff-ports with sign-off's
parasitics at the typical corner (1.20 V, 25 C), and its split into standard cells, clock network, SRAMs and pads is
given in the specification, section 8.8. Full load is four channels at 1 Mcps each with tracking and accumulation
running, and it takes 39.70 mW, of which 13.22 mW is the SRAMs' estimate and 3.67 mW the pads'. Idle has acquisition
stopped with the clocks running and the ADC toggling its baseline, and it takes 6.13 mW. One channel has channel 0
acquiring at 1 Mcps with the other three off, and it takes 14.62 mW. Counted over standard cells and clock network
alone, idle is 11.1% and one channel 34.1% of full load.

The SRAM figures are estimates, because the kit's SRAM views give one fixed energy per clock edge for each state of the
enables, independent of slew, load and data. The pad figures use the board loads of the constraints and are not split
between VDD and IOVDD. The sign-off command's own analysis of the same layout, with its own activity, gave 45.82 mW at
full load, 13.22 mW of it in the macros and 3.71 mW in the pads. Drawn from VDD alone, 45.82 mW would be 38.2 mA
(estimate). No power figure was computed at the slow or fast corner.

2.2 Static IR drop
------------------

The static IR drop of Run signoff-ports is given below. The specification's limit is 2% per rail at 1.25 times
full-load power, which sign-off checks as 1.6% at full-load power with instance powers from its own activity. The
project's analysis solves each rail with the instance powers of section 2.1, once as they are and once multiplied by
1.25.

==================== ========== ============= ============ ============= ============ =========
Case                 Power (mW) VDD drop (mV) VDD drop (%) VSS rise (mV) VSS rise (%) Limit (%)
==================== ========== ============= ============ ============= ============ =========
Full load            39.70      5.25          0.44         3.89          0.32         1.6
1.25 times full load 49.63      6.56          0.55         4.87          0.41         2
==================== ========== ============= ============ ============= ============ =========

The project's analysis gives these figures. The sign-off command's own check of the same layout, with 42.1 mW of
instance power from its own activity, the pads' own current left out and the pads' supplies as sources, passed its
limit of 1.6% with 5.62 mV (0.47%) on VDD and 4.09 mV (0.34%) on VSS. The worst VSS rise lies on the clock buffer
clkbuf_15_5_0_u_core__00514_ (sg13g2_buf_8) in both analyses, at (1,687.2, 536.5) um. The worst VDD drop lies on the
clock buffer clkbuf_2_0_0__056_ (sg13g2_buf_8) at (1,894.0, 1,250.7) um in the project's analysis, and on
clkbuf_16_18_0_u_core__00514_ at (2,131.2, 691.3) um in sign-off's. The maps of both rails are kept as
runs/ir_vdd_1p00.png, runs/ir_vss_1p00.png, runs/ir_vdd_1p25.png and runs/ir_vss_1p25.png. The project's analysis
counts the pads' power on the core rails, which overstates their share. Dynamic drop and electromigration were not
checked.

3 Power-up, reset and acquisition
=================================

3.1 Power-up and reset
----------------------

rst_n is asserted asynchronously, so its low time needs only to cover the supply ramp and at least 10 ns. The sequence
is as follows:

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
next frame. The frames that a reset makes the chip ignore are given in the interface datasheet, section 6.2.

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
  end depend on it. The 125 MHz grade (section 6.4) takes core_clk at up to 125 MHz. In scan shift it
  runs at 25 MHz and clocks every scanned flip-flop (section 6.3).
* adc_dco comes from the ADC at 50 MHz and carries data on both edges. It must run for acquisition and for 1 us after
  acquisition stops, for a channel to leave reset and for memory BIST, whose delay-line engines run on it. With adc_dco
  stopped, engines 0 to 3 never report done.
* spi_sck runs only during frames, idles low (mode 0) and must not exceed 25 MHz with a duty cycle of 50%.
* jtag_tck must not exceed 20 MHz. The TAP changes jtag_tdo on the falling edge, and the probe samples it on the
  next rising edge.
* acq_gate, rst_n and jtag_trst_n are asynchronous. acq_gate and rst_n are synchronized on chip.

4.1 Insertion delays
--------------------

The insertion delay of each clock, from its pin to the clock pins of the registers and SRAMs that it drives, was
measured in mode func by the clock tree report (make clock-trees) on the final layout of Run signoff-ports with
sign-off's parasitics, and is given in the specification, section 8.7. Each channel's ADC capture registers take their
clock from a short branch off the channel's root gate, so they are clocked 1.62 to 2.86 ns after the adc_dco pin at the
slow corner, while the rest of the adc_dco flip-flops are clocked 3.75 to 4.14 ns after it. Every SRAM clock pin is
clocked ahead of the registers of its clock, and the hold repair on the routed layout adds the delay that the paths
from the band and into the SRAMs need. In scan shift core_clk reaches the adc_dco and spi_sck logic through test clock
multiplexers, with delay cells that match those trees to core_clk's. The insertion delays of the shift mode were not
measured.

4.2 ADC window
--------------

The ADC guarantees each bit from 4.5 ns after the DCO edge that launches it to 1.0 ns after the next edge (interface
datasheet, section 1.3), a window of 6.5 ns in each half period of 10 ns. The capture registers need part of it for
their setup and hold times at the pins against the adc_dco pin, and the clock uncertainty (0.6 ns for setup and
0.05 ns for hold) comes out of the rest. The terms of the window and their derivation are given in the specification,
section 8.2.

The slack of each ADC pin on the final layout of Run signoff-ports is given below in ns, as the worst over the pin's
capture registers. It was computed by the ADC window report (make adc-window) with sign-off's parasitics of each corner,
the 5% derates and the board's driver (sg13g2_buf_4) on every pin, adc_dco included. Hold slack takes the data to change
no earlier than 1.0 ns after the edge, and setup slack takes it to be stable from 4.5 ns. Cells is the number of delay
cells, buffers and inverters between the pin's pad and its capture registers, those of the hold repair on the routed
layout included. ADC bit is the bit number of the ADC's data bus (interface datasheet, section 2).

=============== ======= ===== ========== ========== ========== ==========
Pin             ADC bit Cells Hold slow  Hold fast  Setup slow Setup fast
=============== ======= ===== ========== ========== ========== ==========
adc_data_in[0]  0       4     0.222      0.645      3.578      4.367
adc_data_in[1]  1       3     0.209      0.646      3.755      4.442
adc_data_in[2]  2       3     0.200      0.595      3.577      4.371
adc_data_in[3]  3       4     0.219      0.641      3.013      4.122
adc_data_in[4]  4       4     0.203      0.636      2.658      3.581
adc_data_in[5]  5       4     0.217      0.632      2.592      3.558
adc_data_in[6]  6       3     0.102      0.560      3.908      4.172
adc_data_in[7]  7       3     0.258      0.658      3.488      4.071
adc_data_in[8]  8       6     0.176      0.642      4.074      4.571
adc_data_in[9]  9       4     0.254      0.665      3.509      4.337
adc_data_in[10] 10      4     0.243      0.662      3.517      4.338
adc_data_in[11] 11      3     0.216      0.646      3.537      4.348
adc_data_in[12] 12      3     0.229      0.652      3.521      4.340
adc_data_in[13] 13      3     0.208      0.646      3.547      4.347
adc_data_in[14] 14      3     0.276      0.674      3.478      4.320
adc_data_in[15] 15      3     0.272      0.676      3.485      4.319
adc_data_in[16] 16      3     0.230      0.656      3.530      4.346
adc_data_in[17] 17      3     0.240      0.657      3.531      4.347
adc_data_in[18] 18      4     0.306      0.687      3.458      4.316
adc_data_in[19] 19      6     0.233      0.660      4.044      4.560
adc_data_io[0]  20      3     0.407      0.721      3.052      4.155
adc_data_io[1]  21      2     0.332      0.662      3.720      4.458
adc_data_io[2]  22      2     0.298      0.651      3.663      4.428
adc_data_io[3]  23      2     0.293      0.650      3.678      4.433
adc_data_io[4]  24      2     0.288      0.648      3.677      4.434
adc_data_io[5]  25      2     0.272      0.643      3.700      4.441
adc_data_io[6]  26      2     0.301      0.652      3.658      4.427
adc_data_io[7]  27      2     0.312      0.655      3.738      4.465
adc_or[0]       --      1     0.218      0.648      4.414      4.715
adc_or[1]       --      2     0.342      0.710      4.138      4.598
adc_or[2]       --      2     0.310      0.699      4.190      4.617
adc_or[3]       --      1     0.380      0.699      4.243      4.660
=============== ======= ===== ========== ========== ========== ==========

At the slow corner the hold slack is 0.102 to 0.407 ns and the setup slack 2.592 to 4.414 ns, and at the fast corner
0.560 to 0.721 ns and 3.558 to 4.715 ns. The table leaves out the bond pads. The same report with the bond pad of
0.17 pF at each pin (specification, section 8.2) gives a worst hold slack of 0.078 ns at the slow corner and 0.541 ns
at the fast corner.

The slow corner binds hold, and its margin rests on the DCO edge. On the layout of Run signoff-closure a DCO edge
slower than the model's 0.31 ns at the pin cost the falling-edge captures about 0.4 ns of hold slack per ns of
transition. This was not measured again on this layout. The board must keep the DCO edge within 0.4 ns (10% to 90%)
at the pin.

5 SPI timing at the pins
========================

The host launches spi_mosi and spi_cs_n on the falling edge of spi_sck, and both pins are sampled on the rising edge.
The chip launches spi_miso on the rising edge, and the host samples it on the next rising edge. The budgets at the
pins are given in the interface datasheet, section 1.3, and the frames and the register map in its sections 6 and 7.
spi_cs_n must fall at least half an SCK period before the first rising edge, within the same 16 ns as spi_mosi.

The chip's own figures at the pins are given below in ns, from the flat layout of Run signoff-ports with the hand-off
SPEF of each corner and 10 pF on spi_miso, timed without the board's driver as in section 7.4. Setup and hold are what
the chip needs against the rising edge of spi_sck at its pin. The slack is what is left of the budget at 25 MHz after
the clock uncertainty (1.2 ns for setup and 0.05 ns for hold), at the worse corner.

============================== ===== ===== =====
Figure                         Slow  Fast  Slack
============================== ===== ===== =====
spi_mosi setup                 0.25  0.02  2.55
spi_mosi hold                  0.96  0.42  18.99
spi_cs_n recovery              0.47  0.14  2.33
spi_cs_n removal               0.01  0.06  19.89
spi_miso valid after SCK rises 6.98  2.97  17.82
spi_miso held after SCK rises  5.84  2.25  2.20
============================== ===== ===== =====

Recovery and removal apply to the fall of spi_cs_n, which releases the framing logic. These figures were not timed
with sign-off's parasitics on this layout, and section 7.5 gives how the two extractions differed on the layout of
Run signoff-closure. The derivation of the budgets is given in the specification, section 8.3.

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

The chip's figures at the JTAG pins are given below in ns, from the flat layout of Run signoff-ports with the hand-off
SPEF and 5 pF on jtag_tdo, timed as in section 5. Setup and hold are against the rising edge of jtag_tck, and
jtag_tdo is timed from the falling edge.

================================ ======= =======
Figure                           Slow    Fast
================================ ======= =======
jtag_tms setup                   1.23    0.46
jtag_tms hold                    0.55    0.23
jtag_tdi setup                   0.61    0.20
jtag_tdi hold                    0.56    0.24
jtag_tdo valid after TCK falls   5.69    2.35
jtag_tdo held after TCK falls    3.67    1.44
================================ ======= =======

At 20 MHz the probe needs jtag_tdo 15 ns after the falling edge, which leaves 8.1 ns of slack after the clock
uncertainty of 1.2 ns. Sign-off's own timer, with the board's driver and its own parasitics, gave 7.73 ns of slack at
the slow corner. The inputs keep at least 12.5 ns of setup slack.

6.2 Memory BIST
---------------

Memory BIST runs through the TAP with core_clk at 115 MHz (up to 125 MHz on the 125 MHz grade) and adc_dco at 50 MHz
running, rst_n high, test_mode low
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
2    Read IDCODE (optional)     IDCODE (32)     37  1 0 0, 0 x31, 1, 1 0  0 x32        0x2C4D0001
3    Load MBIST_CTRL, code 1000 IR (4)          10  1 1 0 0, 0 0 0 1, 1 0 0 0 0 1      1 0 0 0
4    Write 1, BIST starts       MBIST_CTRL (1)  6   1 0 0, 1, 1 0         1            0
5    Wait at least 60 us        --              --  0, or TCK stopped     --           --
6    Load MBIST_STAT, code 1001 IR (4)          10  1 1 0 0, 0 0 0 1, 1 0 1 0 0 1      1 0 0 0
7    Read done and fail         MBIST_STAT (10) 15  1 0 0, 0 x9, 1, 1 0   0 x10        1 1 1 1 1 0 0 0 0 0
8    Load MBIST_CTRL, code 1000 IR (4)          10  as step 3             0 0 0 1      1 0 0 0
9    Write 0, BIST ends         MBIST_CTRL (1)  6   as step 4             0            1
==== ========================== =============== === ===================== ============ ===================

Step 2 reads 0x2C4D0001 on releases 1.4 to 1.6 and 0x1C4D0001 on release 1.3 and earlier. BIST starts at the last TCK
edge of step 4, which leaves Update-DR, and STATUS.bist_active then reads 1. While it runs, events that leave the
FIFOs are dropped and counted in EVENTS_DROPPED, and reads of the spectrum and histograms return 0. The status of step
7 holds done of engines 0 to 4 in its first five bits and fail of engines 0 to 4 in the next five, so a passing chip
gives five ones and then five zeros (MBIST_STAT = 0x01F). Step 7 may be repeated until all five done bits are 1, and
the status holds until step 9. Step 9 ends BIST, as a TAP reset does. CMD.clear_spectrum must then be written before
the next acquisition, because BIST leaves the spectrum and histogram macros with undefined contents.

The accesses that each macro saw in the BIST run (make check-bist) on the final netlist of Run signoff-ports are
given below. The run read done 0b11111 and fail 0b00000 at its eighth poll, with polls 5 us apart.

================================== =============================== ======== ===== ====== ===== ======= ===============
Macros                             Master                          Clock    Words Writes Reads Enabled Accesses (us)
================================== =============================== ======== ===== ====== ===== ======= ===============
Delay lines (8), port A            RM_IHPSG13_2P_256x16_c2_bm_bist adc_dco  256   1,280  --    2,792   3.847 to 49.987
Delay lines (8), port B            RM_IHPSG13_2P_256x16_c2_bm_bist adc_dco  256   --     1,280 2,792   8.987 to 55.127
Histograms 0 to 3 (4)              RM_IHPSG13_1P_512x16_c2_bm_bist core_clk 512   2,560  2,560 6,427   3.674 to 48.227
Sum-spectrum banks 0 and 1 (2)     RM_IHPSG13_1P_512x64_c2_bm_bist core_clk 512   2,560  2,560 6,426   3.674 to 48.227
================================== =============================== ======== ===== ====== ===== ======= ===============

Every macro saw every word and the counts of the others of its master. Enabled is the number of clock edges at which
the macro's BIST enable was high, which covers the whole BIST session up to step 9, polls included. The accesses run
from the first to the last BIST access, in simulated time from the start of the run. The simulation ran core_clk at
the testbench's 8.695 ns, while the run of Run signoff-closure had it at 8.000 ns because the testbench had no
timescale. Engine 4's accesses span 5,124 cycles (44.6 us at 115 MHz), and those of the delay-line engines 2,564 DCO
cycles (51.3 us). With the engine's start (two synchronizer stages and eight wait cycles) and its last compare, the
delay-line engines finish about 52 us and engine 4 about 45 us after BIST starts, so step 5 waits at least 60 us.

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
and jtag_tdo), each of which carries the tester's 2 pF (section 1).

============================================ ========= ====================================================
Event                                        Time (ns) Constraint
============================================ ========= ====================================================
core_clk rises                               0         shift clock of 40 ns
core_clk falls                               20
Outputs strobed                              30        10 ns before the next rising edge
Inputs change                                30 to 35  10 to 15 ns after the falling edge
============================================ ========= ====================================================

The inputs do not change on the clock edges, because the ADC capture registers take their pads on both edges. The scan
outputs' pads take about 3.6 ns into the tester's 2 pF at the slow corner (section 1), so the strobe sits late in the
cycle. In sign-off's timing reports of Run signoff-ports the shift mode met setup with 3.81 ns of slack (slow corner)
and hold with 0.034 ns (fast corner).

The eight chains of release 1.2, the time base ECO of Run time-base, are listed below. A bit that the tester applies
to scan_in[i] in cycle k is strobed on scan_out[i] in cycle k + L, where L is the chain's shift length. The
falling-edge capture flip-flops at the head of chains 0 to 3 take the bit at the falling edge of the next cycle, and
the lockup latch between the spi_sck and core_clk parts of chains 6 and 7 is transparent while the clock of the
spi_sck part is low, so neither adds a cycle. The ECO added 8 flip-flops to each of chains 0 to 3 and 96 to each of
chains 4 to 7 (specification, section 10.2). Release 1.1 had 724 flip-flops in each of chains 0 to 3, 1,148 in
chains 4 to 6 and 1,149 in chain 7.

===== ================ ================== ===== ============ ================= ============
Chain scan_in          scan_out           Flops Lockup latch Head              Shift length
===== ================ ================== ===== ============ ================= ============
0     adc_data_in[0]   adc_data_io[0]     732   --           adc_dco, falling  732
1     adc_data_in[1]   adc_data_io[1]     732   --           adc_dco, falling  732
2     adc_data_in[2]   adc_data_io[2]     732   --           adc_dco, falling  732
3     adc_data_in[3]   adc_data_io[3]     732   --           adc_dco, falling  732
4     adc_data_in[4]   adc_data_io[4]     1,244 --           core_clk, rising  1,244
5     adc_data_in[5]   adc_data_io[5]     1,244 --           core_clk, rising  1,244
6     adc_data_in[6]   adc_data_io[6]     1,244 1            spi_sck, rising   1,244
7     adc_data_in[7]   adc_data_io[7]     1,245 1            spi_sck, rising   1,245
===== ================ ================== ===== ============ ================= ============

The chains hold 7,905 flip-flops, and a full load of all chains takes 1,245 shift cycles (49.80 us). Chains 0 to 3
each hold one channel's adc_dco flip-flops, and chains 4 to 7 share the core_clk flip-flops. The 146 spi_sck
flip-flops lead chains 6 (31 of them) and 7 (115), each ahead of its lockup latch (specification, section 9).

The flush test (make check-scan-flush) shifts an independent random bit into every chain in every cycle, from the
simulator's seed 1, for the longest chain plus 200 cycles (1,445 on release 1.2). It compares scan_out with the bit
applied one shift length earlier, from cycle L on, and the earlier cycles, which show the chain's previous contents,
are not compared. On the final netlist of the ECO layout of Run time-base every chain passed, with 713 bits compared
on each of chains 0 to 3, 201 on chains 4 to 6 and 200 on chain 7, and no mismatch, as did release 1.1's chains in
the same run. The simulation is functional, without delays. No capture cycle
and no ATPG pattern has been simulated.

6.4 Grades and releases
-----------------------

Release 1.6 is one die sold in two grades: core_clk at up to 115 MHz, as releases 1.1 to 1.4, and at up to 125 MHz,
as release 1.5. Its function, registers, pinout, package, bond pads and die are those of release 1.4, and it reads the
same ID (0x43484B02) and IDCODE (0x2C4D0001) as releases 1.4 and 1.5, so neither the host nor a tester can tell
these parts apart. The package marking names the release and the grade. Release 1.6 takes every channel setting
written while adc_dco is stopped (interface datasheet, section 6.1). Releases 1.1 to 1.5 can lose such writes in
pairs, so a host that may meet them writes SHAPE, THRESHOLD and BASELINE while adc_dco runs. The die was laid out
again from synthesis, so its scan chains differ from those of releases 1.4 and 1.5 in length and order, and a scan
program must be chosen by the package marking. Both grades of release 1.6 have the chains below, from the final
layout (build/grade/spare/scan_chains.txt).

===== ================ ================== ===== ============ ================= ============
Chain scan_in          scan_out           Flops Lockup latch Head              Shift length
===== ================ ================== ===== ============ ================= ============
0     adc_data_in[0]   adc_data_io[0]     734   --           adc_dco, falling  734
1     adc_data_in[1]   adc_data_io[1]     734   --           adc_dco, falling  734
2     adc_data_in[2]   adc_data_io[2]     734   --           adc_dco, falling  734
3     adc_data_in[3]   adc_data_io[3]     734   --           adc_dco, falling  734
4     adc_data_in[4]   adc_data_io[4]     1,249 --           core_clk, rising  1,249
5     adc_data_in[5]   adc_data_io[5]     1,249 1            spi_sck, rising   1,249
6     adc_data_in[6]   adc_data_io[6]     1,249 1            spi_sck, rising   1,249
7     adc_data_in[7]   adc_data_io[7]     1,250 1            spi_sck, rising   1,250
===== ================ ================== ===== ============ ================= ============

The chains hold 7,933 flip-flops, the eight late flip-flops of release 1.4 among them (specification, section 13.5),
and a full load takes 1,250 shift cycles (50.00 us). The 146 spi_sck flip-flops lead chains 5 (1), 6 (30) and 7
(115). Scan shift, the tester timing of section 6.3, memory BIST and every other pin budget are those of release 1.4.
At 125 MHz engine 4 of the memory BIST takes 41.0 us, within the 60 us wait of section 6.2.

7 Hand-off views
================

The views of the die of release 1.6 are written by make handoff, with the 125 MHz grade's constraints into
build/grade/handoff and with those of the 115 MHz grade into build/grade/handoff-115. They are made from the final
database after the spare stage (build/grade/spare/6_final.odb) and its GDS, so the die must have reached GDS first.
Each view comes from its own run of the layout tool. The views are listed below with their sizes for release 1.1 in
Run signoff-ports, where the same rules took 49 s from an empty folder. The figures of sections 7.3 to 7.5 are
those of releases 1.1 and 1.2, and Run record-1.6 gives the die's.

================ ============================ ========== =================== =========================================
View             File                         Size (MB)  Written by          Contents
================ ============================ ========== =================== =========================================
GDS              chukar.gds                   125.0      copy of 6_final.gds cells, pads and SRAMs from the kit's GDS,
                                                                             64 bond pads, seal ring and fill, as read
                                                                             by sign-off
LEF abstract     chukar.lef                   0.74       write_abstract_lef  outline of 3,790 x 1,793 um, 46 signal and
                                                                             4 supply pins, obstructions on Metal1 to
                                                                             TopMetal2
Liberty          chukar_{slow,typ,fast}.lib   0.22 each  write_timing_model  port checks, clock-to-output arcs, clock
                                                                             tree delays and pin loads in mode func
Netlist          chukar.v                     8.7        write_verilog       logical netlist without physical-only cells
Physical netlist chukar_physical.v            14.9       write_verilog       every instance, with supply connections
SPEF             chukar_{slow,typ,fast}.spef  69.6 each  extract_parasitics  parasitics of every net that is not a port
                                                                             net
SDC              chukar_{func,shift,bist}.sdc under 0.03 write_sdc           constraints of each mode after the clock
                                                                             trees
================ ============================ ========== =================== =========================================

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
  slow corner is 0.32 ns short at spi_miso.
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

make handoff builds the views of the die at each grade and checks each set against its layout and sign-off's output of
the same DEF (scripts/compare_views.py, make check-views). Outline, pins, instances and nets must match exactly, and
the SPEF's total and median capacitance per net must lie within 5% of sign-off's. The check fails on a missing view,
an unreadable line or a sign-off folder of another layout, and it was seen to fail on nine bad views
(tests/cases/views_*.sed). The results are given below for releases 1.1 and 1.2, from make signoff of Run record-1.2,
which builds the views of each layout after its sign-off run and compares them with that run's parasitics and netlist;
the ECO's sign-off run read the GDS with the second Metal2 fill. The figures equal those of the earlier comparison of
Run time-base, made on the same DEF (sha256 bf0ccfb8) with the parasitics of a sign-off run before the fill.

================ ========================================= =========================== ===========================
View             Checked against                           Release 1.1                 Release 1.2 (ECO)
================ ========================================= =========================== ===========================
LEF abstract     DEF of the final layout                   outline equal to DIEAREA,   outline equal to DIEAREA,
                                                           50 pins                     50 pins
Liberty          flat layout with the same SPEF (7.4)      within 2.2 ps               within 2.3 ps
Netlist          the layout's instances                    47,016, masters equal       49,635, masters equal
Netlist          netlist written by sign-off               47,091, less 64 bond pads   49,710, less 64 bond pads
                                                           and 11 antenna diodes       and 11 antenna diodes
SPEF             sign-off's parasitics of the same layout  47,305 nets, typical        49,924 nets, typical
                 (section 7.5)                             capacitance 2.57% higher    capacitance 2.46% higher
================ ========================================= =========================== ===========================

The GDS is the file that sign-off read, and its contents and the SDC views were not checked again (section 7.6).

7.4 Timing model against the flat layout
----------------------------------------

make check-port-timing, part of make handoff, compares the models of the slow and fast corners with the flat layout
at the ADC, SPI and JTAG pins. scripts/port_paths.tcl reports the worst path of each port, check and clock edge on the
flat layout, with the SPEF of the corner and the model's constraints, and scripts/port_timing.py reads the same arc
from the Liberty file. An input's figure is its setup or hold time at the pin against the clock pin, and an output's
is its delay from the clock pin at the load of the SDC. The check fails when a port or an arc is missing from a model
or when a number in either file cannot be read. It was seen to fail with the sed scripts
tests/cases/port_timing_missing_port.sed and tests/cases/port_timing_bad_number.sed, given as PORT_TIMING_FAULT.

The figures for the SPI and JTAG pins are given below in ns, from Run signoff-ports, with 10 pF on spi_miso and
5 pF on jtag_tdo. Derated is the model's arc under the SDC's derates (0.95 early, 1.05 late), as a top applies them,
and the difference is derated less flat.

====== ========= ========= ===== ========== ======= ======= ======= ==========
Corner Port      Clock     Edge  Check      Model   Derated Flat    Difference
====== ========= ========= ===== ========== ======= ======= ======= ==========
slow   spi_mosi  spi_sck   rise  setup       0.2518  0.2518  0.2518  0.0000
slow   spi_mosi  spi_sck   rise  hold        0.9601  0.9601  0.9601  0.0000
slow   spi_cs_n  spi_sck   rise  recovery    0.4693  0.4693  0.4694 -0.0001
slow   spi_cs_n  spi_sck   rise  removal     0.0107  0.0107  0.0106  0.0001
slow   spi_miso  spi_sck   rise  output max  6.6472  6.9795  6.9773  0.0022
slow   spi_miso  spi_sck   rise  output min  6.1448  5.8375  5.8375  0.0000
slow   jtag_tms  jtag_tck  rise  setup       1.2260  1.2260  1.2260  0.0000
slow   jtag_tms  jtag_tck  rise  hold        0.5484  0.5484  0.5483  0.0001
slow   jtag_tdi  jtag_tck  rise  setup       0.6102  0.6102  0.6102  0.0000
slow   jtag_tdi  jtag_tck  rise  hold        0.5580  0.5580  0.5581 -0.0001
slow   jtag_tdo  jtag_tck  fall  output max  5.4154  5.6862  5.6857  0.0005
slow   jtag_tdo  jtag_tck  fall  output min  3.8594  3.6664  3.6664  0.0000
fast   spi_mosi  spi_sck   rise  setup       0.0227  0.0227  0.0227  0.0000
fast   spi_mosi  spi_sck   rise  hold        0.4212  0.4212  0.4212  0.0000
fast   spi_cs_n  spi_sck   rise  recovery    0.1372  0.1372  0.1373 -0.0001
fast   spi_cs_n  spi_sck   rise  removal     0.0612  0.0612  0.0613 -0.0001
fast   spi_miso  spi_sck   rise  output max  2.8254  2.9667  2.9663  0.0004
fast   spi_miso  spi_sck   rise  output min  2.3646  2.2464  2.2464  0.0000
fast   jtag_tms  jtag_tck  rise  setup       0.4573  0.4573  0.4573  0.0000
fast   jtag_tms  jtag_tck  rise  hold        0.2317  0.2317  0.2316  0.0001
fast   jtag_tdi  jtag_tck  rise  setup       0.2011  0.2011  0.2011  0.0000
fast   jtag_tdi  jtag_tck  rise  hold        0.2413  0.2413  0.2412  0.0001
fast   jtag_tdo  jtag_tck  fall  output max  2.2400  2.3520  2.3520  0.0000
fast   jtag_tdo  jtag_tck  fall  output min  1.5157  1.4399  1.4410 -0.0011
====== ========= ========= ===== ========== ======= ======= ======= ==========

The ADC pins are summed up below by the largest figure of each group, in ns. Each of the 240 ADC arcs agrees with
the flat layout within 0.1 ps. adc_or[3:0] reach registers on the rising edge of adc_dco only, so they have no arcs
against its falling edge.

====== ================= ===== ====== ============= ============= =============== ====
Corner Ports             Edge  Check  Largest model Largest flat  Port            Arcs
====== ================= ===== ====== ============= ============= =============== ====
slow   adc_data_in[19:0] rise  setup  1.2935        1.2935        adc_data_in[18] 20
slow   adc_data_in[19:0] fall  setup  1.7975        1.7976        adc_data_in[3]  20
slow   adc_data_in[19:0] rise  hold   0.6960        0.6961        adc_data_in[8]  20
slow   adc_data_in[19:0] fall  hold   0.5895        0.5895        adc_data_in[13] 20
slow   adc_data_io[7:0]  rise  setup  0.8224        0.8224        adc_data_io[0]  8
slow   adc_data_io[7:0]  fall  setup  0.3607        0.3607        adc_data_io[0]  8
slow   adc_data_io[7:0]  rise  hold   1.0767        1.0766        adc_data_io[5]  8
slow   adc_data_io[7:0]  fall  hold   0.9002        0.9002        adc_data_io[7]  8
slow   adc_or[3:0]       rise  setup  0.6086        0.6087        adc_or[1]       4
slow   adc_or[3:0]       rise  hold   0.6468        0.6467        adc_or[0]       4
fast   adc_data_in[19:0] rise  setup  0.5079        0.5079        adc_data_in[18] 20
fast   adc_data_in[19:0] fall  setup  0.7410        0.7410        adc_data_in[3]  20
fast   adc_data_in[19:0] rise  hold   0.2657        0.2657        adc_data_in[5]  20
fast   adc_data_in[19:0] fall  hold   0.2497        0.2497        adc_data_in[2]  20
fast   adc_data_io[7:0]  rise  setup  0.3182        0.3182        adc_data_io[0]  8
fast   adc_data_io[7:0]  fall  setup  0.1462        0.1461        adc_data_io[0]  8
fast   adc_data_io[7:0]  rise  hold   0.4533        0.4534        adc_data_io[5]  8
fast   adc_data_io[7:0]  fall  hold   0.3519        0.3519        adc_data_io[7]  8
fast   adc_or[3:0]       rise  setup  0.2243        0.2243        adc_or[1]       4
fast   adc_or[3:0]       rise  hold   0.2504        0.2504        adc_or[0]       4
====== ================= ===== ====== ============= ============= =============== ====

Over all 264 arcs the largest difference is +2.2 ps, at spi_miso (output max, slow corner). The figures of this section
are timed without the board's driver and with the hand-off SPEF, so they differ from those of section 4.2, while
sections 5 and 6.1 quote the flat figures of this section. The typical model was not compared with the flat layout on
this layout.

7.5 Parasitics against sign-off's
---------------------------------

The hand-off SPEF is extracted by the layout tool with the flow's rules, which are the same file as sign-off's, while
sign-off extracts with OpenROAD. Both leave out the port nets, and both scale one extraction to the three corners by
the same factors. The two differ as given below at the typical corner, from make check-views (section 7.3).

========================================== ============== ============== ============== ==============
Figure                                     1.1 hand-off   1.1 sign-off   1.2 hand-off   1.2 sign-off
========================================== ============== ============== ============== ==============
Nets                                       47,305         47,305         49,924         49,924
Capacitance, typical, all nets             467.4 pF       455.7 pF       516.2 pF       503.8 pF
Capacitance per net over 5 fF (median)     1.027          1.000          1.027          1.000
========================================== ============== ============== ============== ==============

The flow's extraction gives about a fifth of sign-off's wire resistance (median 0.19 of sign-off's per net), mostly
because it counts far less for the vias. The slack of the whole layout was not timed with the hand-off SPEF. The flow's
timing reports extract with the same rules and scale the capacitance by corner in the same way. Since Run
signoff-ports they leave out the bond pads and the port pins over them, as sign-off does (specification, section 8.2).

7.6 Not checked
---------------

The following were not checked:

* The LEF abstract was not read into another tool, and its antenna figures were not compared with the GDS.
* The physical netlist was not run through LVS.
* The contents of the GDS and the SDC views were not checked again on the layout of Run signoff-ports, and the SDC
  views were never timed with sign-off's timer. The LEF, netlist and SPEF comparisons of sections 7.3 and 7.5 were
  not repeated on it.
* The typical model was not compared with the flat layout.
* The models hold mode func only. Modes shift and bist have their SDC but no timing model.

8 Open items
============

The sign-off result and the items still open are given below, each with its figure.

== ============================================================ =================================================
No Item                                                         Figure
== ============================================================ =================================================
1  Sign-off. The chip is signed off. In Run signoff-ports the   SIGNOFF PASS in the full run. For the release run
   full run passed 28 checks, and lock, frozen, rebuilt,        see the release 1.1 record.
   levels, faults and record were not applicable.
2  ADC pad order within each channel's group, to be taken from  32 pads, placed in ascending bit order with
   the old part's pinout on the board (section 1).              adc_or[c] last
3  SRAM power, from the kit's fixed energy per access.          13.22 mW at full load (estimate)
4  Checks not run: dynamic IR drop and electromigration, power  none measured
   at the slow and fast corners, insertion delays in mode
   shift, scan capture cycles and ATPG patterns, equivalence in
   test mode and of the three-state pads (specification,
   section 9), and the items of section 7.6.
== ============================================================ =================================================
