.. ------------------------------------------------------------------
.. interface.rst   Ports, registers and ordering rules of Chukar-DPP
.. ------------------------------------------------------------------

==============================
Chukar-DPP interface datasheet
==============================

This datasheet gives what is seen at the pins and registers of Chukar-DPP, fully enough to verify the chip from
it. The function and the implementation are in the Chukar-DPP specification. Numbers are decimal unless written
0x, bit 0 is the least significant bit, and sample and cycle indices count from 0.

1 Pins
======

1.1 Signal pins
---------------

The chip has 46 signal pads and 18 supply pads. The signal pins are listed below.

================== ====== ============= =======================================================================
Pin                Dir    Clock         Function
================== ====== ============= =======================================================================
core_clk           in     --            core clock, 115 MHz (125 MHz grade: up to 125 MHz), 25 MHz in shift mode
rst_n              in     async         chip reset, low active, asserted asynchronously, released per domain
acq_gate           in     async         acquisition gate, high to acquire
test_mode          in     static        0 in use, 1 selects scan
adc_dco            in     --            ADC data clock, 50 MHz, data on both edges
adc_data_in[19:0]  in     adc_dco       ADC data bits 19 to 0
adc_data_io[7:0]   in/out adc_dco       ADC data bits 27 to 20 (bit 20 + i on pin i), driven by the chip only while
                                        test_mode = 1
adc_or[3:0]        in     adc_dco       ADC over-range, one per channel
spi_sck            in     --            SPI clock, up to 25 MHz
spi_cs_n           in     spi_sck       SPI chip select, low active
spi_mosi           in     spi_sck       SPI data in
spi_miso           out    spi_sck       SPI data out, always driven
jtag_tck           in     --            test clock, up to 20 MHz
jtag_tms           in     jtag_tck      test mode select
jtag_tdi           in     jtag_tck      test data in
jtag_tdo           out    jtag_tck      test data out, high impedance outside Shift-DR and Shift-IR
jtag_trst_n        in     async         TAP reset, low active
================== ====== ============= =======================================================================

The ADC data bits keep one numbering across the two data ports. ADC channel c owns data bits 7c to 7c + 6, so
channel 2 owns adc_data_in[19:14] and adc_data_io[0], and channel 3 owns adc_data_io[7:1].

1.2 Test-mode pin sharing
-------------------------

With test_mode = 1 the ADC pads carry the scan signals below. With test_mode = 0 the pads of adc_data_io are inputs
and scan_en is held at 0.

=============== ===================== ======================================================
Scan signal     Pad                   Note
=============== ===================== ======================================================
scan_en         adc_or[0]             scan_en = test_mode and adc_or[0]
scan_in[7:0]    adc_data_in[7:0]      chain i starts at scan_in[i]
scan_out[7:0]   adc_data_io[7:0]      scan_out[i] on adc_data_io[i], driven only while
                                      test_mode = 1
=============== ===================== ======================================================

1.3 Pin timing
--------------

The timing at the pins in use (modes func and bist) is given below. An input range is the time after the reference
edge within which the driver may change the pin, and the pin is stable for the rest of the period. An output range is
what the receiver needs, with the maximum as its setup time before the reference edge and the minimum as its hold
time after it. Every input is timed with the edge rate of the kit's cell sg13g2_buf_4 driving the pin, and every
output with the load given.

================================ ============================ ======== ======== =======
Pins                             Reference edge               Min (ns) Max (ns) Load
================================ ============================ ======== ======== =======
adc_data_in, adc_data_io, adc_or each edge of adc_dco         1.0      4.5      --
adc_data_io (pad driver off)     each edge of adc_dco         0.0      0.0      0.5 pF
spi_mosi, spi_cs_n               falling edge of spi_sck      0.0      16.0     --
spi_miso                         next rising edge of spi_sck  0.0      14.0     10 pF
jtag_tms, jtag_tdi               falling edge of jtag_tck     0.0      10.0     --
jtag_tdo                         next rising edge of jtag_tck 0.0      10.0     5 pF
================================ ============================ ======== ======== =======

