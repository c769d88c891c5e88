.. ------------------------------------------------------------------
.. plan.rst   Specification, floorplan and budgets of Chukar-DPP
.. ------------------------------------------------------------------

========================
Chukar-DPP specification
========================

Chukar-DPP is a four-channel digital pulse processor for silicon-drift X-ray detectors. It captures one quad 14-bit
ADC at 50 MS/s, shapes each channel into energy events, calibrates and rebins the events and accumulates them into a
sum spectrum of 2,048 bins that a host reads over SPI. It replaces the FPGA pulse processor of existing four-element
spectrometer boards and keeps that part's pinout. The chip is built in IHP SG13G2 with 64 pads, 14 SRAM macros and
about 37,000 standard cells.

The chip is implemented flat as one level named chukar. Its top module holds the pad cells and one instance u_core of
chukar_core. At this size a partition would add port budgets and abstract views without any need for capacity, so
flat timing is the only timing. Pins, registers, formats and ordering rules are given in the Chukar-DPP interface
datasheet, which this specification cites by section.

1 Units
=======

Data enters through the ADC pads on the south edge, passes the capture registers, shapers and event FIFOs, and
reaches the remap lanes, the sum spectrum and the calibration histograms near the north edge, where the SPI pads are.
The units are listed below.

===================== ============== ============== ========= ========================================================
Unit                  Module         Clock          Instances Function
===================== ============== ============== ========= ========================================================
ADC capture           adc_capture    adc_dco        4         DDR capture of seven data bits and one over-range bit
Shaper                shaper         adc_dco        4         energy and trigger filters, pile-up rejection, baseline,
                                                              event builder, rate and time counters
Delay line            delay_line     adc_dco        8         one two-port 256x16 macro used as a ring of 1 to 255
                                                              samples
Event FIFO            event_fifo     adc_dco, core  4         asynchronous FIFO of 8 events with Gray pointers
Remap lane            remap_lane     core_clk       N_LANES   gain, offset and dithered rebinning
Sum spectrum          sum_spectrum   core_clk       1         bank queues, two read-modify-write pipelines, readout
                                                              and clear
Calibration histogram cal_histogram  core_clk       4         512x16 histogram of each channel's bin divided by four
Peak fitter           peak_fitter    core_clk       1         centroids of two lines, loop filter on gain and offset
SPI slave             spi_slave      spi_sck        1         mode 0 framing, command decode, burst transfer
Register file         reg_file       core_clk       1         control, status, counters, SPI word handshake
TAP                   jtag_tap       jtag_tck       1         IEEE 1149.1 state machine, memory BIST control
Memory BIST           mbist_engine   memory's clock 5         March C- over all 14 macros through their BIST ports
===================== ============== ============== ========= ========================================================

N_LANES is the size parameter of the design. Two or four lanes are accepted, so that every lane serves the same
number of channels, and N_LANES is set to 2 in the package chukar_pkg. The chip is planned at about 37,000 cells, the
count that synthesis gives at N_LANES = 2 (37,006 in Run synthesis-lanes, 36,996 for the core at RTL freeze). The first
estimate of 32,000 was low, and the count stands 16% above it. Two lanes are chosen from the accepted two to four,
because they meet the throughput with a wide margin (section 8.6) and give the smaller chip. The main contributors are
given below (Run synthesis-lanes).

=============================================== ===========
Part                                            Cells
=============================================== ===========
Four channels (capture, shaper, FIFO, counters) 19,200
Register file, read multiplexer and counters    6,600
Peak fitter                                     3,300
Lanes, sum spectrum, histograms, SPI, TAP, BIST 7,900
=============================================== ===========

Four lanes would add 3,200 cells, and would start at about 54% on the fixed outline (section 7.1).

1.1 ADC capture
---------------

Each channel's seven data pads are registered on both edges of adc_dco and its over-range pad on the rising edge, and
the falling-edge bits are joined with the rising-edge bits into one 14-bit sample and flag per DCO period (interface
datasheet, section 2). The capture registers are placed in a band about 60 um deep beside their pads.

1.2 Shaper and delay lines
--------------------------

The shaper takes one sample per channel in every DCO period and never stalls. It implements the filters of the
interface datasheet, section 3. Delay line 1 delays the sample by the rise time k, and delay line 2 delays the first
difference d by k + m. The trapezoid then rises over k samples to k times the step and needs no other sample storage.
Each line is a two-port macro used as a ring buffer, written on port A and read on port B at an address that trails
the write address by the delay. A line holds 1 to 255 samples (5.10 us), and no setting reads the word that is written
on the same edge. The macro does not resolve such a conflict, and the register file refuses SHAPE values that would
need it.

A restart (interface datasheet, section 3.3) clears the running sums and forces each line's output to zero until that
line has been written through once, after k samples for line 1 and k + m for line 2. Stale or random words in the
macros therefore never enter the sums, which would otherwise keep a permanent offset. Trigger and baseline update
stay blocked until sample 2k + m. At a restart the input jumps from the zeros returned by the lines to the ADC's DC
level, and the filter sees this as a step at sample 0. Its trapezoid returns to zero only at sample 2k + m - 1, so an
event or a baseline update before sample 2k + m would read the artefact of the restart. Blocking for only k + m
samples would leave the whole falling edge of that trapezoid, k samples long, in the data.

Pile-up rejection holds each trigger for k + m samples before its event is released, because a second trigger in that
time rejects both. The baseline and the rate counters (triggers, pile-ups, events, lost, over-range) run in the
adc_dco domain and are made readable in the core domain through Gray code and synchronizers.

The time base (REAL_TIME and LIVE_TIME, interface datasheet, section 3.4) is counted at the trigger decision in the
event builder, where the triggers are counted. Every decided sample steps real time, and a settled sample that lies
at least k + m samples after the last trigger, or follows none, also steps live time. Both counters cross to the core
domain through the same Gray-coded count crossing as the rate counters, so they clear and are kept over a soft reset
in the same way.

1.3 Event FIFOs
---------------

Each channel's events cross to core_clk through an asynchronous FIFO of eight 16-bit energies with Gray-coded
pointers. The write side runs on the channel's gated adc_dco and the read side on its gated core clock. The read
side's copy of the write pointer is synchronized on the ungated core root. An event written while the channel's core
gate is closed is then still seen, and it opens the gate. An event that finds the FIFO full is lost and counted.

1.4 Remap lanes
---------------

A lane pops one event per cycle and computes the bin of the interface datasheet, section 4.1. Its multiplier is split
over two pipeline stages, because a 16 x 16 product does not fit one cycle at the slow corner. The lane then adds the
offset and compares its LFSR value with the 10-bit fraction to choose the bin. With N_LANES = 2 lane l offers its pop
to channel 2l in even core cycles and to channel 2l + 1 in odd ones, counted from reset, and a cycle whose channel has
no event stays unused (interface datasheet, section 4.1). Bins outside the spectrum are counted and dropped.

1.5 Calibration histograms and peak fitter
------------------------------------------

Each histogram is one 512x16 macro with the read-modify-write scheme of the sum spectrum (section 2), reading and
writing in alternate cycles behind a short queue (interface datasheet, section 4.3). The peak fitter serves the channels
with CAL.enable set in turn (interface datasheet, section 5). It holds a channel's histogram, reads all 512 bins
through the histogram's fitter port, sums both windows, divides, and then clears the histogram through the write slots
before it releases it. While a histogram is held, that channel's events still enter the sum spectrum but skip the
histogram and are counted as skipped. The host clears all four histograms with the spectrum (section 2.2). The fitter
is the one control-heavy unit of the chip.

1.6 SPI slave and register file
-------------------------------

The SPI slave decodes the frames of the interface datasheet, section 6, on spi_sck alone, since the clock runs only
during frames. Words cross to the core through a request toggle with held data, and read data return with an
acknowledge toggle. The request for a written word toggles on the rising edge that samples its bit 0, because no
further SCK edge may follow before spi_cs_n rises. A read frame carries one dummy byte between address and data, which
covers the crossing and the memory read (section 8.3), and the next word is fetched while one is shifted out.

The register file holds the registers and counters of the interface datasheet, section 7, refuses SHAPE writes with
k = 0 or k + m > 255, and forwards readout requests to the sum spectrum and the histograms.

1.7 TAP and memory BIST
-----------------------

The TAP implements the IEEE 1149.1 state machine with the instructions of the interface datasheet, section 8.1. It
runs on jtag_tck alone and is not scanned. It drives the BIST run level and reads done and fail of the engines through
synchronizers.

Memory BIST has one engine per channel for its two delay lines at adc_dco and one engine for the six core_clk macros.
Each runs March C- (ten operations per word) through the macros' own BIST ports, which keeps multiplexers out of the
functional paths. The kit's Liberty times read data only from A_CLK and B_CLK, so each macro's BIST clock pins are
tied to the net of its functional clock pins. A_DLY and B_DLY are tied high. A test takes about 2,600 adc_dco cycles
(52 us) for the delay lines and 5,200 core cycles (45 us) for the other macros. The synchronized BIST enable is ORed
into the enable of every root gate, because BIST must clock the macros while acquisition is stopped.

2 Sum spectrum
==============

The 2,048 bins of 32 bits are held in two single-port 512x64 banks with two bins per word. Bin b lies in bank b[1] at
word b[10:2], in the half selected by b[0]. Each write uses the bit mask to change one 32-bit half, and only a repeated
bin is a hazard.

A read-modify-write uses a bank twice. Bank 0 reads in even cycles and writes in odd cycles, and bank 1 does the
opposite. Each bank then retires one event every two cycles, and both banks together one event per cycle for events
spread over both banks. Bins 4j and 4j + 1 lie in bank 0 and bins 4j + 2 and 4j + 3 in bank 1, which spreads any
line wider than a few bins. The stages are given in section 8.5.

A later event of the same bin reads before the earlier one writes. Stage U therefore compares its bin with the
previous event of its bank and takes that event's write data in place of the read data. Increment, compare and
write-data select are one cycle.

Each bank has a queue of four events (interface datasheet, section 9), which is filled from the lanes in round-robin
order. A lane whose event finds no free entry holds it, and the whole lane stalls, so it pops no further events and
they wait in the FIFOs. A lane with an event queued at one bank also holds its next event for the other bank until the
first has left its queue, so the events of each lane are written in order.

2.1 Readout
-----------

An SPI readout is read-only. It takes the bank's next read slot with priority, and the event that wanted the slot
waits one slot. The word is returned as it stands in the macro. An event is included exactly when its write comes
before the readout's read, and a readout cut short loses nothing. While a clear runs (STATUS.clear_busy), reads of the
spectrum and the histograms return 0 at once without taking a slot. A read-and-clear is not offered, because a clear
racing in-flight increments either loses counts or counts them twice.

2.2 Clear
---------

CMD.clear_spectrum clears the sum spectrum and the four calibration histograms. It is accepted only while acquisition
is stopped, the FIFOs, lanes, bank queues and banks are empty and the fitter holds no histogram, as the interface
datasheet, section 9, states. A fit would otherwise sum a histogram that is being cleared. An accepted clear proceeds
in four steps:

1. The FIFO pops stop in the cycle in which the clear is accepted. The back end is empty in that cycle, so no event
   is in flight at the banks.
2. From the next cycle the banks write zero to one word per bank in every cycle, using both slots of each bank, and
   are done after 512 cycles (4.45 us).
3. The histograms start their clear a few cycles after the banks. Each writes zero to one word in every cycle that
   its reads and events leave free, and it ends a few cycles after the banks.
4. The pops resume when both clears have ended. STATUS.clear_busy is set until then.

Acquisition may restart during the clear. A restarted channel produces no event before sample 2k + m, and its events
then wait in its FIFO. The pops stop for about 515 cycles, or 4.5 us. At the workload's spacing of 1 us at most five
events per channel arrive in that time, so the FIFO of eight holds them all. With random arrival at a mean of 1 Mcps
a channel that acquires throughout the clear receives more than eight events in about 4% of clears, and the excess is
lost and counted.

3 Clocks and modes
==================

The chip has four clocks, each on its own pad. They are asynchronous to each other, and every crossing between them
is synchronized. The clocks are listed below.

========= =========== ====================== ===================== ========================================================
Clock     Period (ns) Setup uncertainty (ns) Hold uncertainty (ns) Logic
========= =========== ====================== ===================== ========================================================
core_clk  8.695       0.26                   0.05                  FIFO read sides, lanes, sum spectrum, histograms, fitter,
                                                                   register file, core memory BIST
adc_dco   20.0        0.6                    0.05                  capture (both edges), shapers, delay lines, FIFO write
                                                                   sides, delay-line BIST
spi_sck   40.0        1.2                    0.05                  SPI framing and shift logic
jtag_tck  50.0        1.2                    0.05                  TAP
========= =========== ====================== ===================== ========================================================

