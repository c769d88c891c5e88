.. ------------------------------------------------------------------
.. integration.rst   Board and chip integration notes for Chukar-DPP
.. ------------------------------------------------------------------

============================
Chukar-DPP integration notes
============================

Chukar-DPP takes the place of the FPGA pulse processor on the four-element spectrometer boards. It keeps the board's
ADC wiring, runs from a 1.2 V core supply and a 3.3 V I/O supply, and is controlled by a host over SPI, with a JTAG
port for test. The pad order is given in the Chukar-DPP specification, section 6, and the pins, registers and
ordering rules in the Chukar-DPP interface datasheet.

1 Board pinout
==============

The ADC edge (south) keeps the old part's order. Its 35 pads run from west to east as channel 0, channel 1, VDD,
adc_dco, VSS, channel 2 and channel 3, with eight pads per channel (seven data bits and the over-range bit). The
order within each channel's group follows the old part's pinout and must be confirmed against the board before the
pad ring is frozen. The host, clock, reset and test pins lie on the north, west and east edges, which have no
counterpart on the old part and need new routing on the board.

Every signal pad is a 3.3 V CMOS pad, so the ADC's output bank, the SPI host and the JTAG port must use 3.3 V levels.
spi_miso drives 10 pF within the budget of section 5 of these notes.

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
the fast corner at 1.32 V. The pad ring is continuous, so the 33 ADC inputs on the south edge take their I/O supply
from the IOVDD and IOVSS pads of the other edges. Every VDD and VSS pad must be bonded and decoupled, because the
on-chip grid is designed for all five pairs.

3 Power-up and reset
====================

rst_n is asserted asynchronously, so its low time needs only to cover the supply ramp. The sequence is as follows:

1. Apply VDD and IOVDD with rst_n low, spi_cs_n high, test_mode low and jtag_trst_n low.
2. Start core_clk and adc_dco. They may also start after rst_n rises, because each domain leaves reset two edges of
   its own clock after rst_n is high and the clock runs. STATUS.channel_in_reset shows the channels still in reset.
3. Release rst_n while spi_cs_n is high. The first SPI frame may start at once. A good first frame reads the ID
   register.
4. Write CMD.clear_spectrum, which clears the sum spectrum and the four calibration histograms, and wait until
   STATUS.clear_busy is 0, because these macros power up with random contents.
5. Write the channel settings (SHAPE, THRESHOLD, BASELINE, calibration registers), set CTRL.enable for the channels
   in use and raise acq_gate.

If rst_n is pulsed during an SPI frame, the rest of that frame is ignored and the host must raise spi_cs_n before the
next frame. A channel can be reset alone with CTRL.soft_reset while the others keep acquiring.

jtag_trst_n must be held low on boards that do not use JTAG. A floating TAP could otherwise load MBIST_CTRL with 1,
which stops acquisition and overwrites the spectrum.

4 Clocks
========

The clocks must meet the rules below.

* core_clk runs at 115 MHz whenever the chip is used, because the register file, the SPI handshake and the whole back
  end depend on it.
* adc_dco comes from the ADC at 50 MHz and carries data on both edges. It must run for acquisition, for a channel to
  leave reset and for memory BIST, whose delay-line engines run on it. With adc_dco stopped, engines 0 to 3 never
  report done.
* spi_sck runs only during frames, idles low (mode 0) and must not exceed 25 MHz with a duty cycle of 50%.
* jtag_tck must not exceed 20 MHz. The TAP changes jtag_tdo on the falling edge, and the tester samples it on the
  next rising edge.
* acq_gate and rst_n are asynchronous and are synchronized on chip.

5 SPI timing at the pins
========================

The host launches spi_mosi and spi_cs_n on the falling edge of spi_sck, and both pins sample on the rising edge. The
chip launches spi_miso on the rising edge, and the host samples it on the next rising edge. The timing at the pins is
given below for a load of 10 pF on spi_miso.

=================================================== ================= ======================================
Parameter                                           Value (ns)        Reference
=================================================== ================= ======================================
spi_mosi and spi_cs_n valid, after SCK falls        16 at most        falling edge of spi_sck
spi_mosi held, after SCK falls                      0 at least        falling edge of spi_sck
spi_miso delay allowed to the host and the board    14 at most        before the next rising edge
spi_miso valid, after SCK rises, slow corner        5.4 (estimate)    rising edge of spi_sck
spi_miso held, after SCK rises, fast corner         2 (estimate)      rising edge of spi_sck
=================================================== ================= ======================================

spi_cs_n must fall at least half an SCK period before the first rising edge, within the same 16 ns as spi_mosi. The
derivation of these figures is given in the Chukar-DPP specification, section 8.3.

6 Test access
=============

test_mode is tied low on the board. With test_mode high the ADC pads carry the scan signals of the interface
datasheet, section 1.2, and adc_data[27:20] become outputs, so scan is run on a tester and never with the ADC
driving the bus. Scan shifts at 25 MHz on the core_clk pad. The tester changes its inputs (scan_in on adc_data[7:0]
and the other inputs) between 10 ns and 15 ns after each falling edge of core_clk, not on the edge itself, because
the ADC capture registers take their pads on both edges. The scan outputs use 4 mA pads, which take about 8.7 ns
into 10 pF at the slow corner, so the tester strobes them late in the cycle.

The reset synchronizers are neither scanned nor bypassed in test mode (Chukar-DPP specification, section 4), so the
tester raises rst_n at least two rising core_clk edges before the first shift and holds it high through shift and
capture. It also holds jtag_trst_n low, because the TAP is not scanned either.

Memory BIST runs through the TAP with core_clk and adc_dco running:

1. Stop acquisition (acq_gate low).
2. Shift MBIST_CTRL with 1. STATUS.bist_active is then 1, events that leave the FIFOs are dropped and counted in
   EVENTS_DROPPED, and reads of the spectrum and histograms return 0.
3. Wait at least 60 us. The delay-line engines need about 52 us and engine 4 about 45 us.
4. Read MBIST_STAT. Bits [4:0] must all be 1 (done) and bits [9:5] all 0 (no fail).
5. Shift MBIST_CTRL with 0, then write CMD.clear_spectrum before the next acquisition, because BIST leaves the
   spectrum and histogram macros with undefined contents.
