.. ------------------------------------------------------------------
.. design_review.rst   Findings of the plan reviews and their fixes
.. ------------------------------------------------------------------

========================
Chukar-DPP design review
========================

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it. They
worked concrete cases through the plan, recomputed its budgets and reported only faults that they could show with a
failing case. The plan was then changed as the table states. Rows R1 to R11 come from the first review, rows R12 to
R14 from a second review of the changed plan, and rows R15 to R21 from a third review of the split ADC port, the
capture band's clock branch and the early SRAM clocks, and rows R22 to R30 from the time base ECO (specification,
section 10, and interface datasheet, section 3.4), R28 found while its definition was written, R30 by the bench run
time_base_restart and the others by a review of it. Rows R31 to R38 come from the spare cell plan (specification,
section 11): R31 to R37 from a review of the plan before the spare stage was written, by the plan's own author and by
no reviewer independent of it, R32 revised after the first build, and R38 from the first build's sign-off run. Rows
R39 to R46 come from a review of section 11 by a reviewer who had no part in the plan and read only the requirements
and the specification, after the first build. Rows R47 to R53 come from a review of the metal revision (specification,
section 12) by a reviewer who had no part in it and read the requirements, sections 11 and 12 and datasheet section
3.3, and worked its cases on the RTL and the release 1.3 netlist before the metal stage was written. Rows R54 to R59
come from a review of the 125 MHz grade (specification, section 13) by a reviewer who had no part in it and read the
requirements, the specification and the interface datasheet, and checked its figures against the grade's reports. That
review came after the grade's first layout build (Run grade-first), which took minutes, and not before it. Rows R60
and R61 are faults of the RTL of every release up to 1.5, found by directed trials on release 1.4's RTL after
release 1.5 and repaired in release 1.6 (specification, section 14). Every row
except R20, R53 and R56 is covered by the bench run (named by its +test argument, or by its part of a combined argument), model
test, assertion or sign-off check in its last column. For rows R31 to R46 these are checks of release 1.3, which Run
record-1.3 ran from a clean checkout, and of the metal revision of section 12, the first fix made through the spares,
which closes rows R34, R35, R39 to R43 and R45. Rows R44 (unused spare flip-flops keep their power-up value) and R46
(the window rule) stay open. The findings are listed below.