Timing is signed off in every mode at the slow corner (1.08 V, 125 C) and at the fast corner, with 5% on-chip
variation. The design has three modes, and every constraint file, limit and run record uses their names.

====== ======================================== ====================================================================
Mode   Static settings                          Clocks
====== ======================================== ====================================================================
func   test_mode = 0, BIST off                  all four at the periods above
shift  test_mode = 1, scan_en = 1, rst_n = 1,   core_clk at 40 ns, also driving the adc_dco and spi_sck logic
       jtag_trst_n = 0                          through test clock multiplexers
bist   test_mode = 0, BIST run through the TAP  as func
====== ======================================== ====================================================================

In shift mode every clock gate is held open through its test enable, which is scan_en. Each macro is tested at its
own functional clock, and the bist mode needs adc_dco running.

4 Resets
========

The chip reset rst_n is asserted asynchronously and released through a synchronizer in the core_clk domain and in each
channel's adc_dco domain. Each synchronizer is clocked by the ungated root of its domain, where a release is seen even
while the domain's gate is closed. No port accepts a transfer while the logic behind it is in reset. The effect of
each reset alone is given below.

================== ============================= =============================================== ============================
Reset              Domains                       Effect                                          Release
================== ============================= =============================================== ============================
rst_n              core_clk, every adc_dco,      All registers take their reset values, counters Two edges of each domain's
                   SPI framing, BIST engines     clear, FIFOs empty, lanes reseed their LFSRs,   root clock after rst_n
                                                 events in flight are lost uncounted. The macros rises. The channels then
                                                 keep their contents, and the TAP is untouched.  restart.
CTRL.soft_reset[c] adc_dco of channel c, the     The channel stops sampling, its shaper state    The read side leaves reset
                   read side of its FIFO         clears and its FIFO is emptied. Its counters,   after the write side. The
                                                 its registers and its events already in the     channel then restarts.
                                                 lanes and banks are kept.
spi_cs_n high      SPI framing                   The frame ends. A word cut short is not written Fall of spi_cs_n, timed as
                                                 and a pending read is discarded.                recovery against SCK.
jtag_trst_n        TAP                           The TAP enters Test-Logic-Reset with IDCODE     TCK edges with jtag_tms
                                                 selected and the BIST run level cleared, which  low.
                                                 ends BIST as writing MBIST_CTRL with 0 does.
================== ============================= =============================================== ============================

A channel's reset is asserted in both of its domains at once, and the read side of its FIFO is held in reset until
both sides have been reset. No half-reset Gray pointer is then ever read. STATUS.channel_in_reset shows the state. A
channel whose adc_dco is stopped stays in reset until two edges after the clock starts. If rst_n falls during BIST,
the engines restart their test when it is released, because MBIST_CTRL still holds 1. The macros keep their contents
through a reset, except for a word that is being written in the cycle in which rst_n falls: the reset clears the
registers at the macro's address and enable pins without regard to its hold time, so that word is undefined. The host
clears the spectrum after every reset (integration notes, section 3).

The reset synchronizers have no test-mode bypass. A reset path from the rst_n pin would leave every register behind an
untimed clear, and synthesis could then turn no register enable into a clock gate. Their flip-flops are kept out of
the scan chains instead, and the tester holds rst_n high through shift and capture, so every synchronized reset stays
released in test.

The SPI framing logic is reset asynchronously while spi_cs_n is high or rst_n is low, and released by the fall of
spi_cs_n, because SCK does not run between frames, and a synchronizer on it would swallow the first bits of a frame.
Two spi_sck flip-flops keep a frame that rst_n cuts from being decoded from its middle. frame_started is set by the
first rising edge of a frame and cleared while spi_cs_n is high. frame_cut is set while rst_n is low and cleared by
the first rising edge of the next frame, the edge at which frame_started is still 0. While both are set, the rest of
the frame is ignored. The frames that the chip decodes around a reset are those of the interface datasheet, section
6.2, also when rst_n rose while spi_cs_n was already high. Both flags are flip-flops rather than a latch, so
that they are timed against SCK like the rest of the framing logic.

5 Clock gating
==============

Gating is hierarchical. Seventeen library clock gates (sg13g2_slgcp_1, behind the clock_gate wrapper) sit at the
roots of the units, and synthesis turns register enables below them into further gates. Each channel has one gate on
its adc_dco root and one on its core_clk root, and each bank has one. The other seven, in front of the two lanes, the
peak fitter, the register file's host and status sides, the histograms' request side and the BIST engine of the six
core_clk macros, were added for idle power in Run power-gating. A channel's adc_dco gate clocks its capture band,
shaper, delay lines, BIST engine and the write side of its FIFO. Its core_clk gate clocks the FIFO's read side, the
crossings and counters, and the pipeline of the channel's calibration histogram.

Each root gate is placed near its clock source, and its enable comes from a register on the ungated root clock placed
beside it. The tree builder still clocks that register at the full insertion delay of its domain, so each enable's
setup loses the insertion between the gate and its flip-flops (1.2 to 3.0 ns at the slow corner in Run record-1.3).
The root gates of the release 1.3 layout are listed below with the flip-flops behind each (make clock-trees) and the
setup slack at the gate's enable pin from sign-off's timing in mode func at the slow corner, both from Run
record-1.3. Mode bist gives the same slacks, and the release 1.1 and 1.2 layouts of that run lie within 0.05 ns of
them. The worst enable, that of channel 0's core_clk gate, keeps 4.0 ns of setup slack against the 8.695 ns period.

===================================== ======== ===== ============================================= ==========
Root gate (in u_core)                 Clock    Flops Gated unit                                    Slack (ns)
===================================== ======== ===== ============================================= ==========
gen_channel[0].u_channel.u_adc_gate   adc_dco  720   Channel 0, ADC side                           15.592
gen_channel[1].u_channel.u_adc_gate   adc_dco  720   Channel 1, ADC side                           16.211
gen_channel[2].u_channel.u_adc_gate   adc_dco  720   Channel 2, ADC side                           16.044
gen_channel[3].u_channel.u_adc_gate   adc_dco  720   Channel 3, ADC side                           15.562
gen_channel[0].u_channel.u_core_gate  core_clk 498   Channel 0, core side                          4.015
gen_channel[1].u_channel.u_core_gate  core_clk 498   Channel 1, core side                          4.756
gen_channel[2].u_channel.u_core_gate  core_clk 498   Channel 2, core side                          4.431
gen_channel[3].u_channel.u_core_gate  core_clk 498   Channel 3, core side                          5.152
u_sum_spectrum.gen_bank[0].u_gate     core_clk 205   Bank 0 queue and read-modify-write pipeline   5.915
u_sum_spectrum.gen_bank[1].u_gate     core_clk 205   Bank 1 queue and read-modify-write pipeline   6.123
gen_lane[0].u_lane.u_gate             core_clk 113   Remap lane 0                                  5.005
gen_lane[1].u_lane.u_gate             core_clk 113   Remap lane 1                                  5.447
u_peak_fitter.u_gate                  core_clk 398   Peak fitter                                   5.852
u_reg_file.u_host_gate                core_clk 736   Register file host side (settings, reads)     5.102
u_reg_file.u_status_gate              core_clk 479   Register file status side (flags, counters,   5.397
                                                     gain and offset)
u_histogram_gate                      core_clk 316   Request sides of the four histograms          4.754
u_bist_gate                           core_clk 27    BIST engine of the six core_clk macros        5.245
===================================== ======== ===== ============================================= ==========

A further root gate on the sum spectrum's top level was tried in Run power-gating. It brought the idle share to 13.1%
on the clock-tree database but missed func setup by 59 ps at an adc_dco capture input after routing, and it was not
kept.

Synthesis builds the core (chukar_core) as its own top and then the pad ring around it, with the core as a black box.
Behind the pad cells rst_n reads as plain logic and not as a reset, and synthesis would then take no register enable
for a clock gate. The two netlists are joined for the flat layout.

The enables are as follows:

* A channel's adc_dco gate is open while the channel acquires, while its shaper holds samples or builds an event,
  and for 15 adc_dco periods after that, which cover the last sample's decision, its counter steps and two baseline
  handshakes. acq_gate is synchronized on the ungated root, where it can open a closed gate.
* A channel's core gate is open while its adc_dco gate is open (synchronized into the core domain), while its FIFO is
  not empty, while its histogram is busy, and while its counters are cleared. The counts of the last samples of a
  run therefore reach the core domain before the gate closes.
* A bank gate's enable is loaded one cycle ahead of use: from the lanes' bank bits in stage D, a lane that holds an
  event for the bank, the bank's queue or pipeline not empty, a readout waiting for the bank, and a clear from its
  acceptance to its end. A gate closed between events then costs no cycle, and the last event of a run, a readout
  and a clear each keep their bank clocked until they are done.
* The histograms' gate is open while a lane, the fitter or the host uses them, while one is busy, and during a clear.
* A lane's gate is open while an event waits at its inputs and while one is in its pipeline.
* The peak fitter's gate is open while a calibrating channel has reached its fit count, while a fit is in progress,
  and while a spectrum clear blocks fits.
* The register file's host gate is open from a new request until its access state machine is idle again. The SPI
  request synchronizer and the state machine stay on the root, so the SPI handshake does not wait for the gate. The
  status gate is open whenever the host gate is, during a spectrum clear, and while a lane, a bank or the fitter is
  open, so that every pulse to the counters and flags finds an edge.
* The BIST engine's gate is open while BIST is enabled or running, and until the engine has seen run fall and cleared
  its done and fail outputs.
* The synchronized BIST enable is ORed into every root gate's enable.

Every macro enable stays low while its unit is idle, and a root gate closes only after its unit has dropped every
macro enable, so that no enable is left frozen high behind a closed gate.

6 Pads
======

The 64 pads are placed as listed below, in order from west to east on the north and south edges and from south to
north on the east and west edges.

====== ===== ================================================================================================
Edge   Pads  Order
====== ===== ================================================================================================
South  35    ADC group 0 (8), ADC group 1 (8), VDD, adc_dco, VSS, ADC group 2 (8), ADC group 3 (8)
North  15    IOVDD, IOVSS, VSS, rst_n, acq_gate, IOVDD, VSS, core_clk, VDD, spi_sck, spi_cs_n, spi_mosi,
             spi_miso, IOVSS, VDD
West   9     IOVDD, jtag_trst_n, jtag_tms, VDD, jtag_tck, VSS, jtag_tdi, jtag_tdo, IOVSS
East   5     IOVDD, VDD, test_mode, VSS, IOVSS
====== ===== ================================================================================================

The ADC data pins keep their bit numbers in two ports split by direction: adc_data_in[19:0] only receive, and
adc_data_io[7:0] also drive scan_out in test mode. ADC group c holds data bits 7c to 7c + 6 and adc_or[c], so group
2 holds adc_data_in[19:14] and adc_data_io[0]. Their order within the group follows the old
part's pinout and must be taken from the board before the pad ring is frozen. Until then the pads are placed in
ascending bit order with adc_or[c] last. Of the five core supply pairs, one lies on the south edge, two on the north
edge and one on each short edge. The north pads are spread evenly, which puts core_clk on the die's centre line over
the channel between the two banks. core_clk and jtag_tck are each placed between a VDD and a VSS pad.

The pad cells are given below.

======================= ===== ===========================================================================================
Cell                    Count Pads
======================= ===== ===========================================================================================
sg13g2_IOPadIn          36    core_clk, rst_n, acq_gate, test_mode, adc_dco, adc_data_in[19:0], adc_or[3:0], spi_sck,
                              spi_cs_n, spi_mosi, jtag_tck, jtag_tms, jtag_tdi, jtag_trst_n
sg13g2_IOPadInOut4mA    8     adc_data_io[7:0], output enabled only in test mode for scan_out
sg13g2_IOPadOut30mA     1     spi_miso
sg13g2_IOPadTriOut16mA  1     jtag_tdo
sg13g2_IOPadVdd         5     VDD
sg13g2_IOPadVss         5     VSS
sg13g2_IOPadIOVdd       4     IOVDD
sg13g2_IOPadIOVss       4     IOVSS
sg13g2_Corner           4     corners
======================= ===== ===========================================================================================

Gaps in the ring are closed with the kit's pad fillers.

The pins are constrained for the board in the functional and BIST modes and for the tester in scan shift, as given
below. The loads are those outside the chip. Each pin also carries its bond pad (about 0.17 pF, section 8.2) and its
pad cell's own pin capacitance.

======================= ================================================ ===============================================
Pins                    Functional and BIST modes                        Scan shift
======================= ================================================ ===============================================
Every pin that receives Driven by sg13g2_buf_4 (ADC, host, JTAG probe)   Driven by sg13g2_buf_8 (tester channel)
spi_miso                10 pF (host)                                     2 pF (tester)
jtag_tdo                5 pF (JTAG probe)                                2 pF (tester)
adc_data_io[7:0]        0.5 pF (ADC trace), pad driver off, output       2 pF (tester), scan_out
                        delay 0 ns