spi_miso changes on a rising edge of spi_sck and is sampled by the host on the next one. jtag_tdo changes on the
falling edge of jtag_tck and is sampled on the next rising edge. The pads of adc_data_io do not drive while test_mode
is low, so their output side has no external delay, and the ADC's trace is their load. The loads are those outside
the chip; each pin also carries its bond pad of about 0.17 pF. The tester's drivers, loads and timing in scan shift
are given in the Chukar-DPP integration notes, sections 1 and 6.3.

2 ADC capture
=============

Each data pad carries two bits of its channel's 14-bit sample in every DCO period. The bit captured on the falling
edge of adc_dco is sample bit 2j and the bit captured on the next rising edge is sample bit 2j+1, where j is the pad's
index within the channel (ADC data bit 7c+j, on adc_data_in for bits 0 to 19 and on adc_data_io for bits 20 to 27).
The sample is complete at that rising edge. The over-range pad is captured on the rising edge. Samples are unsigned,
0 to 16,383. A sample taken with its over-range bit set is processed like any other and counted in the channel's
over-range counter. Only samples that the channel takes while it acquires are counted.

3 Pulse processing
==================

3.1 Filters
-----------

The shaper of channel c works on the samples x[n] of that channel, where n = 0 is the first sample after a restart
(section 3.3). With rise time k, flat top m and fast length L from the channel's SHAPE register, it computes the
following, where a value at a negative index is 0.

======== ================================================ ==============================================
Symbol   Definition                                       Meaning
======== ================================================ ==============================================
a[n]     x[n-k] for n >= k, else 0                        delay line 1 output
d[n]     x[n] - a[n]                                      first difference
b[n]     d[n-k-m] for n >= k+m, else 0                    delay line 2 output
s[n]     s[n-1] + d[n] - b[n]                             trapezoid, s[-1] = 0
f[n]     x[n] - x[n-L] for n >= L, else 0                 fast trigger filter
======== ================================================ ==============================================

For a step of height A at sample n0, s rises over k samples to k times A, stays there for m + 1 samples (n0+k-1 to
n0+k+m-1) and falls to zero at n0+2k+m-1. A DC level gives s = 0 from sample 2k+m-1 onwards. s fits in 23 bits and
the baseline accumulator Q in 38 bits, both signed, and neither can overflow.

3.2 Trigger, pile-up and energy
-------------------------------

A trigger occurs at sample n when f[n] > T and f[n-1] <= T, where T is the channel's threshold, and n >= 2k+m. Each
trigger is counted. A trigger is rejected when any other trigger lies less than k+m samples from it, and PILEUPS
counts each rejected trigger once (a chain of three gives 3). PILEUPS counts the first trigger of a chain one
adc_dco period after the second trigger's decision, and every later trigger at its own decision. A restart discards
the triggers whose k+m window has not closed, and they give no event. A trigger at n_t that is not rejected gives
one event, whose energy is

    E = clamp((s[n_e] - B[n_e]) >> energy_shift, 0, 65535),  n_e = n_t + k - 1 + floor(m / 2)

where >> is an arithmetic shift and B is the baseline. The event enters the channel's event FIFO within k+m+8
samples after n_t. When the FIFO is full the event is lost and counted.

3.3 Baseline and restart
------------------------

The baseline follows s between pulses: B[n] = floor(Q[n] / 2^bl_shift), with Q[n] = Q[n-1] + s[n] - B[n-1] when the
sample is quiet, else Q[n] = Q[n-1]. Sample n is quiet when n >= 2k+m and no trigger occurred at samples
n-2k-m+1 to n. Q and B are 0 at a restart.

The channel restarts, with n = 0 at its next sample, when acquisition starts (the channel becomes enabled while
acq_gate is high, or acq_gate rises while it is enabled), when its soft reset ends, when rst_n is released, when
memory BIST ends while it acquires, and when SHAPE is written with an accepted value (a refused write changes nothing
and does not restart). After a restart the
delay lines read as 0 exactly as the table of section 3.1 says (line 1 for k samples, line 2 for k+m samples), and
no trigger and no baseline update occurs before sample 2k+m, when s has settled. While a channel does not acquire,
it takes no samples and produces no events.