+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| Row | Failing case                             | Severity | Fix                                      | Covered by                     |
+=====+==========================================+==========+==========================================+================================+
| R1  | A read-and-clear of a word between an    | high     | Readout is read-only and takes a read    | bench run readout              |
|     | event's read and its write loses the     |          | slot. A clear is accepted only with      | (+test=readout), bench run     |
|     | event, or a later event writes its count |          | acquisition stopped and the back end     | clear (+test=clear)            |
|     | over the zero and counts it twice.       |          | empty, and read-and-clear is not         |                                |
|     |                                          |          | offered.                                 |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R2  | With delay line 2 set to m, a step rises | high     | Delay line 2 delays the first difference | bench run shaping              |
|     | over m samples to m times its height     |          | by k + m, with k + m at most 255.        | (+test=shaping) at two         |
|     | instead of over k samples to k times.    |          |                                          | settings, one with m = 0,      |
|     |                                          |          |                                          | against the reference model    |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R3  | After a reset or a change of k or m,     | high     | A restart clears the sums and forces     | gate-level simulation in       |
|     | stale or random words in the delay lines |          | each line's output to zero until the     | sign-off from random and       |
|     | leave a permanent offset in the running  |          | line has been written through once.      | all-ones memory, bench run     |
|     | sums.                                    |          |                                          | shaping (+test=shaping)        |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R4  | BIST started after reset with acq_gate   | high     | The synchronized BIST enable is ORed     | bench run bist (+test=bist)    |
|     | low finds every root gate closed, so no  |          | into every root gate's enable.           | right after reset, on RTL and  |
|     | macro is clocked and no engine reports   |          |                                          | the final netlist              |
|     | done.                                    |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R5  | A delay of 256 samples reads the word    | medium   | A line holds 1 to 255 samples, and the   | assertion in the delay-line    |
|     | that is written on the same edge, which  |          | register file refuses SHAPE values       | wrapper, bench run shaping at  |
|     | the macro leaves undefined.              |          | beyond that.                             | the largest k and k + m        |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R6  | A reset synchronizer on spi_sck releases | high     | The framing logic is reset while         | bench run resets               |
|     | only after two edges of the first frame, |          | spi_cs_n is high and released by its     | (+test=resets)                 |
|     | so a first write lands two bits off at a |          | fall, timed as recovery against SCK.     |                                |
|     | wrong register.                          |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R7  | A read-and-clear zeroes words that a     | high     | Removed with R1, since a readout no      | bench run readout, which cuts  |
|     | frame cut short never sends.             |          | longer changes the spectrum.             | a frame mid-word and then      |
|     |                                          |          |                                          | reads the whole spectrum       |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R8  | A channel gate that closes while a macro | medium   | A root gate closes only after its unit   | bench run idle (+test=idle)    |
|     | enable is still high leaves the enable   |          | has dropped every macro enable.          | with the idle-enable script    |
|     | asserted through the whole idle period.  |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R9  | With MISO launched at the last address   | medium   | A dummy byte follows the address, and    | bench run readout at 25 MHz    |
|     | bit, data leave before the core has      |          | the next word is fetched while one is    | with the SCK phase moved       |
|     | fetched them.                            |          | shifted out.                             | against core_clk               |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R10 | A bank gate enabled from the queue state | medium   | The bound is at most ten cycles with no  | latency assertion, bench run   |
|     | adds a cycle, and an event waiting for   |          | stage to spare, and the bank gate's      | lanes (+test=lanes) on RTL     |
|     | its read slot is counted after eleven    |          | enable is loaded in stage D.             | and the final netlist          |
|     | cycles.                                  |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R11 | A limit of 1.6% read as a scale of power | low      | The IR check runs at full-load power     | sign-off IR check on the final |
|     | would pass a grid that drops 2.5% at     |          | with a limit of 1.6% per rail.           | layout                         |
|     | 1.25 times full load.                    |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R12 | After a restart events are blocked for k | high     | Fixed in the specification, with no      | bench run shaping              |
|     | + m samples, while the filter settles    |          | trigger and no baseline update before    |                                |
|     | only after 2k + m.                       |          | sample 2k + m.                           |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R13 | A spectrum clear overlaps events popped  | high     | A clear is accepted only with the back   | bench run clear                |
|     | at its start and events that arrive      |          | end empty and no histogram held by the   | (+test=clear), with the        |
|     | after acquisition restarts.              |          | fitter. It stops FIFO pops until it      | histograms checked after the   |
|     |                                          |          | ends, writes one word per bank each      | clear, bench run calibration   |
|     |                                          |          | cycle for 512 cycles, and clears the     | (+test=calibration) for a      |
|     |                                          |          | four histograms in the same time.        | clear refused during a fit     |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R14 | rst_n released during an SPI frame lets  | high     | Two spi_sck flip-flops mark the start of | bench run resets               |
|     | the framing logic decode the rest of     |          | a frame and a frame cut by rst_n low.    | (+test=resets)                 |
|     | that frame from its middle.              |          | The rest of a cut frame is ignored, and  |                                |
|     |                                          |          | the cut flag clears at the first edge of |                                |
|     |                                          |          | the next frame.                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R15 | Counted without a driver on adc_dco and  | high     | Section 8.2 states that sign-off drives  | sign-off slack check, hold in  |
|     | without the 5% derates, the slow-corner  |          | adc_dco and the data pins alike with     | func and bist at the slow      |
|     | hold at the ADC pins reads 0.00 ns       |          | sg13g2_buf_4 and applies the derates,    | corner; make adc-window (Run   |
|     | (rising-edge captures) and -0.12 ns      |          | and gives the terms of the timed layout. | signoff-closure)               |
|     | (falling-edge captures), and a slower    |          | The falling-edge captures get about 1.1  |                                |
|     | DCO edge at the pin delays the falling-  |          | ns of delay at each pin. The board must  |                                |
|     | edge clock further.                      |          | keep the DCO edge within 0.4 ns at the   |                                |
|     |                                          |          | pin.                                     |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R16 | With the bank gate enabled from stage    | high     | Section 5 now lists each root gate's     | RTL assertion on the bank gate |
|     | D's bank bits alone, the last event of a |          | whole enable as the RTL has it: a bank   | enable; bench runs readout     |
|     | run, a readout after acquisition stops   |          | gate also opens for a lane that holds an | (+test=readout), clear         |
|     | and a clear while stopped get no bank    |          | event, a queue or pipeline not empty, a  | (+test=clear) and workload     |
|     | clock and never finish.                  |          | waiting readout and a clear; the         |                                |
|     |                                          |          | histogram and channel core gates open    |                                |
|     |                                          |          | for host reads, busy histograms and      |                                |
|     |                                          |          | clears.                                  |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R17 | The SRAM clock lead of 0.45 ns does not  | medium   | Section 8.7 gives the lead as it comes   | sign-off slack check, hold at  |
|     | match the insertion table, and at 0.45   |          | out against the flip-flops' mean (0.9 to | every corner; SRAM-input delay |
|     | ns the slow-corner hold of an SRAM       |          | 1.1 ns for the core_clk macros, 0.3 to   | cells counted in Run signoff-  |
|     | address pin (0.93 ns) fails by 0.17 ns.  |          | 0.8 ns for the delay lines) and states   | closure                        |
|     |                                          |          | that the hold repair on the routed       |                                |
|     |                                          |          | layout adds the rest where a pin's hold  |                                |
|     |                                          |          | time exceeds its lead.                   |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R18 | The requirements plan four lanes. The    | medium   | Two lanes are kept, within the accepted  | bench run workload             |
|     | specification freezes two without a      |          | two to four, for the throughput margin   | (+test=workload) at two lanes; |
|     | reason, and calls the estimate 16% low   |          | and the smaller chip, and section 1 says | sign-off size check            |
|     | where the count is 16% above it.         |          | so. The size figure is worded correctly. |                                |
|     |                                          |          | Four lanes would start at about 54% on   |                                |
|     |                                          |          | the fixed outline.                       |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R19 | spi_miso's 10 pF exceeds its pad's       | medium   | The pad pins that face the board are     | sign-off electrical check,     |
|     | Liberty limit (2.63 pF at the slow       |          | held to their delay tables' range under  | every pad pin within range in  |
|     | corner), and the scan outputs' load and  |          | [[timing.macro_pin]]. Section 6 states   | Run signoff-ports              |
|     | strobe in shift are not stated.          |          | the board's, probe's and tester's loads  |                                |
|     |                                          |          | (jtag_tdo 5 pF, tester 2 pF), section 9  |                                |
|     |                                          |          | the tester's strobe.                     |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R20 | rst_n falling just after a write edge    | low      | Section 4 states that the word written   | none; the case is not          |
|     | clears the macro's address and enable    |          | in the cycle in which rst_n falls is     | simulated                      |
|     | registers inside its hold window and can |          | undefined, and that the host clears the  |                                |
|     | corrupt that word, against the rule that |          | spectrum after every reset. The RTL is   |                                |
|     | the macros keep their contents.          |          | not changed after freeze.                |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R21 | Several figures disagree: the over-range | low      | Corrected in sections 1.1, 5, 8.2 and    | specification text; sign-off   |
|     | pad is said to be captured on both       |          | 8.7: over-range on the rising edge only, | clocks check (88 listed        |
|     | edges, the band's lead is given as about |          | the band's insertion per edge in the     | registers)                     |
|     | 2 ns, the enable slack points to a table |          | table of section 8.7, the enable slack   |                                |
|     | without it, two pad delays are given     |          | there, pad delays with their             |                                |
|     | without their input transitions, the     |          | transitions, the -55 C SRAM view named,  |                                |
|     | fast SRAM view's temperature is not      |          | and the shift wording.                   |                                |
|     | named, and shift mode is said to time    |          |                                          |                                |
|     | capture paths.                           |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R22 | A run's last samples are decided up to 7 | medium   | None in the logic: the gates stay open   | bench run time_base            |
|     | periods after the stop, and section 5    |          | 15 adc_dco periods after the shaper's    | (+test=time_base): REAL_TIME   |
|     | closed the core gate with acquisition,   |          | last sample. Section 5 now says so.      | grows by F-E-2 at every stop   |
|     | so REAL_TIME would read 6 or 7 short 1   |          |                                          |                                |
|     | us after the stop.                       |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R23 | The counters wrap after 85.9 s, so a 100 | medium   | Section 3.4 of the datasheet gives the   | model tests of the wrap at     |
|     | s run at 1 Mcps gives LIVE_TIME / S =    |          | wrap period and has the host read at     | 2^32                           |
|     | 4.39 and a negative rate.                |          | shorter intervals and add the            |                                |
|     |                                          |          | differences modulo 2^32.                 |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R24 | A clear during a channel's soft reset    | low      | The clear acts on a channel in soft      | bench run                      |
|     | had two outcomes in the datasheet's      |          | reset, and the soft reset row says so.   | time_base_soft_clear: the      |
|     | section 9.                               |          |                                          | channel's nine counts before,  |
|     |                                          |          |                                          | during and after its soft      |
|     |                                          |          |                                          | reset, and the others from the |
|     |                                          |          |                                          | clear, exact                   |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R25 | The clear row left out OUT_OF_RANGE,     | low      | Listed, with their clear one core cycle  | bench run clear_row: every     |
|     | SKIPPED, EVENTS_COUNTED and              |          | earlier.                                 | count of the row nonzero, 0    |
|     | EVENTS_DROPPED.                          |          |                                          | after a clear, exact after a   |
|     |                                          |          |                                          | clear in acquisition; the one  |
|     |                                          |          |                                          | cycle is not seen at the pins  |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R26 | TRIGGERS and REAL_TIME cross through     | low      | The clear row no longer promises an      | bench run time_base, exact in  |
|     | synchronizers of their own, so on        |          | exact split on silicon; simulation stays | simulation                     |
|     | silicon a sample near a clear edge can   |          | exact.                                   |                                |
|     | land on either side in one and not the   |          |                                          |                                |
|     | other.                                   |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R27 | A restart or a new run within 7 periods  | low      | Section 3.3 states that a restart        | bench run time_base_restart:   |
|     | of a stop met the draining samples with  |          | discards the draining samples and that   | gaps of 1 to 30 periods, a     |
|     | no stated outcome, and so did the end of |          | the end of BIST restarts an acquiring    | SHAPE write after the stop and |
|     | BIST while acquiring.                    |          | channel.                                 | the end of BIST                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R28 | TRIGGERS / LIVE_TIME, as the change      | medium   | Section 3.4 gives the rate from the live | calculation in section 3.4;    |
|     | request has the host use it, reads r     |          | fraction and states the short-run bias.  | the model tests cover the      |
|     | e^(r(k+m)), 60% high at 1 Mcps and k+m = |          |                                          | counts, not the estimator      |
|     | 24.                                      |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R29 | Section 10 gave the cell target as 2,051 | low      | Section 10 words the target as a bound,  | sign-off frozen, goals and     |
|     | plus about 950 against at most 3,000,    |          | states the 16-bit decode and the proof   | equiv checks                   |
|     | and did not say how the read cone        |          | against the patched RTL.                 |                                |
|     | decodes or what equivalence proves.      |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R30 | A new run that starts within 22 periods  | low      | None in the logic (release 1.1           | bench run time_base_restart:   |
|     | of a stop takes x[0] at E+3, one sample  |          | behaviour). Section 3.3 states the start | exact counts on both sides of  |
|     | early, because the channel's clock still |          | for each gap: E+3 up to 22 periods,      | each boundary                  |
|     | runs; section 3.3 gave E+4 for every     |          | either at 23, E+4 from 24.               |                                |
|     | start.                                   |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R31 | One sg13g2_tielo for a group's 58 low    | medium   | Eight sg13g2_tielo and one sg13g2_tiehi  | spare stage log (tie loads by  |
|     | inputs drives 58 loads against the kit's |          | a group, none with more than 8 loads.    | group), sign-off fanout check  |
|     | fanout limit of 8, and the electrical    |          |                                          |                                |
|     | check fails.                             |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R32 | A group placed in the middle of the      | medium   | Each group moves to the nearest point    | scripts/spare_distance.py on   |
|     | channel inside a delay-line stack, which |          | with free sites for twice the group in   | the release 1.3 DEF (spread of |
|     | the delay-line registers fill, spreads   |          | the 100 um square around it, and the     | each group, largest distance   |
|     | its cells over up to 250 um of the       |          | stack groups sit at an end of the        | at most 450 um)                |
|     | channel, and a fix there wires across    |          | channel. Every group's cells lie within  |                                |
|     | that length.                             |          | 156 um of its centre.                    |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R33 | The spare flip-flops' tied clocks count  | low      | Stated in section 11.4. The share stays  | make check-gating on the       |
|     | as ungated: at four flip-flops in each   |          | above the 92% target, and a fix that     | release 1.3 layout             |
|     | of 18 groups the share behind clock      |          | clocks a spare from a gated leaf counts  |                                |
|     | gates falls from 95.9% to 95.1%.         |          | it as gated.                             |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R34 | A fix that hangs a spare flip-flop on a  | medium   | Section 11.3 takes the nearest leaf with | spare stage log (clock leaves  |
|     | clock leaf with 8 sinks breaks the       |          | fewer than 8 sinks, and the spare stage  | by group); timing of the metal |
|     | fanout limit, and a new leaf driver from |          | logs that leaf and its distance for each | revision (specification,       |
|     | a spare buffer adds skew to its          |          | group and clock.                         | section 12.4) with make        |
|     | neighbours.                              |          |                                          | clock-trees at its new leaves  |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R35 | A later ECO's repair_design removes or   | medium   | Every spare cell and tie net is marked   | spare stage log (dont_touch    |
|     | buffers spare cells whose outputs are    |          | dont_touch once its pins are joined, and | counts); metal stage summary   |
|     | open, and its hold repair pads the tie   |          | section 11.3 has a fix clear the mark on | (no free spare unmarked) and   |
|     | nets. Marked dont_touch, on the other    |          | what it changes and set it again.        | sign-off frozen of             |
|     | hand, a spare takes no new connection,   |          |                                          | chukar-metal                   |
|     | so a fix that does not clear the mark    |          |                                          |                                |
|     | stops.                                   |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R36 | The detailed router rips up and wires    | low      | The goal allows 500 nets routed again,   | sign-off goals; spare stage    |
|     | again neighbouring nets beside new pins, |          | and the stage logs the tie nets that it  | log                            |
|     | so a goal of exactly the 162 tie nets    |          | routed.                                  |                                |
|     | fails a correct layout.                  |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R37 | Spare flip-flops with SCE tied low in a  | high     | The spare flip-flops stay out of the     | make check-scan-flush on the   |
|     | scan chain would capture 0 on every      |          | chains, and the stage copies the chain   | release 1.3 layout             |
|     | shift and break every chain that holds   |          | list of release 1.2 unchanged.           |                                |
|     | one.                                     |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R38 | The first build of the stage rewired 389 | low      | The groups take only sites clear of the  | sign-off goals                 |
|     | neighbouring nets beside the new pins,   |          | start layout's Metal1 signal wires and   | (nets_rerouted); the two DEF   |
|     | mostly by a few Metal2 and Metal1        |          | vias, with a halo of 0.24 um (section    | files: 257 nets routed again,  |
|     | segments, and routed 551 nets again      |          | 11.2). The goal stays at 500, as set     | 95 of them neighbours          |
|     | against the bound of 500, which allowed  |          | before the first run.                    |                                |
|     | 338 neighbours.                          |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R39 | A fix's clock leaf is chosen by distance | high     | Section 11.3 requires the leaf to sit    | spare stage log; the metal     |
|     | and room alone, so a host-written        |          | under the gate of the registers that the | revision, whose late           |
|     | register bit can land behind the status  |          | fix works with, and the stage's log      | flip-flops sit on the ungated  |
|     | side's gate, or a channel 1 counter bit  |          | lists the nearest leaf with at most 5    | root beside the synchronizer   |
|     | behind channel 0's adc_dco gate, and     |          | sinks under each clock gate within 300   | (section 12.4)                 |
|     | never load.                              |          | um of every group.                       |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R40 | Joining a leaf with 7 sinks and a spare  | medium   | Section 11.3 now joins only leaves with  | sign-off slew and hold of      |
|     | up to 120 um away repeats the 157 ps     |          | at most 5 sinks and feeds a spare buffer | chukar-metal; make clock-trees |
|     | clock slew of eight spread-out sinks     |          | only from a parent net with fewer than 8 | with CLOCK_GROUPS at the new   |
|     | seen in the ECO, and the spare buffer's  |          | loads.                                   | leaves                         |
|     | parent net has no rule for room.         |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R41 | One reset net per group serves several   | medium   | Section 11.3 names the SPI framing reset | spare stage log; the metal     |
|     | domains, and spi_sck and jtag_tck have   |          | and jtag_trst_n, and the stage's log     | revision's chip reset nets     |
|     | no reset synchronizer: a new SPI framing |          | lists the nearest reset net with room of | (section 12.4), bench runs     |
|     | flop on the core reset is not cleared by |          | each reset tree within 300 um, by the    | resets and                     |
|     | spi_cs_n.                                |          | synchronizer or port at its top.         | time_base_soft_clear on the    |
|     |                                          |          |                                          | revised RTL, check-reset-x     |
|     |                                          |          |                                          | reading the late flip-flops    |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R42 | A new readable register bit ORed into    | medium   | Section 11.3 states the read path's      | sign-off setup of chukar-metal |
|     | the SPI read data adds about 0.5 ns on   |          | budget. The metal revision's readable    | at spi_acknowledge_data[1]     |
|     | the chip's worst path (+0.56 ns at       |          | bit, ID bit 1, enters on a NAND input    |                                |
|     | sign-off).                               |          | with 2 ns of slack (section 12.5), so no |                                |
|     |                                          |          | spare beside the read data register was  |                                |
|     |                                          |          | needed.                                  |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R43 | Nothing holds the next fix to metal      | medium   | Section 11.3 now gives the fix's frozen  | sign-off frozen (base layers   |
|     | only: a repair that sizes or buffers, or |          | targets against the release 1.3 DEF: no  | kept, no exception) and goals  |
|     | an antenna diode, adds cells and needs   |          | cell added, removed, resized or moved,   | of chukar-metal                |
|     | new base masks.                          |          | fillers included.                        |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R44 | With CLK tied low and RESET_B tied high, | low      | Section 11.1 says so. The metal revision | check-reset-x on the metal     |
|     | a spare flip-flop keeps its power-up     |          | joins RESET_B of each spare flip-flop    | layout reading the eight late  |
|     | value, so it does not hold 0.            |          | that it uses to a reset net (section     | flip-flops, and failing on an  |
|     |                                          |          | 12.4). Unused spare flip-flops still     | unused spare, which reads X    |
|     |                                          |          | keep their power-up value (open).        |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R45 | The rule that a functional spare         | low      | Section 11.3 now takes both out, as      | make check-scan-flush on the   |
|     | flip-flop joins its tree's chain has no  |          | section 9 does.                          | metal layout, whose chains are |
|     | exception for the TAP or for             |          |                                          | those of release 1.3           |
|     | synchronizer stages, which section 9     |          |                                          |                                |
|     | keeps out.                               |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R46 | The window rule counts free sites, not   | low      | Window rule: open, stated in section     | spare_distance.py with a       |
|     | runs as wide as the widest cell, so the  |          | 11.2; the rule is not yet changed.       | spread per group               |
|     | register file group spreads to 156 um;   |          | Counters: section 7.2 now places them    |                                |
|     | and sections 7.2 and 11.2 disagree on    |          | in the gap between the stacks of         |                                |
|     | where the core_clk counters lie.         |          | channels 1 and 2, as a one-off query of  |                                |
|     |                                          |          | the flop places in the first spare       |                                |
|     |                                          |          | build's DEF found them.                  |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R47 | The ID mux select taken from the decode  | high     | The select is net _28434_, the decode    | sign-off equiv and gatesim of  |
|     | of address bits 7:0 (_02665_) sets read  |          | ANDed with the DECODE state and with     | the metal layout against the   |
|     | data bit 1 on every read whose low       |          | address bits 15:8 at 0, high only in the | RTL with all three patches     |
|     | address byte is 0: sum spectrum bin 0 at |          | cycle that reads address 0 (section      |                                |
|     | 0x1000 reads its count plus 2, histogram |          | 12.2).                                   |                                |
|     | bins 0 and 256 likewise, and the         |          |                                          |                                |
|     | unmapped 0x0100 reads 0x00000002.        |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R48 | The ID bit 1 path keeps about +0.45 ns   | low      | The mux left the D pin, where the first  | sign-off setup, func mode,     |
|     | (0.851 ns less 0.4 ns), below the chip's |          | build's flow timing gave +0.143 ns, for  | slow corner, at                |
|     | worst path of +0.562 ns, while section   |          | input D of the NAND gate that forms bit  | spi_acknowledge_data[1] and    |
|     | 12.5 said it stays above it.             |          | 1's register read term (2.26 ns of       | [13]                           |
|     |                                          |          | slack), so bit 1 keeps its slack and the |                                |
|     |                                          |          | worst path stays bit 13 (section 12.5).  |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R49 | A run started by CTRL.enable with        | low      | Datasheet section 3.3 states that the    | datasheet section 3.3; not     |
|     | acq_gate already high starts one period  |          | E+4 rule holds for starts by acq_gate. A | tested, since no edge is       |
|     | early after a short stop, since the late |          | start by CTRL.enable crosses from the    | specified                      |
|     | flip-flops follow acq_gate only (release |          | SPI clock and has no pin edge to be      |                                |
|     | 1.3 behaves the same).                   |          | timed against; no logic change.          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R50 | The second Metal2 fill pass works on 800 | low      | Section 12.7 allows a fill change in a   | make metal-fill on the metal   |
|     | um windows, so a changed wire can change |          | tile without a changed wire only in a    | layout                         |
|     | its fill in tiles that hold no changed   |          | second-pass window that holds one, and   |                                |
|     | wire, and the fill claim of section 12.7 |          | make metal-fill checks that rule.        |                                |
|     | fails.                                   |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R51 | Section 12.3 says 14 spare cells, while  | low      | Corrected to 15.                         | metal stage summary (spares    |
|     | its table lists 15.                      |          |                                          | used)                          |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R52 | Section 12.6 took the later clock of the | medium   | Section 12.6 corrected. The timing run   | sign-off hold, fast corner;    |
|     | gated shaper registers as hold margin,   |          | reports hold from the second late flip-  | make clock-trees with          |
|     | while it costs margin: the release 1.3   |          | flop into the take_next registers in     | CLOCK_GROUPS at the new leaves |
|     | path from the synchronizer into          |          | func and shift mode at the fast corner,  |                                |
|     | acquiring has +0.111 ns of hold at the   |          | and a miss is mended by spare buffers.   |                                |
|     | fast corner.                             |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R53 | The unscanned late flip-flops drive the  | low      | Stated in section 12.4 as a known loss.  | none (listed)                  |
|     | mux select, so the take gate of each     |          | The project sets no coverage target that |                                |
|     | channel is controlled in scan test only  |          | it misses.                               |                                |
|     | through two capture cycles from the      |          |                                          |                                |
|     | synchronizer, and its faults lose        |          |                                          |                                |
|     | coverage.                                |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R54 | At section 11's group places the grade's | medium   | Two named places move for the grade      | make grade-spare-distance in   |
|     | flip-flops lie up to 465 um from their   |          | (section 13.6): channel01_gap to (1008,  | make signoff (431 um)          |
|     | nearest spare group (channel 0's history |          | 380) and channel1_stack to (1250, 660).  |                                |
|     | registers at the foot of the core), above|          | spare-distance joins section 9.1.        |                                |
|     | the 450 um of section 11.2.              |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R55 | The datasheet and integration notes give | medium   | Both documents give the grade's core_clk | bench runs registers and resets|
|     | core_clk at 115 MHz and release 1.4's    |          | of up to 125 MHz and its own scan chain  | (ID, IDCODE) on the grade's    |
|     | scan chains, while the grade's chains    |          | table. The grade keeps release 1.4's ID  | RTL; check-scan-flush on the   |
|     | are stitched again (chains 0 to 3 of 734 |          | and IDCODE, so a tester or host cannot   | grade's netlist with its own   |
|     | flip-flops, 7,913 in all), and ID and    |          | tell the grades apart: the integration   | chain file                     |
|     | IDCODE are the same, so a release 1.4    |          | notes state that the scan program is     |                                |
|     | scan program fails on a grade part.      |          | chosen by the package marking.           |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R56 | Section 13.5 said that the synchronizers'| low      | Section 13.5 corrected. The stitching is | sign-off crossings (no chain   |
|     | first stages stay out of the chains, but |          | that of every release and is kept for    | ends on a first stage); no     |
|     | every data synchronizer stage is scanned,|          | the grade. No settling-time or MTBF      | figure for the settling time   |
|     | and stitching by place hangs up to 1,040 |          | figure is derived for the first stages,  | (listed)                       |
|     | um of wire on a first stage's output     |          | which stays open.                        |                                |
|     | (channel 3, real time Gray sync), which  |          |                                          |                                |
|     | shortens its settling time at 8.0 ns.    |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R57 | Section 13.4 compared the grade's cell   | low      | Section 13.4 compares like with like and | make utilization on the grade  |
|     | area with the release 1.1 netlist and so |          | states why the band governs on the fixed |                                |
|     | laid the growth on the shorter period;   |          | die.                                     |                                |
|     | release 1.4's RTL at 8.695 ns has only   |          |                                          |                                |
|     | 0.1% less.                               |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R58 | The class table of section 13.1 left out | low      | Row added, both placement figures given, | make grade-classes; the flow's |
|     | the other core_clk paths (+0.611 and     |          | section 13.2 reworded.                   | reports after placement        |
|     | +0.972 ns), section 13.3 gave only the   |          |                                          |                                |
|     | core_clk figure of the placement (the    |          |                                          |                                |
|     | worst path is -0.121 ns, an spi_sck      |          |                                          |                                |
|     | recovery check), and section 13.2 spoke  |          |                                          |                                |
|     | of a lead under ideal clocks.            |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R59 | Section 13.7 scaled all core_clk dynamic | low      | Restated with bounds: idle at most 11.9% | make check-power on the grade's|
|     | power by 8.7%, while data activity       |          | and one channel at most 36.7% of full    | layout in make signoff         |
|     | follows the event rate, so both power    |          | load.                                    |                                |
|     | ratios rise.                             |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R60 | Channel settings written while adc_dco   | high     | The level loaded last returns through a  | make check-repair, run         |
|     | is stopped were lost in pairs: the core  |          | synchronizer, and a toggle flips again   | settings_stopped (fails        |
|     | side flipped the SHAPE or threshold      |          | only once it has come back; a write made | without the repair)            |
|     | toggle on each write with no             |          | meanwhile is announced then              |                                |
|     | acknowledge, so two writes brought it    |          | (specification, sections 8.4 and 14).    |                                |
|     | back to the level last loaded and the    |          |                                          |                                |
|     | channel kept its old values, while the   |          |                                          |                                |
|     | registers read back the new ones.        |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R61 | Five assertions of the lanes, banks,     | low      | Each assertion's antecedent asks that    | make check-repair, run         |
|     | histograms and sum spectrum read up to   |          | the core reset was high at every cycle   | reset_pulses (fails without    |
|     | six cycles back with $past, so after an  |          | that it reads back.                      | the repair)                    |
|     | rst_n pulse of 10 to 20 ns pop_to_queue  |          |                                          |                                |
|     | failed on a pop from before the reset.   |          |                                          |                                |
+-----+------------------------------------------+----------+------------------------------------------+--------------------------------+