======================= ================================================ ===============================================

The JTAG probe's 5 pF and the three-state pad's own 0.25 pF stay within the 10 pF to which the kit characterizes its
three-state pads, and the tester's 2 pF and the bidirectional pad's own 0.21 pF stay within the 2.4 pF that a drive-8
buffer may drive.

7 Floorplan
===========

7.1 Die and core
----------------

The die is rectangular, with seal ring and fill. The 35 pads of the ADC edge at a pitch of 90 um set its width, and
the other edges have room to spare. Each pad cell is 80 x 180 um and each corner cell 180 x 180 um. A 70 x 70 um bond
pad is placed outside every pad cell, and the seal ring lies within 70 um of the die edge. The core ring and its
spacing take 40 um inside the pads. The derivation is given below.

============================================================ =============
Item                                                         Size (um)
============================================================ =============
South pad row, 35 x 90                                       3,150
Corner cells, 2 x 180                                        360
Bond pad and seal ring, 2 x (70 + 70)                        280
Die width                                                    3,790
Core inset from die edge, 70 + 70 + 180 + 40                 360
Core width, on the 0.48 um site grid                         3,069.6
Core height at 52% utilization, 283 rows of 3.78 um          1,069.74
Die height, 362.88 + 1,069.74 + 360, rounded up              1,793
============================================================ =============

Utilization counts standard cells and macros over the core area. The RTL is frozen (section 7.4), and the outline is
fixed from the frozen netlist at N_LANES = 2 with the scan flip-flops swapped in (section 9). Its standard cells
cover 762,845 um^2 and the macros 941,606 um^2. The sum of 1.704 mm^2 at 52% over the core width needs 1,067.82 um,
which is rounded up to 283 whole rows of 3.78 um, 1,069.74 um, and gives a starting utilization of 51.9%. The
floorplan takes these 283 rows as a fixed setting and stops where a netlist would start outside 50% to 54% on them.
The macro columns with a middle band of at least 200 um would need only 965.28 um. The lower core edge is the inset
of 360 um rounded up to the row grid, 362.88 um. At 1,793 um the west edge has 1,153 um of pad row for its nine
pads, and the short edges are not limiting. The die is thus 3,790 x 1,793 um and the core 3,069.6 x 1,069.74 um,
from (360.00, 362.88) to (3,429.60, 1,432.62).

7.2 Macro placement
-------------------

The macros are placed from the data flow:

* The six core_clk macros form one row along the north core edge, in orientation N with their pins facing south:
  histograms 0 and 1, bank 0, bank 1, histograms 2 and 3 from west to east.
* Each channel's two delay lines are stacked behind that channel's eight pads, which span 720 um. The lower line is
  flipped (FS) and the upper one is N, so that both pin edges face the channel between them, which holds the
  delay-line registers. The rest of the shaper sits beside the stack.
* A band about 60 um deep along the south core edge holds the capture registers beside their pads.
* The middle band holds the FIFOs, lanes, bank pipelines (right under the bank pins), fitter, register file and BIST
  control. The SPI logic is placed under the north SPI pads and the TAP near the west edge.

All macro pins lie on one long edge of the macro. With halos of 40 um a channel between two macros is at least 80 um
wide and holds no cells. The channel inside each delay-line stack is therefore 120 um, which leaves a placement
band of 40 um for the registers at the pins. The sizes that follow from this are given below.

============================================================ ================
Item                                                         Size (um)
============================================================ ================
North row, 4 x 236.80 + 2 x 784.48 + 5 channels x 80         2,916
North row with 40 um halos at both ends, against core width  2,996 of 3,069.6
North row depth with its halo                                231
Delay-line stack, 40 + 136.97 + 120 + 136.97 + 40            474
South capture band                                           60
Middle band, 1,069.74 - 60 - 473.94 - 231.34                 304
Vertical tracks in one 80 um channel, Metal2 and Metal4      332
============================================================ ================

Signals use Metal1 to Metal5. The macros block Metal1 to Metal4, and Metal5 runs horizontally. Long east-west nets
may cross macros on Metal5, while every north-south net uses a channel. Only the seven signal nets of the north pads
cross the north row. The plan keeps the 115 MHz logic in the middle band and the north row, and only 50 MHz nets in
the delay-line strip. Channels beside the macros carry no placement blockage or density limit beyond the halos, and
the placer put the core_clk halves of the channels' trigger, event, pile-up, lost and over-range counters into the
strip's widest gap, between the stacks of channels 1 and 2 and level with their lower delay lines (x 1,610 to 2,180
um). The spare groups counters_west and counters_east sit there (section 11.2; design review, row R46).

7.3 Power grid
--------------

The grid is a core ring and straps on TopMetal1 (vertical) and TopMetal2 (horizontal), fed from the five VDD and five
VSS pads, with Metal1 rails in the rows. The straps are 6 um wide at a pitch of 60 um, and each via stack from a rail
up to a strap takes at most four cuts across, so that it leaves most of the vertical Metal2 and Metal4 tracks over
the strap to the signals. Each macro's Metal4 supply pins are reached by Metal5 stripes over that macro only. Static IR drop must stay within 2% per rail at 1.25 times full-load power. Because static drop scales with
current, it is checked at full-load power with a limit of 1.6% per rail.

7.4 RTL freeze
--------------

The RTL is frozen from the first full sign-off pass onwards: the files under rtl/ at the commit that fixed the outline
of section 7.1 are the design that the layout carries. A later change to the RTL needs a reason from a sign-off or
flow report, a finding of the design review or a failing test, and that reason is given in the change's record.
Constraints, layout scripts and the testbench are not frozen. A frozen netlist whose starting utilization leaves 50%
to 54% on the fixed outline stops the floorplan, so that a change which moves the cell area by more than about 4%
asks for a new outline instead of silently crowding the old one.

8 Budgets
=========

8.1 SRAM read paths
-------------------

Each macro's read data go straight into a register placed just outside its halo, facing the pins, with no logic
between. The read access times below are the kit's slow Liberty values (1.08 V, 125 C) at a clock transition of
0.19 ns and a load of 10 fF, and the slack is the period less the setup uncertainty, the access time raised by the 5%
derate and the 0.35 ns setup of a scan flip-flop.

=============================== ======== ======== =========== ======== ========
Macro                           Clock    Period   Read access Derated  Slack
                                         (ns)     (ns)        (ns)     (ns)
=============================== ======== ======== =========== ======== ========
RM_IHPSG13_1P_512x64_c2_bm_bist core_clk 8.695    6.50        6.82     1.26
RM_IHPSG13_1P_512x16_c2_bm_bist core_clk 8.695    6.33        6.65     1.44
RM_IHPSG13_2P_256x16_c2_bm_bist adc_dco  20.0     5.16        5.42     13.63
=============================== ======== ======== =========== ======== ========

The slack is counted with ideal clocks. Clock skew between the macro and its register and the derate on the clock
paths come out of it after clock tree synthesis, which is why the register must sit at the pins.

8.2 ADC capture window
----------------------

The ADC launches a bit at each DCO edge and guarantees it from 4.5 ns after that edge to 1.0 ns after the next edge,
which leaves a window of 6.5 ns at the pins in each 10 ns half period. The pins are timed against the adc_dco pin.
Each channel's capture band takes its clock from a short branch of its own (section 8.7): from the adc_dco pad through
the test clock multiplexer and the channel's root gate to one trunk buffer beside the gate and two leaf buffers in the
band, and the falling-edge registers also pass the inverter in front of them. The band's clock thus reaches it about
2 ns (slow corner) ahead of the channel's tree, and the registers behind the band absorb that difference.

The kit's input pad passes a falling edge later than a rising one, and the more so the slower the edge at the pin
(at the slow corner 0.68 ns at an input transition of 0.12 ns, 0.79 ns at 0.31 ns and 1.18 ns at 1.2 ns, against
0.13 ns for a rising edge). The DCO's falling edge therefore reaches the falling-edge captures about 1.2 ns
later than its rising edge reaches the rising-edge captures at the slow corner, while the data bit that must be held
is a rising edge through the same kind of pad. Sign-off drives every pin, adc_dco included, with the board's
sg13g2_buf_4, whose edge at the pin takes 0.31 ns at the slow corner, and applies the 5% derates. The terms of the
pins adc_or[3] and adc_data_in[9] are given below in ns from Run signoff-closure, as examples of each kind, with the
derates applied and the driver's delay included in the pad's on both the data and the clock side.

================================== ============ ============ ============ ============
Term                               Rising-edge capture       Falling-edge capture
                                   (bits 2j + 1, over-range) (bits 2j)
---------------------------------- ------------------------- -------------------------
Corner                             slow         fast         slow         fast
================================== ============ ============ ============ ============
Earliest data at the pin           1.0          1.0          1.0          1.0
Driver and pad, rising data        0.37         0.15         0.35         0.14
Clock at the register              1.35         0.56         2.58         1.08
Hold time, uncertainty             -0.27 + 0.05 -0.11 + 0.05 -0.25 + 0.05 -0.10 + 0.05
Hold slack without delay cells     0.24         0.64         -1.03        0.12
Delay cells added for hold         none         none         two, 1.12    two, 0.48
Hold slack                         0.24         0.64         0.09         0.60
Setup slack, data at 4.5 ns        4.53         4.78         4.34         4.68
================================== ============ ============ ============ ============

The slow corner binds hold. The falling-edge captures need about 1.1 ns of data delay there, which the repair on the
routed layout gives them in one or two delay cells on each pin (one on the eight bidirectional pins, whose test-mode
mask adds its own delay), and the fast corner then keeps about 0.5 ns more than it needs. The slow-corner hold margin
rests on the DCO edge: a DCO edge slower than the model's 0.31 ns at the pin costs the falling-edge captures about 0.4
ns of it per ns of transition, so the board must keep the DCO edge within 0.4 ns (10% to 90%) at the pin. The
rising-edge captures need none. Over all 32 pins the hold slack was 0.05 to 0.28 ns at the slow corner and 0.53 to
0.68 ns at the fast corner in Run signoff-closure, and the setup slack 2.5 to 4.6 ns and 3.5 to 4.8 ns, with 0 to 5
cells between each pad and its capture registers, delay cells and the buffers and inverter pairs of the repair
included. In Run signoff-ports, whose repair counts the bond pads (below), the hold slack is 0.10 to 0.41 ns and 0.56
to 0.72 ns, the setup slack 2.6 to 4.4 ns and 3.6 to 4.7 ns, and each pin carries 1 to 6 cells. On the previous
layout, whose capture registers sat at the end of the channel's tree, the pins carried 7 to 18 cells and kept 0.8 to
2.4 ns of hold slack and 1.2 to 2.5 ns of setup slack at the slow corner.

Each pin pad carries a bond pad: a 70 um square stack of plates from Metal2 to TopMetal2, joined by vias, which is
one node with the pin. Its capacitance to the substrate follows from the kit's area and edge capacitances of each
layer, as given below. TopMetal2 alone, as on a pad drawn in the top metal only, would come to 0.028 pF. The stack's
lowest plate sets the figure, and the edges of the plates above it add at most 0.063 pF, so 0.17 pF is taken for
every bond pad.

=============================== ================ ================ ========
Term                            Area term (pF)   Edge term (pF)   Sum (pF)
=============================== ================ ================ ========
TopMetal2 plate alone           0.016            0.012            0.028
Metal2 plate, the lowest        0.089            0.013            0.101
Edges of Metal3 to TopMetal2    --               0.063            0.063
Bond pad, at most               0.089            0.076            0.165
=============================== ================ ================ ========

Neither the sign-off command nor the flow's timing report counts the bond pad. Sign-off's parasitics leave the port
nets without wire, and the flow's final report leaves out the bond pads and the port pins over them, which its
extraction rules would count as 1.6 pF and 0.39 pF of wire. On the ADC pins of Run signoff-ports the two then agree
within 0.03 ns of hold slack and 0.001 ns of setup slack at either corner, the flow's extraction reading hold 0.027
ns (slow) and 0.030 ns (fast) better than sign-off's, which the repair's hold margin of 0.05 ns covers. The repairs of the flow (behind the clock tree and on the routed layout) add 0.17 pF to
every pin that only receives, so that the ADC pins keep their hold margin with it, and make adc-window times the pins
with sign-off's parasitics both without and with 0.17 pF at each ADC pin and at adc_dco. The bond pad slows the
board driver's edge at the pin, and the kit's input pad passes a slower falling edge the later (above), so the DCO's
falling edge loses most. The figures of Run signoff-ports are given below in ns.

======================================== ============= ============= ============= =============
Term                                     Slow, without Slow, with    Fast, without Fast, with
======================================== ============= ============= ============= =============
adc_dco rise at its pad's core pin, late 0.412         0.606         0.167         0.246
adc_dco fall at its pad's core pin, late 1.032         1.332         0.426         0.552
Earliest rising data at a pad's core pin 1.327         1.503         1.134         1.206
Worst hold slack over the 32 pins        0.102         0.078         0.560         0.541
Worst setup slack over the 32 pins       2.592         2.292         3.558         3.432
======================================== ============= ============= ============= =============