Each sample reaches the channel's trigger decision, where TRIGGERS and PILEUPS count it, 6 adc_dco periods after it
is taken. When acquisition stops, the samples still in this pipeline are decided and counted. A restart while the
channel acquires (an accepted SHAPE write) takes no sample in its own period and discards the 6 samples taken before
it, which are never decided, so a trigger among them is not counted. Sample n = 0 is the one after the skipped
sample. A soft reset and rst_n discard the samples in the pipeline in the same way, up to 7. A restart discards the
samples of the pipeline also when acquisition has just stopped and they are still draining. An accepted SHAPE write
within 7 periods after the stop is one such case. A new run is another. When acq_gate is low for g rising edges
between two runs and g is at most 5, the last 6-g samples of the first run are never decided.

The start and stop of acquisition at the pins are timed as follows, with the channel enabled and its settings loaded
well before. acq_gate is sampled on the rising edge of the ungated adc_dco. Let E be the first rising edge that finds
acq_gate high and F the first rising edge that then finds it low. Sample x[0] is the one completed at rising edge E+4
(section 2), and the last sample taken is the one completed at edge F+1, so an acquisition takes F-E-2 samples. When
acq_gate changes close to a rising edge, E or F can be either of the two edges around the change. Let g be the number
of rising edges that find acq_gate low between two runs, which is E of the second run minus F of the first. The start
timing holds for every g of 1 or more, whether or not a pile-up ended the run before. It is the timing of runs that
acq_gate starts. A run that a write of CTRL.enable starts while acq_gate is high begins a few periods after the write
reaches the channel, with no pin edge to time it against.

Apart from ID and IDCODE, the chip revisions differ in this start timing only. In release 1.3 (ID 0x43484B01) the
start timing above holds when acquisition has been stopped for at least 24 periods, as it is for the first run after
rst_n. After a shorter stop the channel's clock is still running, because it runs on for 15 periods after the last
sample is decided, and the channel then starts one period earlier. For g up to 22, x[0] of the second run is the
sample completed at edge E+3, and the run takes F-E-1 samples. For g = 23 it can be either edge, because a pile-up at
the last sample of the first run keeps the clock running one period longer. From g = 24 on, x[0] is completed at edge
E+4. Release 1.4 (ID 0x43484B02) holds the first sample of every run back to edge E+4, and its restart, with the
discarded samples of the run before, falls on the same edge as in release 1.3.

3.4 Time base
-------------

Each channel counts its time in samples. REAL_TIME counts every sample that reaches its decision (section 3.3), and
LIVE_TIME counts those of them that are live, so TRIGGERS, REAL_TIME and LIVE_TIME count the same samples. Sample n
of a run, counted from the last restart, is dead when either of the following holds, and live otherwise:

* n < 2k+m, while no trigger can occur yet (section 3.3).
* A trigger occurred at a sample t of the same run with t <= n <= t+k+m-1.

The span of a trigger includes the trigger sample itself. A second trigger within that span is the one that
section 3.2 rejects as a pile-up, and it starts a span of its own, so a chain of triggers keeps the channel dead
until k+m-1 samples after its last trigger (an extending dead time). REAL_TIME - LIVE_TIME is exactly the number of
dead samples. For k = 20 and m = 5, a run of 400 samples with steps at the samples below gives these counts.

==================== ========= ========= ================================================
Trigger samples      REAL_TIME LIVE_TIME Dead samples
==================== ========= ========= ================================================
200                  400       330       0 to 44, 200 to 224
200, 210             400       320       0 to 44, 200 to 234
200, 210, 220        400       310       0 to 44, 200 to 244
200, 225             400       305       0 to 44, 200 to 249 (two spans, no pile-up)
==================== ========= ========= ================================================

Both registers wrap after 2^32 samples, which is 85.9 s at 50 MHz, so a host that measures longer reads them at
shorter intervals and adds the differences modulo 2^32. A read returns the count held in the core domain in the core
cycle in which the register file decodes the read. A decided sample reaches that count 4 to 6 core cycles after its
decision, and the channel's gates stay open until the last sample of a run is counted (specification, section 5), so
final values are read once acquisition has stopped and 1 us has passed. After rst_n both registers read 0, and
section 6.2 gives the frames that a reset makes the chip ignore. CMD.clear_counters, a soft reset and a read that
meets either of them act as section 9 gives.

