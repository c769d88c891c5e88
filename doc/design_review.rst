.. ------------------------------------------------------------------
.. design_review.rst   Findings of the plan reviews and their fixes
.. ------------------------------------------------------------------

========================
Chukar-DPP design review
========================

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it. They
worked concrete cases through the plan, recomputed its budgets and reported only faults that they could show with a
failing case. The plan was then changed as the table states. Rows R1 to R11 come from the first review and rows R12
to R14 from a second review of the changed plan. Each row is covered by the bench run (named by its +test argument),
assertion or sign-off check in its last column. The findings are listed below.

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