Counted as 0.17 pF, the bond pad takes 0.02 to 0.3 ns from the slow corner's margins, and the window still holds.
Left out of the repair, as on the layout of Run signoff-closure, it took the slow corner's hold slack from 0.054 ns
to -0.068 ns at the falling-edge captures. The check fails where any pin misses, and was seen to fail with 0.6 pF at
each pin (WINDOW_BOND_PAD=0.6), at -0.294 ns.

8.3 SPI
-------

spi_miso is launched on the rising SCK edge that samples the previous bit, and the host samples it on the next
rising edge, 40 ns later. The output pad alone takes 4.1 ns into 10 pF at the slow corner, so a bit launched on the
falling edge could not meet the output delay in a 20 ns half period. spi_mosi and spi_cs_n are launched by the host on
the falling edge and captured on the next rising edge. The slow-corner budgets are given below, where the clock tree
(0.5 ns), the wire between pad and flip-flop (0.3 ns) and the reset tree of the framing logic (0.6 ns) are
estimates.

========================== ============================================================ ==========
Path                       Terms (ns)                                                   Slack (ns)
========================== ============================================================ ==========
MISO, rising-edge launch   40 - 14 - 1.2 - (0.13 pad + 0.5 tree + 0.36 clock to Q       19.4
                           + 0.3 wire + 4.11 output pad)
MISO, falling-edge launch  20 - 14 - 1.2 - (0.86 + 0.5 + 0.36 + 0.3 + 4.11)             -1.3
MOSI setup                 (20 + 0.13 + 0.5) - (16 + 0.86 + 0.3) - 0.35 - 1.2           1.9
CS_N fall, recovery        (20 + 0.13 + 0.5) - (16 + 0.86 + 0.3 + 0.6) - 0.22 - 1.2     1.5
========================== ============================================================ ==========

At the fast corner spi_miso changes no earlier than about 2 ns after the rising edge (estimate), which is the hold
margin that the host sees.

The address of a read is complete at the 24th rising edge, and bit 31 of the first word leaves at the 32nd. The fetch
therefore has eight SCK periods (320 ns). The request crosses into the core in at most three core cycles (26 ns), a
register or memory read with its wait for a read slot takes at most six (52 ns), and the acknowledge crosses back in
two SCK edges (80 ns). The fetch thus takes about 160 ns of the 320 ns (estimate). The following words are fetched
during the 32 SCK periods (1.28 us) in which each word is shifted out. A burst of the whole spectrum takes 2.62 ms.

8.4 Crossings and reset release
-------------------------------

Every single-bit crossing uses a two-stage synchronizer behind the synchronizer wrapper, and multi-bit values cross
as Gray code or as held data with a toggle. The release of each reset synchronizer is timed as recovery and removal
in its own domain. No scan chain ends on the first stage of a synchronizer.

A channel's SHAPE and its THRESHOLD with bl_shift cross into the channel's adc_dco domain as words announced by a
toggle each. The level that the adc_dco side loaded last returns to the core side through a synchronizer, and a
toggle flips again only after that level has come back. A SHAPE write made before then is announced by a further
flip once it has, and THRESHOLD and bl_shift are held from a flip until then and taken again afterwards. No write
is therefore lost while adc_dco is stopped, and the last one takes effect when it runs again (interface datasheet,
section 6.1). With adc_dco running, a flip comes back within about five adc_dco periods and three core cycles, far
less than the 1.28 us of one SPI word, so the latency of section 8.5 is unchanged.

8.5 Latency
-----------

An event is counted in the sum spectrum at most ten core cycles after it leaves its FIFO when it meets no
contention, which is the bound the function allows. The stages are given below.

======= ========= ========================================================================
Stage   Cycle     Work
======= ========= ========================================================================
P       0         pop from the event FIFO
M1, M2  1, 2      multiply
D       3         offset, dither, range check, bank gate enable
Q       4         bank queue and arbitration
R       5 or 6    SRAM read in the bank's next read slot
L       6 or 7    read data registered at the macro pins
U       7 or 8    increment, same-bin compare, write-data select
W       8 or 9    SRAM write
======= ========= ========================================================================

An event that reaches stage R in its bank's write slot waits one cycle and is written in cycle 9, so the bound has no
spare cycle and no stage may be added. The bank gate's enable is loaded in stage D for the same reason. The RTL
carries assertions for the bound and for the forwarding rule.

8.6 Throughput
--------------

Each channel must sustain 1 Mcps, which is one event in 50 samples. The shaper takes every sample, and a FIFO write
takes one DCO period. In the core a lane pops up to 115 M events/s, or 57.5 M events/s per channel at N_LANES = 2. A
read-modify-write takes two slots of its bank. One bank retires 57.5 M events/s and both banks 115 M events/s. The
full load of four channels at 1 Mcps each therefore uses 3.5% of the slots of both banks, or 7% of one bank if every
event fell into it. A readout takes at most one read slot per 1.28 us, which is 1.4% of a bank's read slots. The
histograms retire 57.5 M events/s each against 1 Mcps.

Full load is the testbench's workload run: four channels at 1 Mcps each for 40,000 core cycles with the calibration
loop and accumulation running. Its pulses have a fixed 1 us spacing on each channel, staggered by 250 ns between
channels, and its shaping keeps 2k + m below 50 samples, so no pulse piles up. The run prints
``FIGURE workload_kcps N``, the events counted from pulses offered in its window divided by the window, in kilocounts
per second. It never brings two events to one bank within two cycles. Forwarding, bank queues and lane arbitration
are covered by directed runs.

8.7 Clock trees
---------------

The tree builder balances each clock's flip-flops with clusters of at most eight sinks, the Liberty fanout limit of
the kit, and the flow then changes three parts of the trees by script:

* Each channel's 15 ADC capture registers (60 in all) take their clock from a trunk buffer beside the channel's root
  gate and two leaf buffers in the capture band (section 8.2). The band is listed for sign-off as registers clocked
  apart for pin timing. Its rising-edge registers are clocked 1.6 to 2.4 ns (slow corner) ahead of the mean of the
  rest of the channel, and the hold repair on the routed layout adds the delay that the paths from the band into the
  channel's tree need.
* Every SRAM clock pin takes its clock from higher up its tree, at least 0.45 ns (slow corner) ahead of the mean of
  the flip-flops of its clock, one tree level at a time. The levels are coarse, so against that mean the lead comes
  out at 0.7 to 0.9 ns for the core_clk macros and 0.5 to 0.6 ns for the delay lines (slow corner, Run
  signoff-ports). The macros' hold
  times lie 0.3 to 0.5 ns (fast corner) and 0.7 to 1.3 ns (slow corner) above the flip-flops', so on the previous
  layout, with the macros at the ends of the trees, their inputs took about 680 delay cells. Where the lead is short
  of a pin's hold time, the hold repair on the routed layout adds the rest (about 70 cells). The read paths, which
  bind setup, gain the lead, and the write paths keep more than 6 ns of setup slack.
* The root gates of each clock, each with the register that drives its enable, stand in a line along the row at the
  clock's source, 24 um apart, and every clock net routes on Metal3 to Metal5. Heaped at one point, as before, the
  gates and their scan enables filled the vertical tracks of the gcells there.
* In shift mode core_clk drives the adc_dco and spi_sck trees through the test clock multiplexers. Delay cells in
  front of each multiplexer's test input, matched coarse to fine, make those trees end where core_clk's does, so that
  the paths between the trees, which shift mode times as one clock, need no hold delay for a skew between them.

The insertion delays at the slow and fast corners are given below, from each clock's pin to the clock pins of its
flip-flops and SRAMs, with sign-off's parasitics of Run signoff-ports (make clock-trees). The band's falling-edge
registers see the DCO's falling edge, which the pad passes about 1.2 ns later than the rising edge at the slow corner.

========= ============ =========== =========== =========== ============
Clock     Sinks        Slow (ns)   Slow skew   Fast (ns)   Fast skew
========= ============ =========== =========== =========== ============
core_clk  4,465 flops  4.29 - 4.69 0.40        1.72 - 1.86 0.15
core_clk  6 SRAMs      3.55 - 3.74 0.18        1.46 - 1.52 0.06
adc_dco   60 in band   1.62 - 2.86 1.25        0.68 - 1.19 0.51
adc_dco   2,852 flops  3.75 - 4.14 0.39        1.56 - 1.72 0.17
adc_dco   16 SRAMs     3.29 - 3.39 0.10        1.39 - 1.45 0.06
spi_sck   146 flops    1.79 - 1.82 0.03        0.75 - 0.77 0.02
jtag_tck  67 flops     1.15 - 1.65 0.51        0.47 - 0.69 0.22
========= ============ =========== =========== =========== ============

The sign-off command's clock skew figure is the widest spread of one clock's registers in any mode and corner. On
the layout before these changes it was 0.84 ns, core_clk in shift mode at the slow corner: the spi_sck tree ended
0.65 ns and the adc_dco tree 0.47 ns ahead of core_clk's own, because the test clock delay came in steps of 0.5 ns.
The paths between the trees, timed as one clock only in shift, then took up to about 425 hold cells. With the finer
match the spi_sck tree ends within 0.03 ns of core_clk's. The figure now reads the capture band against the rest of
adc_dco, which is the offset listed for sign-off and not skew within a tree (2.86 ns in Run signoff-ports, 3.11 ns in
Run signoff-closure). The worst root-gate enable, that of channel 0's core_clk gate, keeps 4.0 ns of setup slack at
the slow corner in Run record-1.3 (section 5).

The fast corner reads the kit's fast SRAM views, which are characterized at -55 C against -40 C for the cells and
pads.

8.8 Power
---------

The power of the three workloads of the requirements is given below in mW at the typical corner (1.20 V, 25 C), from
the final netlist with sign-off's typical parasitics and the activity of the testbench's workload, idle and
one-channel runs on that netlist (Run signoff-ports, make check-power). The clock network is the clock tree's
buffers and gates with the clock nets. The SRAM figures are estimates, because the kit's SRAM views give one fixed
energy per clock edge for each enable state and a fixed leakage, whatever the data, slew and load. The pads' figure
holds their core-side supply and their I/O supply together.

================== ============== ============= ================ ========= =========
Workload           Standard cells Clock network SRAMs (estimate) Pads      Total
================== ============== ============= ================ ========= =========
Full load          8.03           14.78         13.22            3.67      39.70
Idle               0.61           1.91          0.00             3.60      6.13
One channel        2.43           5.35          3.32             3.52      14.62
================== ============== ============= ================ ========= =========

The targets of the requirements count standard cells and the clock network together: idle takes 11.1% of full load
(limit 15%) and one channel 34.1% (limit 40%). In idle no SRAM enable is raised in any cycle.

9 Test
======

Scan uses eight chains, which run from scan_in[i] to scan_out[i] on the ADC pads (interface datasheet, section 1.2).
Chains 0 to 3 hold the adc_dco flip-flops of channels 0 to 3, one chain per channel, with the falling-edge capture
flip-flops at the head. Chains 4 to 7 share the core_clk and spi_sck flip-flops in four equal parts from west to east.
Within a chain the falling-edge flip-flops lead, because one placed behind a rising-edge flip-flop would take the bit
that flip-flop has just taken and lose a shift position, and spi_sck goes ahead of core_clk. A lockup latch
(sg13g2_dllrq_1) is placed where the clock source changes. It is transparent while the earlier clock is low, so the
bit reaches the next tree half a cycle late whatever the skew between the two trees. Every flip-flop is scanned except
those of the reset synchronizers (section 4) and of the TAP (section 1.7). The scan flip-flops are swapped in before
the core is sized, so that the starting utilization counts them (section 7.1), and the chains are stitched by location
after a first global placement.

scan_out leaves on the bidirectional pads adc_data_io[7:0], whose input side would return the chip's own scan outputs
to the capture registers of channels 2 and 3. chukar_core masks that read-back with test_mode, so those paths are
constant in test mode. In shift mode the chain clock is core_clk at 40 ns. The tester changes its inputs 10 to 15 ns
after the falling edge and strobes the outputs 10 ns ahead of the rising edge. Its channels drive and load the pins
as section 6 gives.

The equivalence check proves the placed core (chukar_core) against its RTL with test_mode held at 0, as the board
ties it. A second check proves the synthesized chip, pad ring included, against the whole RTL, with every pad cell
compared at its pins. The pad cells' own function and the three-state behaviour of adc_data_io and jtag_tdo are not
proved. Test mode of the placed chip is not proved, and scan is covered by a shift simulation through all eight chains
on the final netlist.

9.1 Project checks of a layout
------------------------------