The input rate of a channel follows from its counts. With Poisson arrivals at r per sample, each settled sample
that holds an arrival giving one trigger, a settled sample holds a trigger with probability 1 - e^(-r). It is live
with probability e^(-r(k+m)), the chance that none of the k+m samples ending with it holds a trigger. Over a long
acquisition TRIGGERS / LIVE_TIME therefore tends to

    (1 - e^(-r)) e^(r(k+m)),  about r e^(r(k+m))

and not to r, because TRIGGERS also counts the triggers that fall in dead samples, and every trigger sample is dead
itself. At the reset SHAPE (k+m = 24) and 1 Mcps (r = 0.02) the ratio is 0.032, which is 60% high. The host gets r
per adc_dco period from the live fraction:

    r = -ln(LIVE_TIME / S) / (k+m),  S = REAL_TIME - (2k+m) N

where N is the number of runs since the counters were cleared, each at least 2k+m samples long, all with one SHAPE
setting, and the counters were cleared with acquisition stopped. REAL_TIME and LIVE_TIME are the sums since the
clear, with their wraps added back. The first k+m-1 settled samples of a run hold no earlier trigger to make them
dead, so a short run reads r low, and runs should be long against k+m (thousands of samples). TRIGGERS / S also estimates 1 - e^(-r), but it misses an arrival that comes within the fast length L of an
earlier one. The live fraction is nearly unaffected by such an arrival, because it lies inside the span of the
earlier trigger.

4 Remap and accumulation
========================

4.1 Remap
---------

Each event of channel c is remapped with the channel's gain G (unsigned, 1.15 format, 32,768 is 1.0) and offset O
(signed 22 bits, in 1/1024 bin):

    p = floor(E * G / 1024) + O                 (position, 1/1024 bin)
    q = floor(p / 1024),  r = p - 1024 q        (bin and fraction, r from 0 to 1023)
    bin = q + 1 if u < r, else q

where u is the next value of the lane's 10-bit dither generator. The generator is the Fibonacci LFSR
x^10 + x^7 + 1, seeded with lane index + 1 at reset. It shifts toward bit 9, and the new bit 0 is bit 9 XOR bit 6,
so that lane 0 gives 1, 2, 4, ..., 64, 129, 258, 516, 9 and so on. It shifts once for each event that the lane remaps,
out-of-range events included (u is the register's value before the shift). u is never 0, so over the 1,023 values
of a period, bin + 1 is chosen exactly r - 1 times for r >= 1. N_LANES is 4 or 2. At 4, lane l serves channel l.
At 2, lane l offers its pop to channel 2l in even core cycles counted from reset and to channel 2l+1 in odd ones,
and a cycle whose channel is empty stays unused. While the lane stalls, the split of its pops between its two
channels is free. An event with bin outside 0 to 2,047 is counted as out of range and
dropped, and enters neither the spectrum nor the histogram.

4.2 Sum spectrum
----------------

The sum spectrum holds 2,048 bins of 32 bits that count the events of all channels. A bin saturates at 0xFFFFFFFF.
An event that finds its bin at 0xFFFFFFFF sets STATUS.saturated and still counts in EVENTS_COUNTED. An event is
counted in the sum spectrum at most 10 core cycles after it leaves its FIFO when it meets no contention. Events of
one channel are counted in order. Order across channels is free.

4.3 Calibration histograms
--------------------------

Each channel has a histogram of 512 bins of 16 bits, counting its events by bin / 4. A histogram bin saturates at
65,535. An event skips its histogram, and is counted as skipped, while the peak fitter holds that histogram
(section 5), while CTRL.hist_enable is 0 for the channel, or when the histogram's queue of two events is full. It is
counted in the sum spectrum all the same. The histogram's event count since its last clear, which the fitter
compares with FIT_COUNT, counts every event written into it and saturates at 2^24 - 1.

5 Calibration loop
==================

With CAL.enable set for channel c, the peak fitter serves the enabled channels in turn. It waits until the channel's
histogram has counted FIT_COUNT events since its last clear, then holds the histogram, sums the bins i of each
window j (WIN1, WIN2, bins lo to hi inclusive):

    S0_j = sum of h[i],   S1_j = sum of i * h[i],   c_j = floor(256 * S1_j / S0_j)   (1/256 histogram bin)

then clears the whole histogram and releases it. A window fits when S0_j >= MIN_COUNT. When both fit, CENTROID1 and
CENTROID2 take c_1 and c_2 and, with e_j = TARGET_j - c_j,

    G = clamp(G + ((e_2 - e_1) >> gain_shift), 0, 65535)
    O = clamp(O + ((16 * e_1) >> offset_shift), -2^21, 2^21 - 1)

The shifts are arithmetic and round down. A window with S0_j = 0 never fits, and a window with lo > hi is empty.
When either fails, G and O are kept and STATUS.fit_failed[c] is set. FIT_DONE counts every completed fit of the
channel, passed or failed. The fitter polls the enabled channels round robin and serves the next one that has
reached FIT_COUNT, so that a channel without events never blocks the others. A host
write to GAIN or OFFSET in the cycle in which the fitter updates it takes effect, and that update of the fitter is
dropped. An update adds its step to GAIN and OFFSET as they stand in the cycle of the update.

6 SPI
=====

6.1 Frames
----------

The SPI port is a slave in mode 0: spi_mosi is sampled on the rising edge of spi_sck, and spi_miso changes on the
rising edge. A frame starts at the fall of spi_cs_n and ends at its rise. All fields are sent most significant bit
first.

============ ============================================================================================
Field        Content
============ ============================================================================================
command      8 bits, 0x02 for write and 0x03 for read. Any other value makes the rest of the frame ignored.
address      16 bits: word address of the first word
dummy        8 bits in read frames only, with spi_miso at 0
data         32-bit words at address, address + 1 and so on, wrapping from 0xFFFF to 0x0000
============ ============================================================================================

spi_miso carries bit 31 of the first read word from the 32nd rising edge of the frame, so that the host samples it
at the 33rd. spi_miso is 0 outside read data. A write takes effect within 20 core cycles after the rising edge that
samples its bit 0. A channel's SHAPE, THRESHOLD and BASELINE written while its adc_dco is stopped take effect when it
runs again. A word cut short by the rise of spi_cs_n is not written. Reading at an unmapped address returns 0,
and writing there has no effect.

6.2 Resets and the SPI port
---------------------------

The framing logic is held in reset while spi_cs_n is high. rst_n low ends any frame in progress. The rest of that
frame is ignored, and the next frame is decoded normally. A frame whose first rising SCK edge comes while the core
domain is in reset, until two core_clk edges after rst_n rises, is ignored for its whole length, so its writes are
discarded and its reads return 0.

7 Register map
==============

7.1 Address map
---------------

The SPI address space is given below in 32-bit words.

================ ================= ===================================================================
Address          Region            Access
================ ================= ===================================================================
0x0000 - 0x00FF  registers         section 7.2
0x1000 - 0x17FF  sum spectrum      read only, bin b at 0x1000 + b
0x2000 - 0x27FF  histograms        read only, channel c bin i at 0x2000 + 512c + i, in bits 15:0
================ ================= ===================================================================

7.2 Registers
-------------

Channel registers of channel c lie at 0x10 + 16c, its counters at 0x50 + 8c and its time base at 0x70 + 2c.
Counters are 32 bits wide, wrap, and are cleared by rst_n and by a write of 1 to CMD.clear_counters. All fields that
the table does not name read 0.

======== ================= ====== ==============================================================================
Address  Name              Access Fields
======== ================= ====== ==============================================================================
0x00     ID                RO     0x43484B02 (releases 1.4 to 1.6, both grades), 0x43484B01 (release 1.3 and earlier)
0x01     CTRL              RW     [3:0] enable, [7:4] soft_reset (per channel), [11:8] hist_enable
0x02     CMD               WO     [0] clear_spectrum, [1] clear_counters (write 1, read as 0)
0x03     STATUS            RO/W1C [0] acquiring, [1] back_end_empty, [2] clear_busy, [3] clear_refused (W1C),
                                  [4] saturated (W1C), [5] config_refused (W1C), [11:8] channel_in_reset,
                                  [15:12] fit_failed (W1C), [16] bist_active
0x04     CAL               RW     [3:0] enable (calibration loop per channel)
0x05     EVENTS_COUNTED    RO     events counted in the sum spectrum
0x06     EVENTS_DROPPED    RO     events dropped while the back end was held by BIST
0x10+16c SHAPE             RW     [7:0] k (1 to 255), [15:8] m, [18:16] L - 1 (L = 1 to 8), [27:24] energy_shift
                                  (a write with k = 0 or k + m > 255 is refused and sets STATUS.config_refused)
0x11+16c THRESHOLD         RW     [15:0] T
0x12+16c BASELINE          RW     [3:0] bl_shift, [31:8] current baseline B, signed and read only
0x13+16c GAIN              RW     [15:0] G, reset 32,768
0x14+16c OFFSET            RW     [21:0] O, signed, reset 0
0x15+16c WIN1              RW     [8:0] lo, [24:16] hi
0x16+16c WIN2              RW     [8:0] lo, [24:16] hi
0x17+16c TARGET1           RW     [16:0] target centroid of line 1, 1/256 histogram bin
0x18+16c TARGET2           RW     [16:0] target centroid of line 2
0x19+16c FIT               RW     [23:0] FIT_COUNT, [27:24] gain_shift, [31:28] offset_shift
0x1A+16c MIN_COUNT         RW     [23:0] MIN_COUNT
0x1B+16c CENTROID1         RO     [16:0] last c_1
0x1C+16c CENTROID2         RO     [16:0] last c_2; [31:24] FIT_DONE, wrapping
0x50+8c  TRIGGERS          RO     triggers of channel c
0x51+8c  PILEUPS           RO     rejected triggers
0x52+8c  EVENTS            RO     events entered into the FIFO
0x53+8c  LOST              RO     events lost at a full FIFO
0x54+8c  OVER_RANGE        RO     samples with the over-range bit
0x55+8c  OUT_OF_RANGE      RO     events with a bin outside the spectrum
0x56+8c  SKIPPED           RO     events that skipped the histogram
0x70+2c  REAL_TIME         RO     samples of channel c that reached their decision (section 3.4)
0x71+2c  LIVE_TIME         RO     live samples among them (section 3.4)
======== ================= ====== ==============================================================================

The reset value of every RW field is 0, except GAIN (32,768) and SHAPE (k = 16, m = 8, L = 4, energy_shift = 0).
STATUS.acquiring is acq_gate as synchronized into the core domain.

8 Test access
=============

8.1 TAP
-------

The TAP uses the IEEE 1149.1 state machine with a 4-bit instruction register and the instructions below. The chip
has no boundary-scan register. The TAP is reset by jtag_trst_n and by five TCK cycles with jtag_tms high, and not by
rst_n. After a reset the instruction is IDCODE. jtag_tms and jtag_tdi are sampled on the rising edge of jtag_tck,
every register shifts least significant bit first, and Capture-IR loads 0001. The instruction takes effect, and a
write to MBIST_CTRL reaches the BIST run level, at the rising edge that leaves Update-IR or Update-DR.

=========== ====== ========== ============================================================================
Instruction Code   DR length  Function
=========== ====== ========== ============================================================================
IDCODE      0001   32         0x2C4D0001 (releases 1.4 to 1.6, both grades), 0x1C4D0001 (release 1.3 and earlier)
MBIST_CTRL  1000   1          1 starts memory BIST on all 14 macros, 0 ends it
MBIST_STAT  1001   10         [4:0] done, [9:5] fail, one bit per engine
BYPASS      1111   1          bypass, also selected by every unlisted code
=========== ====== ========== ============================================================================

8.2 Memory BIST
---------------

Engines 0 to 3 test the two delay lines of channels 0 to 3 at adc_dco, and engine 4 tests the six core_clk macros.
Each engine runs a March C- test over every word of its macros through their BIST ports and then sets done, and fail
if any read mismatched. adc_dco and core_clk must run, and rst_n must be high. Done and fail hold until MBIST_CTRL
is written with 0, and they reach MBIST_STAT through a synchronizer on jtag_tck. The TAP sequence and the test
times are given in the Chukar-DPP integration notes, section 6.2.

9 Ordering and conflicts
========================

Where requests meet on one address or resource, the outcome is given below.

============================================= ======================================================================
Case                                          Outcome
============================================= ======================================================================
Readout against increments in flight          A read of a bin returns the value in the bank when the read takes its
                                              read slot. An event is included exactly when its write came first.
                                              Every event is counted once, and a later readout includes it.
Lanes colliding on one bank                   Events wait in the bank's queue of four and are served round robin.
                                              Every event is counted. Order between channels is free.
Repeated bin within the read-to-write window  The later event takes the earlier one's result. Both are counted.
SPI readout against events on one bank        The readout takes the read slot and the event waits one slot.
Clear against acquisition                     CMD.clear_spectrum clears the sum spectrum and the four histograms.
                                              It is accepted only while STATUS.acquiring is 0, the back end is
                                              empty and the fitter holds no histogram. Otherwise
                                              STATUS.clear_refused is set and nothing is cleared. An accepted clear
                                              stops FIFO pops from the cycle it is accepted and writes 0 to all
                                              words of the banks in 512 cycles and of the histograms in about 515.
                                              STATUS.clear_busy stays 1 until both are done. Events that
                                              arrive meanwhile wait in the FIFOs and are counted after the clear.
                                              A FIFO that fills meanwhile loses further events as section 3.2 says.
                                              A clear requested while STATUS.clear_busy is 1 is refused or runs
                                              again; which of the two is free.
SPI readout during a clear                    Reads of the sum spectrum and histograms while STATUS.clear_busy is 1
                                              return 0 and take no slot.
Fitter against histogram updates              While the fitter holds a histogram its events skip it (SKIPPED).
Fitter against a clear                        No fit starts in the cycle of a clear request or while
                                              STATUS.clear_busy is 1, and a clear resets every histogram's event
                                              count, so a channel must count FIT_COUNT events again after it.
Host against fitter on GAIN or OFFSET         The host write wins in that cycle (section 5).
SPI access while the core is in reset         Ignored, section 6.2.
BIST against functional access                While BIST is active, events leaving the FIFOs are dropped and
                                              counted in EVENTS_DROPPED, reads of the spectrum and histograms return
                                              0, and no channel samples. After BIST the spectrum and histograms hold
                                              undefined data. Both are cleared by CMD.clear_spectrum before use.
Counter clear against acquisition             CMD.clear_counters clears REAL_TIME, LIVE_TIME, TRIGGERS, PILEUPS,
                                              EVENTS, LOST and OVER_RANGE of every channel at one core clock edge,
                                              in the third core cycle after the write is decoded, also while the
                                              channels acquire or a channel is in soft reset. OUT_OF_RANGE,
                                              SKIPPED, EVENTS_COUNTED and EVENTS_DROPPED clear one core cycle
                                              earlier. The samples that have reached the counts by that
                                              edge are cleared, and every later sample is counted. The first sample
                                              counted after the clear is decided between 6 core cycles before and
                                              20 core cycles after the rising edge of spi_sck that samples bit 0 of
                                              the CMD word, so a sample decided before the clear can still be
                                              counted after it. For OVER_RANGE, the first sample counted is taken
                                              in that window. The span of a trigger decided before the clear
                                              keeps its samples dead after it. The first sample counted can be
                                              found from REAL_TIME read after acquisition stops, which then sets
                                              LIVE_TIME and TRIGGERS. Each count crosses through synchronizers of
                                              its own, so on silicon the three can split one sample near the clear
                                              edge by one core cycle.
Read against a counter clear                  The register file serves one SPI word at a time, so no read is decoded
                                              in the cycle of a clear. A read decoded before the clear edge returns
                                              the old count.
Channel soft reset in mid-traffic             The channel stops sampling and its FIFO is emptied, and those events
                                              are discarded uncounted. Its events already in the lanes and banks are
                                              still counted. The samples in its pipeline are discarded (section
                                              3.3), and a decided sample whose count has not yet reached the core
                                              domain can be lost with them. Its counters are kept. After the reset
                                              it restarts as section 3.3 says, so its next 2k+m samples are dead.
Read against a channel soft reset             A read decoded in the cycle in which the soft reset is asserted, or
                                              while the channel is in reset, returns the count as it stands. The
                                              channel's counts do not change while it is in reset, except that
                                              CMD.clear_counters clears them, and they continue from the kept or
                                              cleared values after it.
Write to SHAPE during acquisition             The channel restarts, and the sample of the restart and the 6 samples
                                              before it are never decided (section 3.3).
============================================= ======================================================================