make signoff runs the checks below on the die at each grade after that grade's sign-off run, with its parasitics, and
the spare distance, the gate check and the repair runs once. CI runs the gate check on the die's RTL and again on the
threshold_seen mutant, and the repair runs on the die's RTL and again without the repair, where both must fail.
metal-fill and metal-repeat judged the metal layout of release 1.4 and run at commit 66b87be. Each one fails when it
cannot run or cannot read its input, and each was seen to fail on the bad input named in the last column. Two only
report: make clock-trees measures every tree against no limit of its own, since the sign-off command's clocks and
slack checks judge the trees, and make ir-maps draws sign-off's drop.

============= ============================================ ================================ ==========================
Check         Judges                                       Limit                            Seen to fail on
============= ============================================ ================================ ==========================
check-gating  flops behind clock gates                     at least 92% (section 5)         a netlist with 9 of 12
                                                                                            flops gated
check-power   idle and one-channel standard-cell power     15% and 40% (section 8.8), no    a layout without one SRAM;
              against full load; SRAM enables in idle;     enable, 14 SRAMs                 an idle dump with one
              the power split adds up                                                       A_MEN set
check-reset-x no unknown control output after reset, RTL   none unknown (section 4)         a delay-line read enable
              and netlist                                                                   from unreset data
check-scan-   every chain shifts a random stream through   exact, every bit                 one broken scan link
flush         at its length
check-bist    memory BIST through the TAP ends with all    done 0b11111, fail 0b00000       one stuck macro data bit
              engines done and none failed
ir-scaled     static drop of each rail at 1.00 and 1.25    2% per rail (section 7.3)        a scale of 4.5 (VDD 2.11%)
              times full load
utilization   starting utilization; the final figure is    50% to 54% (section 7.4)         a floorplan without its
              reported against no limit                                                     macros (23.25%)
clock-trees   insertion delay and skew of every clock,     none: reported only              jtag_tck held low, so a
              sink group and root gate; with CLOCK_GROUPS                                   clock reaches no flop
              the worst paths at a change's added leaves
adc-window    setup and hold at every ADC pin, with and    no negative slack (section 8.2)  a port that reaches no
              without bond pad                                                              capture register
spare-        distance from every flip-flop to its         450 um (section 11.2)            the grade's first spare
distance      nearest spare group                                                           layout (465 um)
check-gate    every channel's ADC root gate closed in the  open for at most 64 adc_dco      the threshold_seen mutant
              bench's idle run, by a checker bound into    periods in a row, once idle for  (channel 1's gate open 65
              each channel (RTL)                           1,024                            periods at 23.357 us)
check-repair  settings written while adc_dco is stopped    exact counts, live time,         the RTL without the repair
              take effect; no assertion fails after rst_n  baseline and bins; no failed     (67 errors; pop_to_queue
              pulses of 10 to 20 ns under overload (RTL)   assertion                        after 8 of 16 pulses)
metal-fill    base layers and metal fill of the metal      base layers the same, fill       the release 1.2 GDS as
              layout against release 1.3, tile by tile     changed only beside changed      the start
                                                           wires (section 12.7)
metal-repeat  the metal stage again at 4 router threads    the same DEF                     a DEF with one changed
                                                                                            line
============= ============================================ ================================ ==========================

10 Time base ECO
================

Release 1.2 adds the time base of each channel (interface datasheet, section 3.4) as a functional ECO on the routed
and signed-off layout of release 1.1. The RTL, bench, constraints and flow scripts of release 1.1 stay as they are, so
the build still gives that layout. The RTL and bench change is a patch (eco/rtl.patch, eco/bench.patch) that the build
applies to a copy, and the ECO script (eco/flow/time_base.tcl) makes the same change in the routed database.

10.1 Added logic
----------------

The added logic is synthesized alone in two cones. Each channel's cone holds the live-time decision on the event
builder's registers and the two Gray count crossings, and the read cone selects a time base word in the register
read's decode cycle. The register read returns 0 at 0x70 to 0x77 before the ECO, so the read cone ORs the selected
word into the read data one gate ahead of the read data register, behind the read mux's own late path. The cones read
only registers of the start layout, which keep their names. The event builder's age register resets to 1 in a flop
that resets to 0, so its flops hold the complement, and the cone takes each bit through a new inverter.

The read cone decodes all 16 address bits (0x0070 to 0x0077) and acts only in the decode cycle of a register read,
so every other address, 0x1070, 0x2070 and 0x0170 among them, keeps its value and latency. The ECO's sign-off
configuration proves the ECO layout's netlist equal to the patched RTL as synthesized anew.

The cells that the ECO adds are listed below by kind, from the ECO script's log of the build of release 1.2.

============================================= =====
Kind                                          Cells
============================================= =====
Time base cones, 447 for each channel         1,788
Read cone                                     263
Inverters of the age register                 36
Clock leaf drivers                            72
Reset and scan enable buffers                 120
Repair buffers (electrical, setup and hold)   340
Total                                         2,619
============================================= =====

10.2 Placement, clocks and scan
-------------------------------

Every start cell is locked, and the new cells start at the mean place of the pins that they connect to, are spread
by global placement at a target density of 70% over the free sites, and are legalized. No start cell moves. A new
flop is clocked from its channel's gated tree. Its flops go in groups of six behind a new driver of the tree's most
common leaf master (sg13g2_buf_8 in the core_clk trees, sg13g2_buf_4 in the adc_dco trees), fed from a net at the
depth and polarity of the leaves' parents, so that the new sinks sit as deep in the tree as the old ones. Groups of
eight, the fanout limit of every net, left 157 ps of clock slew at spread-out flops against the limit of 150 ps, so a
group takes six. Reset and scan enable pins go in groups of eight behind a new sg13g2_buf_4 on the nearest net of
their tree that has room. The root gates are unchanged, and the share of flops behind clock gates rises from 95.7% to
95.9%.

The new flops are scan flops. The eight adc_dco flops of a channel join that channel's chain, and its 96 core_clk
flops join the shortest core chain that holds flops of the channel's core tree, after the chain flop nearest them,
so a run never crosses a tree or a lockup latch. The chains after the ECO are listed below.

===== ========================= ===== ===== ===============
Chain Holds                     1.1   1.2   Added
===== ========================= ===== ===== ===============
0     channel 0, adc_dco        724   732   channel 0, 8
1     channel 1, adc_dco        724   732   channel 1, 8
2     channel 2, adc_dco        724   732   channel 2, 8
3     channel 3, adc_dco        724   732   channel 3, 8
4     core_clk                  1,148 1,244 channel 0, 96
5     core_clk                  1,148 1,244 channel 1, 96
6     spi_sck, core_clk         1,148 1,244 channel 3, 96
7     spi_sck, core_clk         1,149 1,245 channel 2, 96
===== ========================= ===== ===== ===============

10.3 Repairs and routing
------------------------

The electrical and setup repairs may size and buffer only the new cells and the nets that the ECO changed. The hold
repair may also pad a start net, where the new leaves and their loads cost a path of the start layout its margin. No
start cell is sized. The repairs' legalizer shifts neighbours of a new buffer by a site or two, and those start cells
are put back and the new cells legalized around them. The setup repair aims at 0.3 ns, because on global routes it
read the SPI read path about 0.25 ns faster than extraction did. Global routing is incremental, the wires of every
changed net are removed, and the detailed router wires those nets again. The ECO script states the cells added,
removed, resized and moved, the fillers changed and the nets routed again.

10.4 Kept against the start
---------------------------

The ECO's sign-off configuration compares the final layout with the release 1.1 DEF. Ports, pin shapes, pin order,
the outline and every start cell's place are kept. The netlist and its logic change by the added function, and the
clock trees gain sinks and drivers, so those three are not kept. Fillers give way to the new cells and are not
counted. Its targets, set from this plan before its first run, are at most 3,000 cells added (2,051 in the cones,
the rest for inverters, tree drivers and repair buffers), no start cell moved, and at most 6,000 nets routed again.

10.5 Bench of the time base
---------------------------

The bench run time_base checks REAL_TIME and LIVE_TIME against the bench's model to the sample at six (k, m) settings,
with pile-up chains, a counter clear in mid-acquisition, rst_n and a soft reset in mid-traffic, reads right after each
reset, and acquisition start and stop. Three more runs share its simulation, because the sign-off command takes at
most twelve bench runs, and each starts from rst_n. clear_row loads every counter of the clear row and checks it at 0
after a clear with acquisition stopped, and exact after a clear placed between pulses. time_base_soft_clear clears the
counters while channel 2 is in soft reset and checks its counts before, during and after the reset.
time_base_restart starts a new run 1 to 30 periods after a stop, writes SHAPE while the last samples drain and ends
memory BIST during acquisition, and checks every count against the model to the sample. Where the datasheet gives a
window rather than a sample (the core cycle of a clear, the sample at which a soft reset or the end of BIST acts),
the runs find the sample from REAL_TIME, check that it lies in the window, and are exact from it on.

10.6 Clock trees after the ECO
------------------------------

The insertion delays of the ECO layout are given below, from each clock's pin to the clock pins of its flip-flops and
SRAMs in mode func, with sign-off's parasitics of Run record-1.2 (make clock-trees with CLOCK_GROUPS naming the ECO's
72 clock leaf nets). The last row is the 416 flip-flops behind those leaves, which the rows above also count.

============================ ========== =========== =========== =========== ============
Clock and sinks              Sinks      Slow (ns)   Slow skew   Fast (ns)   Fast skew
============================ ========== =========== =========== =========== ============
core_clk flops               4,849      4.30 - 4.85 0.54        1.72 - 1.99 0.26
core_clk SRAMs               6          3.56 - 3.75 0.18        1.47 - 1.53 0.06
adc_dco capture band         60         1.62 - 2.86 1.25        0.68 - 1.19 0.51
adc_dco flops off the band   2,884      3.76 - 4.32 0.56        1.56 - 1.78 0.22
adc_dco SRAMs                16         3.29 - 3.39 0.10        1.39 - 1.45 0.06
spi_sck flops                146        1.79 - 1.82 0.03        0.75 - 0.77 0.02
jtag_tck flops               67         1.15 - 1.65 0.51        0.47 - 0.69 0.22
ECO leaves, both clocks      416        3.95 - 4.85 --          1.67 - 1.99 --
============================ ========== =========== =========== =========== ============

Against release 1.1 (section 8.7) the spread of core_clk's flip-flops grew from 0.40 to 0.54 ns at the slow corner,
and that of adc_dco's off the band from 0.39 to 0.56 ns. The earliest sinks are unchanged; the latest are now ECO
flip-flops (a REAL_TIME bit of channel 0 at 4.85 ns, a source Gray bit of channel 1's REAL_TIME at 4.32 ns), whose
leaf drivers, at the depth of the channel's leaves, each reach six flip-flops spread further apart than the tree's
own clusters (section 10.2). Only paths
that end at those flip-flops lose hold margin and gain setup margin; paths that start there gain hold margin. The
worst of each kind, from the same report:

* Hold into an ECO flip-flop: +0.030 ns at the fast corner, the removal check of a LIVE_TIME bit of channel 3 against
  its channel's core_clk reset synchronizer, through one of the ECO's reset buffers; its capture clock arrives
  0.42 ns after the launch clock, through an ECO leaf driver. The sign-off command's worst hold of the whole layout,
  +0.039 ns, is counted with its own settings and is not this path.
* Hold from an ECO flip-flop: +0.120 ns at the fast corner, between two source Gray bits of channel 1.
* Setup into an ECO flip-flop: +2.41 ns at the slow corner, the recovery check of a REAL_TIME bit of channel 1.
* Setup from an ECO flip-flop: +6.81 ns at the slow corner, a source Gray bit into its synchronizer.

The chip's worst setup path (+0.560 ns) runs from the register read into the SPI read data register through the read
cone (section 10.1), and no ECO leaf clocks it.

11 Spare cells
==============

Release 1.3 is the routed layout of release 1.2 with groups of spare cells added in its free sites, so that a late
fix can be made in the metal and via layers alone. The spares change no function. The RTL, the bench and the builds
of releases 1.1 and 1.2 stay as they are, and the spare stage (spare/flow/spares.tcl) is a script on the final
database of release 1.2. Every spare cell, tie cell and tie net carries the prefix ``spare_`` and its group's name
(``spare_bank0_mux2_1_0``, ``spare_bank0_tielow_3_net``), so a fix finds them by query.

11.1 Group mix
--------------

Every group holds the same cells. The mix is chosen for the three fixes that this design is most likely to need: a
changed control term (a gate enable, a decode or a valid condition), a counter bit (a flip-flop with an XOR and a
carry term) and a register bit (a flip-flop with a hold multiplexer, because the kit's scan flip-flop has no enable).
Each of these takes one or two flip-flops and three to six gates, and a group covers two such fixes at once. The
cells of one group are listed below.

================== ===== ========== ================================================================
Cell               Count Width (um) Use
================== ===== ========== ================================================================
sg13g2_inv_1       4     1.44       polarity of a term or an enable
sg13g2_nand2_1     4     1.92       control terms, with the NOR gates any two-input function
sg13g2_nor2_1      4     1.92       control terms
sg13g2_a21oi_1     2     2.40       AND-OR terms, a counter's carry
sg13g2_a22oi_1     1     2.88       a two-way select built from gates
sg13g2_xor2_1      2     3.84       counter bits, compares
sg13g2_mux2_1      2     4.80       hold multiplexer of a register bit, a changed select
sg13g2_buf_4       2     3.84       a long wire to a fix, or a new clock or reset leaf
sg13g2_sdfrbpq_1   4     16.80      register or counter bits, in any clock domain
sg13g2_tielo       8     1.92       ties of the inputs tied low
sg13g2_tiehi       1     1.92       tie of the reset inputs
================== ===== ========== ================================================================

The spare flip-flop is the design's own scan flip-flop with an asynchronous reset, so a fixed register matches its
neighbours in timing and in its reset, and it can join a scan chain without a cell change. Every input is tied
through a tie cell of its own group. D, SCD, SCE and CLK are tied low and RESET_B high, so the flip-flop is never clocked or reset and keeps its
power-up value, which nothing reads (design review, row R44).
Every gate input is tied low. No tie net carries more than the kit's fanout limit of 8, so the 58 low inputs of a
group take eight sg13g2_tielo cells (seven with 8 loads, one with 2) and the four reset inputs one sg13g2_tiehi.
Each tie cell is placed at the middle of its loads. Every spare output is left open. A group holds 25 spare cells
and 9 tie cells in 288 sites (138.24 um of row, 522.55 um^2).

11.2 Number and places
----------------------

The design has 18 groups, one in each part of the core where the registers of one unit are packed. The places were
set from the release 1.2 layout so that no flip-flop lies much more than 400 um from a group. The groups, their
places and the units whose flip-flops lie nearest to them are listed below, with places in um on the die.

================= ============ ================================================================================
Group             Place (um)   Nearest units
================= ============ ================================================================================
channel0_stack    470, 660     channel 0 shaper, at the west end of its delay-line stack
channel01_gap     1008, 462    shapers of channels 0 and 1 between their stacks
channel1_north    1042, 970    channel 1 shaper, histogram 0
channel1_stack    1470, 660    channel 1 shaper, in the channel of its stack
channel2_stack    2600, 660    channel 2 shaper, at the east end of its stack
channel2_north    2753, 993    channel 2 shaper, lane 1, histogram 2
channel23_gap     2840, 430    shapers of channels 2 and 3 between their stacks
channel3_stack    3330, 660    channel 3 shaper, at the east end of its stack
counters_west     1718, 508    core_clk counters of channels 0, 1 and 3
counters_east     2123, 479    core_clk counters of channels 1 and 2
fifo01            645, 1069    event FIFOs of channels 0 and 1
fifo23            3098, 1031   event FIFOs of channels 2 and 3, histogram 3
bank0             1455, 1150   lane 0, the pipeline of bank 0, histogram 1
bank1             2334, 1150   the pipeline of bank 1, lane 1
fitter            1796, 1039   peak fitter, register file
regfile           1871, 883    register file hub
spi               2398, 952    SPI slave, register file
tap               548, 945     TAP and memory BIST control at the west edge
================= ============ ================================================================================

Only sites clear of the start layout's Metal1 signal wires and vias, with a halo of 0.24 um, are used, so that a new
cell's pins meet no wire of another net. With every free site open, the first build's detailed router moved 389
neighbouring nets to make room; with the wires kept clear it moved 95. Each group is moved to the nearest point on a 20
um grid whose surrounding 100 um square holds such sites for twice the group, and its cells then take the sites nearest
to that point, widest first. The delay-line registers fill the channel inside each stack, so a group placed in the
middle of a channel spread its cells over 250 um. The stack groups therefore lie at an end of the channel. make
spare-distance finds the cells of the register file group, the densest part of the core, within 149.7 um of their
centre, and those of every other group within 81 um (Run record-1.3). The window counts free sites rather than runs as
wide as the widest cell, which is why the densest group spreads beyond its window (design review, row R46).

The largest Manhattan distance from a flip-flop of the release 1.3 layout to the centre of the nearest group is 437 um,
from bit 3 of the step register of channel 1's event count crossing (u_events) to group channel1_stack. Half of the
flip-flops lie within 185 um of a group, and 95% within 326 um. The figure is measured by scripts/spare_distance.py,
which fails above 450 um.

The release 1.2 layout has 49,586 standard cells, fillers aside. The 18 groups add 450 spare cells (0.91%) and 162
tie cells, 612 cells in all (1.23%), among them 72 spare flip-flops against the design's 8,006.

11.3 Metal-only changes
-----------------------

A fix changes only the connections of spare cells and of the start cells whose logic it changes. Every spare cell
and tie net is marked dont_touch, and a dont_touch cell takes no new connection, so the fix clears the mark on the
cells and nets that it changes and sets it again on the spares that it leaves. Each spare input that the fix uses is
taken off its tie net and joined to its new net, and a tie net left without loads keeps its tie cell. A clock, a
reset and a scan enable reach a spare flip-flop as follows:

* Clock. CLK joins the nearest leaf net under the same clock gate as the registers that the fix works with, so that
  the new register is gated and balanced with them; a bit with an enable of its own takes a leaf directly under its
  domain's root gate and uses the hold multiplexer. The leaf carries at most 5 sinks before the join, since eight
  spread-out sinks gave 157 ps of clock slew in the time base ECO (section 10.2). The spare stage's log gives, for
  every group, the nearest such net of core_clk, adc_dco, spi_sck and jtag_tck and its distance from the group's
  centre. An adc_dco leaf with room lies within 30 um of every channel, FIFO and gap group, a core_clk leaf within 120
  um of every counter, FIFO, bank, fitter, register file and SPI group, and a spi_sck and a jtag_tck leaf within 5 um
  of the spi and tap groups. The log also lists, for every group, the nearest leaf with at most 5 sinks under each
  clock gate within 300 um, named by the gate (design review, row R39). Where no net with room lies close enough, a
  spare sg13g2_buf_4 of the group becomes a new leaf driver fed from a parent net with fewer than 8 loads, and the
  fix's timing run must then show the clock slew, and the skew and hold to the registers that it talks to.
* Reset. RESET_B leaves the tiehi cell and joins the nearest net with fewer than 8 loads of the reset tree that the
  fixed registers use: behind that domain's reset synchronizer for core_clk and adc_dco (a channel's soft reset
  included), the framing reset that spi_cs_n and rst_n drive for spi_sck, and jtag_trst_n for the TAP. The log lists
  the nearest reset net with room for each group, within 35 um of every group, and the nearest of each reset tree
  within 300 um, named by the synchronizer or port at its top (design review, row R41).
* Scan enable. A spare flip-flop that holds a functional register should join the scan chain of its clock tree. SCE
  then joins the nearest scan_en net with room (within 76 um of every group), and SCD takes the output of a chain
  flip-flop of the same tree next to it, whose former successor takes the spare's Q. The fix writes the changed chain
  into scan_chains.txt. A fix may leave its flip-flop out of the chains instead, and its record then states the
  register as unscanned. TAP flip-flops and synchronizer stages stay out of the chains, as section 9 keeps them.

A readable register bit joins the SPI read data, whose path is the chip's worst at the slow corner (+0.56 ns at
sign-off in release 1.2). Two spare gate levels and the detour to the register file group cost about 0.5 ns at the
read data register, so such a fix must show its setup slack (design review, row R42). A term that enters the read
logic at an input with slack, as the ID bit of section 12.5 does, needs no spare beside the register.

A fix is held to metal only against the release 1.3 DEF: no cell added, removed, resized or moved, fillers
included. Its repairs only rewire spare cells: hold delay comes from spare buffers and inverter pairs, and an
antenna is mended by a change of layer, never by a diode (design review, row R43).

11.4 Scan, gating and cost
--------------------------

The spare flip-flops are in no scan chain, and the stage writes the chain list of release 1.2 unchanged. Their SCE
is tied low, so they hold their value in shift mode too, and the shift simulation and the chain flush run through
the same eight chains as in release 1.2. The share of flip-flops behind clock gates counts the spare flip-flops as
ungated, because their clock pins are tied. It falls from 95.9% (7,681 of 8,006) to 95.1% (7,681 of 8,078), above
the target of 92%. A fix that clocks a spare flip-flop from a gated leaf counts it as gated again.

The spares draw no dynamic power, because every input is tied. Their leakage at the typical corner, from the kit's
typical Liberty (cell_leakage_power), is 6.22 nW a group, of which 2.88 nW is the four flip-flops, and 0.112 uW for all
18 groups. The power check, which takes each cell's leakage in the state that the simulation gives it, reads 0.103 uW
for the 612 spare and tie cells, on the first spare build and in Run record-1.3. That is 0.02% of the standard cells'
idle power (section 8.8), and the power figures of section 8.8 stand. The groups take 5,184 of the 420,235 free sites of
release 1.2 (1.23%), and the utilization (standard cells and macros over the core) rises from 56.85% to 57.14%.

11.5 Spare stage
----------------

The spare stage starts from the final database of release 1.2 and removes its fillers. Every start cell is locked.
The free sites are found by a query of the rows against the placed cells and the Metal1 wires, and the groups are placed as section 11.2
describes. The stage then ties the inputs, marks every spare cell and tie net dont_touch, so that no later repair or
ECO step sizes, buffers or removes them, and routes the 162 tie nets alone, by incremental global routing and the
detailed router. It restores the fillers with the flow's filler cells and writes the database, the DEF and the GDS,
with the same metal fill as release 1.2. Its log states the cells added by type and group, the tie loads, the start
cells moved and removed (the stage stops if any is), the tie nets routed and the nearest clock, reset and scan enable
nets with room.

11.6 Kept against the start
---------------------------

The spare stage's sign-off configuration compares the final layout with the release 1.2 DEF. Ports, pin shapes, pin
order, the outline, every start cell's place and the logic are kept, and the spare cells are the one exception. The
netlist of release 1.2 as synthesized is the reference for equivalence, because the function does not change. Its
targets, set from this plan before its first run, are at most 612 cells added, no start cell moved, and at most 500
nets routed again: the 162 tie nets, and the neighbouring nets that the detailed router may rip up and wire again
beside the new pins. The first build routed 551 nets again, 389 of them neighbours moved by a few segments, which
missed the last target (design review, row R38). The stage now keeps the groups clear of the Metal1 wires (section
11.2), and its build routes 257 nets again: the 162 tie nets and 95 neighbours, counted from the two DEF files.

12 Metal revision
=================

Release 1.4 is the spare layout of release 1.3 with two fixes made in the metal and via layers alone, through the
spare cells of section 11: the start of a run is held to edge E+4 after every stop (interface datasheet, section 3.3),
and the ID register and IDCODE carry the revision step (interface datasheet, sections 7.2 and 8.1). The RTL, bench,
constraints and flow of releases 1.1 to 1.3 stay as they are, so the build still gives the release 1.3 database. The
RTL and bench change is a third patch pair (eco/metal/rtl.patch, eco/metal/bench.patch), applied after the time base
pair to a copy of its own. The metal stage (metal/flow/metal.tcl) makes the same change on the routed database of
release 1.3.

12.1 Cause of the early start
-----------------------------

acq_gate reaches each channel through a two-stage synchronizer on the ungated adc_dco root, so the synchronized level
rises after edge E+1. With the channel's root gate closed, the gate enable rises after E+2 and the first gated edge is
E+3. The shaper then sets acquiring and restart on E+3 and takes x[0] on E+4. After a stop of up to 22 periods the
gate is still open, because the channel keeps it open for 15 periods after its last decided sample (section 5). The
shaper then sees the synchronized level on edge E+2, sets restart there and takes x[0] on E+3. A pile-up at the last
sample of the run before keeps the event builder busy for one more period, which moves the boundary between the two
cases from g = 23 to g = 24.

The restart edge must stay where it is, because it discards the samples of the run before that are still in the
pipeline (6-g of them for g up to 5), and section 3.3 of the datasheet keeps that rule. The fix therefore delays the
first sample and not the restart.

12.2 Logic change
-----------------

Each channel gets acq_gate two more periods after its synchronizer, in two flip-flops on the ungated root
(adc_acq_gate_late, reset by the channel's chip reset like the synchronizer), and the shaper's take condition is ANDed
with the second of them. In RTL terms take_next becomes acquire & acquire_late & acquiring & ~reload. The table below
gives both cases at a start with acq_gate first seen high on edge E.

==================== ====================== ======================= ===================
Case                 restart set on edge    acquire_late high after  x[0] completed at
==================== ====================== ======================= ===================
gate closed          E+3                    E+3                     E+4
gate open            E+2                    E+3                     E+4
==================== ====================== ======================= ===================

With the gate open, restart clears the pipeline on E+3 as before and the shaper takes no sample on that edge, so the
discarded samples are unchanged. At a stop acquire falls first, so the last sample is still the one completed at F+1
and a run takes F-E-2 samples. A SHAPE write, a soft reset and the end of BIST restart the channel with acquire_late
already high, so their timing does not change. rst_n resets the late flip-flops with the synchronizer, so a run that
acq_gate holds high across the release of rst_n also takes x[0] at E+4, E being the first edge after the release. In
release 1.3 the settings load opened the gate early there, and x[0] came at E+3.

In the netlist of release 1.3, take_next of every channel is formed by one sg13g2_nand3_1 whose inputs are acquire,
acquiring and the reload term, and every register that reads take_next (take, next_index, settled, line1_live,
line2_live, fast_live) reads it only through that gate. The restart and acquiring registers read acquire by other
gates. The change is made at that gate's acquire pin, which moves to the output of a spare sg13g2_mux2_1 with S from
the second late flip-flop, A1 from the acquire net and A0 left on its tie low, so that the mux forms the AND.

=========== ================== ========== ==================================================
Channel     take_next gate     Pin        acquire net (driver)
=========== ================== ========== ==================================================
0           _40200_            B          _11365_ (sg13g2_inv_1)
1           remap10468         B          _11163_ (sg13g2_inv_1)
2           _40589_            A          _11754_ (sg13g2_and4_1)
3           _40384_            B          _11549_ (sg13g2_inv_1)
=========== ================== ========== ==================================================

The ID register reads 0x43484B02. The decode of address bits 7:0 (net _02665_) enters read data bit 0 at one input, B1
of an sg13g2_a21oi_1 (_55607_), whose output the later gates of bit 0 qualify with the state and the upper address
bits, and it enters bit 1 at none. B1 leaves the decode net for a tie low. Bit 1 takes the read select of the ID
register, net _28434_, which is the decode ANDed with the DECODE state and with address bits 15:8 at 0, and so is high
only in the cycle that reads address 0. The decode of bits 7:0 alone would also set bit 1 on reads of sum spectrum bin
0 (0x1000), of histogram bins 0 and 256 and of unmapped addresses such as 0x0100 (design review, row R47). The
register part of bit 1 is an sg13g2_nand4_1 (_56035_) whose output is the OR input B1 of the sg13g2_a21o_1 in front of
spi_acknowledge_data[1], so a NAND input ANDed with the inverted select adds the select as an OR term. A spare
sg13g2_mux2_1 of the register file group does that on input D, the input with the most setup slack, with S from the
read select, A0 from the former D net and A1 left on its tie low.

IDCODE is 0x2C4D0001, which swaps bits 28 and 29. Both bits of the TAP's data shift register have a load term for
their IDCODE value and a shift term from the next bit. The fix swaps the two terms between the bits by pins of start
cells only, without spares: the D pins of data_shift[28] and data_shift[29] change places, the inverter that fed bit
28 from bit 29 (_55354_) now reads bit 30, and the AND gate that fed bit 29 from bit 30 (_55356_) now reads bit 29.

12.3 Spare cells used
---------------------

The fix uses 15 spare cells of 4 groups. The channel 0 and 1 cells lie in group channel1_north, 100 um from the
synchronizers of both channels. The channel 2 and 3 flip-flops lie in group spi, 100 and 160 um from their
synchronizers, and the mux of channel 3 in group channel2_north, 210 um from its take_next gate.

================================ ==================================== ==================================
Spare cell                       Use                                  Inputs taken off their ties
================================ ==================================== ==================================
spare_channel1_north_buf_4_1     new adc_dco leaf of channels 0 and 1 clknet_27_0__f_u_core__00527_
spare_channel1_north_sdfrbpq_1_3 channel 0, first late flip-flop      synchronizer output
spare_channel1_north_sdfrbpq_1_2 channel 0, second late flip-flop     first late flip-flop
spare_channel1_north_sdfrbpq_1_0 channel 1, first late flip-flop      synchronizer output
spare_channel1_north_sdfrbpq_1_1 channel 1, second late flip-flop     first late flip-flop
spare_channel1_north_mux2_1_0    channel 0 take gate input            second late flip-flop, acquire
spare_channel1_north_mux2_1_1    channel 1 take gate input            second late flip-flop, acquire
spare_spi_buf_4_0                new adc_dco leaf of channels 2 and 3 clknet_27_4__f_u_core__00527_
spare_spi_sdfrbpq_1_2            channel 2, first late flip-flop      synchronizer output
spare_spi_sdfrbpq_1_0            channel 2, second late flip-flop     first late flip-flop
spare_spi_sdfrbpq_1_1            channel 3, first late flip-flop      synchronizer output
spare_spi_sdfrbpq_1_3            channel 3, second late flip-flop     first late flip-flop
spare_spi_mux2_1_1               channel 2 take gate input            second late flip-flop, acquire
spare_channel2_north_mux2_1_1    channel 3 take gate input            second late flip-flop, acquire
spare_regfile_mux2_1_0           ID read data bit 1                   ID read select, former NAND input
================================ ==================================== ==================================

Every other spare stays as release 1.3 left it, tied and dont_touch. A tie net that loses loads keeps its tie cell.

12.4 Clock, reset and scan of the late flip-flops
-------------------------------------------------

The late flip-flops work with the acq_gate synchronizer, whose stages sit on leaves of the ungated adc_dco root
(u_adc_dco_mux), so section 11.3 takes a leaf of that root. Its leaves beside the synchronizers of channels 0 and 1
carry 8 sinks each, and the leaf beside group spi (clknet_leaf_10) carries 4 but would reach the four flip-flops only
with sinks spread over 125 um, the case of the 157 ps slew of section 10.2. Each pair of channels therefore gets a new
leaf. A spare sg13g2_buf_4 of the group drives the four flip-flops and is fed from the net that feeds the nearest
existing leaf driver of that root, which carries 1 load (clknet_27_0__f, for channels 0 and 1) and 2 loads
(clknet_27_4__f, for channels 2 and 3). The new leaf driver is one buffer below that net, like the leaf drivers that
clock the synchronizers, so the late flip-flops are balanced with them.

RESET_B of each late flip-flop leaves the tie high and joins the nearest net of its channel's chip reset, the reset of
the synchronizer, that takes both flip-flops within 7 loads: net2601 (5 loads before) for channel 0, the output of the
chip reset synchronizer of channel 1 (4 loads) and of channel 2 (2 loads), and net2606 (1 load) for channel 3.

The late flip-flops stay out of the scan chains, with SCD and SCE on their tie low. Joining a chain would move three
pins at each link and add a shift path with its own hold repair on each new leaf. The eight chains of release 1.3 are
therefore unchanged, and the eight flip-flops are not scan tested. A late flip-flop is clocked in shift mode like
every adc_dco register and takes its D, which no chain reads. Because they drive the mux select, the take gate of each
channel is controlled in a scan test only through two capture cycles from the synchronizer, so its faults lose
coverage (design review, row R53). The project has no coverage target that this misses.

12.5 ID read path
-----------------

At sign-off of release 1.3 the path into spi_acknowledge_data[1] has +0.851 ns of setup slack at the slow corner, and
the chip's worst path, into spi_acknowledge_data[13], has +0.562 ns. A mux in front of the register's D pin, with a
detour of about 210 um to the register file group and back, cost 0.39 ns in the flow's timing of the first build and
left +0.143 ns there, which would have made the ID bit 1 path the chip's worst by far (design review, row R48). On
input D of the NAND gate, the mux sits on a branch with 2.26 ns of setup slack in the same timing, and the critical
input of the gate, with the register read mux behind it, is untouched. The path into spi_acknowledge_data[1] therefore
keeps its slack of release 1.3 and the worst path stays that of bit 13. The read select reaches the mux from a decode
with 0.88 ns of slack to its other loads and has more than 1.5 ns to bit 1. Bit 0 loses an input term and gets no
slower. The fix passes with positive setup slack at sign-off, and its record gives the figures.

12.6 Hold, antennas and routing
-------------------------------

The new paths run between flip-flops of one root (synchronizer to first late flip-flop, first to second), and from the
second late flip-flop through the mux and the take gate into the shaper registers on the channel's gated adc_dco.
Those are clocked later than the ungated leaves, which costs hold margin (design review, row R52): the path of release
1.3 from the synchronizer into the acquiring register, through three gates, has +0.111 ns of hold at the fast corner.
The fix's timing run reports hold from the second late flip-flop into the take, next_index and flag registers in func
and shift mode at the fast corner. A miss is mended by spare buffers or inverter pairs of a nearby group on the late
flip-flop's output, never by a new cell. An antenna is mended by a change of layer.

Each changed net loses its wiring and is routed again by incremental global routing and the detailed router on Metal1
to Metal5, with every other wire kept. The fix changes 53 nets: 6 in each channel, 4 of the clock, 4 of the TAP, 4 of
the ID read path and 17 tie nets that lose loads. The detailed router also moves neighbours beside the new pins, 95
beside 162 tie nets in the spare stage.

12.7 Metal fill
---------------

The GDS is merged and filled by the same scripts as release 1.3. The fill is drawn tile by tile (200 um) and the large
squares sit on one grid from the die's corner, so a tile whose wires and those within 5 um of it are unchanged gets
the same fill as in release 1.3, and so do the fill of the base layers and of the top metals. The second Metal2 pass,
added by the time base ECO, puts denser fill into every tile of an 800 um window below 26% coverage, so a changed wire
can change that pass in the other tiles of its window (design review, row R50). make metal-fill compares the two GDS
files tile by tile and fails if a base layer differs, or if metal fill changed in a tile that holds no changed wire
and lies in no second-pass window with one.

12.8 Kept against the start
---------------------------

The sign-off configuration chukar-metal compares the final layout with the release 1.3 DEF. Ports, pin shapes, pin
order, the outline, every cell's place and the base layers (the same cells in the same places, fill included) are
kept, with no exception. Its targets, set here before its first run, are no cell added, removed, resized or moved, and
at most 200 nets routed again: the 53 changed nets and the neighbours that the router moves beside them, at up to
about twice the share seen in the spare stage. Equivalence compares the layout with the synthesis of the RTL with all
three patches. Run record-1.4 met every target: no cell added, removed, resized or moved, and 69 nets routed again, the
53 changed nets and 16 neighbours.

12.9 Checks of the revision
---------------------------

The bench run time_base_restart checks x[0] at E+4 and F-E-2 samples for every g from 1 to 30, and for g = 22, 23 and
24 with and without a pile-up at the last sample of the run before. The runs registers and resets read ID over SPI and
IDCODE over the TAP. Each of these checks fails on the release 1.3 RTL. The project checks of section 9.1 run on the
metal layout, with the four-state netlist simulation also reading the eight late flip-flops after reset (design
review, row R44), clock-trees with the two new leaves as CLOCK_GROUPS, and the gating share counting the late
flip-flops as ungated, since they sit on the ungated root.

13 125 MHz grade
================

Release 1.5 is a speed grade of release 1.4 with core_clk at 125 MHz (8.0 ns) at the slow corner (1.08 V, 125 C). Its
function, ID, IDCODE, pinout, package, bond pads and die are those of release 1.4, and only the package marking tells
the grades apart. The grade is synthesized again from release 1.4's RTL (rtl/ with the time base and revision patches)
and laid out from synthesis in a build folder of its own (build/grade), with the release's flow scripts and the
grade's settings by stage in grade/flow/settings. The same 0.26 ns setup and 50 ps hold uncertainty, 5% OCV, scan
flip-flops and clock gates apply. adc_dco, spi_sck, jtag_tck, scan shift at 25 MHz, BIST through the TAP, every port
budget and the ADC capture band are unchanged. The die of release 1.6 (section 14) is laid out in the same way.

The grade's constraints are those of release 1.1 with the core_clk period set to 8.0 ns before they are read
(constraints/grade). The max delays of the clock crossings and of the asynchronous inputs (sections 8.4 and 4) are one
core period and follow it, so they become 8.0 ns as well. Nothing else in the constraints changes.

13.1 Paths at 8.0 ns
--------------------

The classes of core_clk paths that bind at 8.0 ns are given below, as the worst setup slack of each class at the slow
corner with 5% OCV. The first column times release 1.4's routed layout against 8.0 ns with the flow's extraction and
propagated clocks. The second times the grade's placement before the clock trees, with ideal clocks (Run
grade-first). make grade-classes gives the second column, and gave the first at commit 66b87be, which still built
release 1.4's layout. A path is put in the first class that matches its start and end, in the order of
the table, and the last column counts each class's endpoints below 1.0 ns on the grade's placement.

========================================= ============= ============= ==========
Class (start to end)                      Release 1.4   Grade placed  Below 1 ns
                                          (ns)          (ns)
========================================= ============= ============= ==========
SRAM q to its register                    +1.387        +0.609        192
Register file read (spi_acknowledge)      -0.365        -0.077        31
Register file counters                    +0.285        +1.249        0
Register file to lanes and gates          +0.587        +0.574        9
Peak fitter                               +0.361        +0.515        16
Lanes to banks                            +0.603        +0.349        2
Bank read-modify-write loop               +0.524        +0.718        3
Lanes                                     +1.261        +0.317        40
Root-gate enables (section 8.7)           +3.311        +7.187        0
Channel real and live time                -0.118        +0.724        5
Other channel paths                       +0.146        +0.387        9
Other core_clk paths                      +0.611        +0.972        2
Between clocks (max delay, section 8.4)   +1.089        +1.644        0
========================================= ============= ============= ==========

On release 1.4's layout only the register file read and the channels' real and live time counters miss 8.0 ns. The
first goes from access_address through the register multiplexer to spi_acknowledge_data (bit 13), and its largest
stage is one small NAND gate driving about 90 fF. The second is the 32-bit increment of the real time counter. Both
were sized for 8.695 ns, and synthesis and repair at 8.0 ns take both back into the period (section 13.3).

13.2 SRAM read paths
--------------------

The table of section 8.1 at 8.0 ns is given below. The slack is counted with ideal clocks, as in section 8.1, and it is
also the clock skew that each macro may have behind its read data register. A macro clocked earlier than its register
adds its lead to the slack, and the flow clocks every macro at least 0.45 ns ahead (section 8.7).

=============================== ======== ======== =========== ======== ======== ===============
Macro                           Clock    Period   Read access Derated  Slack    Macro clock may
                                         (ns)     (ns)        (ns)     (ns)     lag by (ns)
=============================== ======== ======== =========== ======== ======== ===============
RM_IHPSG13_1P_512x64_c2_bm_bist core_clk 8.0      6.50        6.82     0.57     0.57
RM_IHPSG13_1P_512x16_c2_bm_bist core_clk 8.0      6.33        6.65     0.74     0.74
RM_IHPSG13_2P_256x16_c2_bm_bist adc_dco  20.0     5.16        5.42     13.63    13.63
=============================== ======== ======== =========== ======== ======== ===============

The grade's placement gives the SRAM class +0.609 ns with ideal clocks, which hold no lead yet. The lead of section
8.7 is kept on the grade's trees, so after the tree the read paths gain at least 0.45 ns, and the write paths, which
keep more than 5 ns, pay it. On release 1.4's routed layout, with its lead of 0.7 to 0.9 ns, the class keeps +1.387 ns
at 8.0 ns.

13.3 Fixes by class
-------------------

Each class is fixed at its cause in this order: RTL, placement, macro places and pin-facing registers, clock skew,
then synthesis settings. An RTL change needs a report line that asks for it. A pipeline stage on the register file
read is available, because the SPI fetch of section 8.3 uses about half of its 320 ns. The acceptance for RTL is the
grade's placement: worst setup within about 5% of the period (0.40 ns) at the slow corner, with scan flip-flops, clock
gates, OCV and uncertainty in, before the clock trees.

The grade's placement meets that. Its worst core_clk path has -0.077 ns (spi_acknowledge_data bit 8), and its worst
path of all has -0.121 ns, a recovery check from spi_cs_n into the SPI slave's bit counter against spi_sck with ideal
clocks, which the spi_sck tree's port budget of section 8.3 serves after the tree (flow reports after placement, Run
grade-first). The grade therefore has no fourth patch, and its RTL is release 1.4's. Placement, macro places and the clock scheme are those of release 1.4.
Synthesis reads the grade's constraints and so maps for 8.0 ns. The repairs after placement, after the tree and on the
routed layout, and the scripted ECO stage (flow/eco.tcl) on the routed database, take the rest.

13.4 Floorplan and utilization
------------------------------

The die (3,790 x 1,793 um), core (283 rows), pad ring, bond pads, pin order and macro places are those of section 7.
No path class asks for a macro move. Synthesized at 8.0 ns, the grade has 39,130 cells and 8,014 registers with
692,361 um^2 of standard cells, against 39,212 cells and 691,764 um^2 for release 1.4's RTL synthesized at 8.695 ns, so
the shorter period costs 0.1% of cell area. The outline of section 7.1 was sized for the release 1.1 netlist, whose
cells covered 762,845 um^2 with the scan flip-flops swapped in. The time base and the revision, which releases 1.2 to
1.4 added on the routed layout, are now in the synthesized netlist, and with the scan flip-flops the grade's cells
cover 807,424 um^2, 5.8% more. That is above the 4% of section 7.4 that asks for a new outline, but the die is fixed
for the grade, and section 7.4's rule that stops the floorplan is the band. The grade starts at 53.3% on the fixed
outline, against 51.9% for release 1.1, inside the band of 50% to 54% and 1.3 points above the 52% target. make
utilization holds the start to the band and reports the final figure.

After placement the grade reads 54.64% with placement's repair buffers, where release 1.1 reads 53.28%. The check of
the placed design (make grade-check-floorplan) holds that figure to 52% within 1.5 points, so it fails on the grade
by 1.14 points and stays listed as a miss.

13.5 Scan
---------

Scan is that of section 9. The eight late flip-flops of release 1.4 (section 12.4) are ordinary flip-flops of the
grade's netlist, so they are swapped and stitched like every other flip-flop. This closes design review row R53 for the
grade. The grade's chains hold 7,913 scan flip-flops with two lockup latches, against 7,489 in release 1.1. As in
every release, the stages of the data synchronizers are scanned, and no chain ends on a first stage (section 8.4).
The chains are stitched again from the grade's placement, so their order and lengths differ from release 1.4's
(integration notes, section 6.3).

13.6 Spare cells
----------------

The grade carries the 18 spare groups of section 11. The spare stage (spare/flow/spares.tcl) places them on the
grade's routed database with section 11's mix and rules, and its output is the grade's final layout. Each group goes
to the nearest bin with room. At section 11's places the grade's flip-flops lay up to 465 um from their nearest group,
above the 450 um of section 11.2: channel 0's history registers at the foot of the core and channel 1's delay-line
addresses west of its stack. Two named places therefore move for the grade, channel01_gap from (1008, 462) to
(1008, 380) and channel1_stack from (1470, 660) to (1250, 660), and the largest distance is then 431 um (make
grade-spare-distance).

13.7 Power and IR drop
----------------------

The core_clk clock network runs 8.7% faster, while the data activity follows the event rate of the workload, and
adc_dco, spi_sck and leakage stay. Full load therefore rises by less than 8.7%, and idle and one channel, which are
mostly clock network, rise by up to that share, so both ratios rise. Bounded from section 8.8 with all of idle and
one-channel power scaled by 1.087 and full load not scaled, idle comes to at most 11.9% (limit 15%) and one channel
to at most 36.7% (limit 40%). The drop limit is 2% per rail at 1.25 times the grade's full-load power, and release
1.4 read 0.59% at that scale, which scales to at most 0.64%. make check-power and make ir-scaled measure both on the
grade's layout (section 9.1).

13.8 Checks of the grade
------------------------

The grade is signed off by the configuration chukar-125 against its own limits (core_clk at 8.0 ns in the functional
and BIST modes), with every mode and corner of the other configurations and the outline, ports, pins and pin order of
the release 1.1 layout as its start (section 14.3). The locked testbench runs on the grade's RTL with core_clk at 8.0
ns. The project checks of section 9.1 run on the grade's layout.

14 Release 1.6
==============

Release 1.6 repairs two faults of the RTL of every earlier release (design review, rows R60 and R61). It is one die,
laid out once from synthesis, that is sold in two grades: core_clk at 115 MHz, as in releases 1.1 to 1.4, and at
125 MHz, as in release 1.5. Function, registers, ID, IDCODE, pinout, package, bond pads and outline are those of
release 1.4, and only the package marking tells the grades apart (integration notes, section 6.4). The repair is a
fourth RTL patch (eco/repair/rtl.patch), applied after the time base and revision patches to the copy in
build/grade/src. The die is built with the rules, settings and spare places of section 13 (grade/), and the same GDS
is signed off at both periods.

14.1 Settings crossing
----------------------

The core side announced each SHAPE write and each change of THRESHOLD or bl_shift by flipping a toggle, and the
adc_dco side loaded its copy when the synchronized toggle differed from the level that it had loaded last. No flip
was acknowledged. While adc_dco is stopped nothing samples the toggle, so two writes made then brought it back to the
level last loaded, and the channel kept its old values while the registers read back the new ones. THRESHOLD and
bl_shift share one toggle, so THRESHOLD followed by BASELINE lost both.

The level loaded last now returns to core_clk, and a toggle flips again only once that level has come back (section
8.4). Each channel gains two synchronizers of two stages and one flip-flop that holds a SHAPE write pending, 20
flip-flops in all, and a few gates. Synthesized at 8.0 ns, the core has 39,223 cells and 8,034 registers, against
39,130 and 8,014 without the repair.

The other crossings into a clock that stops lose no change. Into adc_dco they are levels (enable, acq_gate and
bist_run) and resets. Into spi_sck the acknowledge toggle flips once for each request, and the SPI slave makes a
request only on an SCK edge, 32 edges after the one before. Into jtag_tck the BIST status crosses as levels.

14.2 Assertions across a reset
------------------------------

Five assertions of the RTL read two to six cycles back with $past, under disable iff on the synchronized core reset:
pop_to_queue in the remap lanes, the forwarding rules of the bank pipeline and of the calibration histograms, and the
two latency checks of the sum spectrum. rst_n is asserted asynchronously (interface datasheet, section 1.1), and a
pulse of 10 to 20 ns holds the synchronized reset low at only one or two edges, so the history that such an assertion
read could reach a pop from before the reset, whose pipeline the reset had cleared. Each antecedent now asks that the
reset was high at every cycle that the assertion reads back. The logic is unchanged.

14.3 Layout
-----------

The die is laid out from synthesis by the stage scripts of release 1.1 with the settings of section 13, and the spare
stage adds the 18 groups of section 11 at the places of section 13.6. Sign-off compares its outline, ports, pins and
pin order with the release 1.1 layout, which make signoff rebuilds and holds to the sums of its record
(runs/release-1.1.sha256). The floorplan DEF cannot serve as that start, because its pins are the strips at the pad
edge that the finishing stage replaces with the bond pads.

The die synthesizes to 39,255 cells with its pad ring, against 39,162 for release 1.5. It starts at 53.33% on the
fixed outline, inside the band of section 7.4, and reads 54.72% after placement, so the check of the placed design
misses by 1.22 points and stays listed as in section 13.4. After the clock trees, routing, hold repair and the spare
stage it has 50,881 cells (57.23%). Every flip-flop lies within 448 um of a spare group, inside the 450 um of section
11.2, and the chains hold 7,933 flip-flops (integration notes, section 6.4). The first fill leaves one window of
Metal2 at (2000, 800) um under the kit's minimum of 25% (24.96%). The second, denser Metal2 pass that release 1.2
needed at its register file (flow/fill.py) therefore runs after it and raises that window to 25.71%.

Sign-off's figures for the two grades are given below (Run record-1.6).

================================ ========================= =========================
Item                             115 MHz (chukar-115)      125 MHz (chukar-125)
================================ ========================= =========================
Setup, func and bist, slow       +1.002 ns                 +0.307 ns
Hold, fast                       +0.037 ns                 +0.037 ns
Shift, setup and hold            +3.396 ns, +0.037 ns      +3.396 ns, +0.037 ns
Throughput                       3,996 kcps                3,993 kcps
Static IR drop, VDD, full load   0.50%                     0.53%
================================ ========================= =========================

14.4 Checks of the release
--------------------------

The configuration chukar-115 signs the die off against the locked limits of releases 1.1 to 1.4 (core_clk at
8.695 ns), with the release's constraints and the die's RTL and bench at that period (grade/design-115.json), and
chukar-125 signs it off against the grade's limits as section 13.8 gives. The project checks of section 9.1 run at
each grade against its own constraints, sign-off parasitics and core_clk period, which every bench run of the checks
takes from the design description. The idle gate check, the spare distance
and the repair runs (make check-repair) run once. The repair runs are the bench's settings_stopped, which writes
THRESHOLD twice, SHAPE twice, THRESHOLD then BASELINE and the setup burst of integration notes section 3.1 while
adc_dco is stopped and checks each following run against the new values, and reset_pulses, which pulses rst_n 16
times for 10 to 20 ns while four channels overload one bank, with the assertions on. CI runs both on the RTL without
the repair as well, where both must fail.

14.5 Layouts of earlier releases
--------------------------------

The layouts of releases 1.2 to 1.5 are not built any more. Sections 10 to 12 describe the ECO, spare and metal stages
that made releases 1.2 to 1.4 on the routed release 1.1 database. Their scripts, settings, make rules and sign-off
configurations stay in the tree, and at commit 66b87be make signoff rebuilds releases 1.1 to 1.4 to the sums of their
records and signs off all five layouts of release 1.5.
