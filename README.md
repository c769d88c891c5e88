<!-- ------------------------------------------------------------------
  README.md   Chukar-DPP chip implementation
------------------------------------------------------------------- -->

# Chukar-DPP

Chukar-DPP is a four-channel digital pulse processor for silicon-drift X-ray fluorescence detectors, built as a full
chip in IHP SG13G2 at 115 MHz. It captures one quad 14-bit DDR ADC at 50 MS/s, shapes each channel with a
trapezoidal filter on two-port delay-line SRAMs, rebins the events with calibrated gain, offset and dither, and
accumulates them into a 2,048-bin sum spectrum that a host reads over SPI. It replaces the FPGA pulse processor of
existing four-element spectrometer boards and keeps their ADC pinout: 64 pads, 14 SRAM macros and about 37,000
synthesized cells.

![Routed chip](runs/layout.png)

This is release 1.0 of the chip ([release record](runs/release-1.0.rst)). It is not signed off: the full sign-off run
gave SIGNOFF OPEN, with every check of the design passed and three checks open on the rows of
[signoff/pending](signoff/pending), and the release run, which allows nothing to be open, gave SIGNOFF FAIL on those
three and on the record of the previous layout's figures. The targets of the specification are listed below against
the results of Run signoff-closure, which built the chip from a clean checkout of commit 0822cc3 to GDS (later commits
change documents, records and the clock tree report only) and ran the sign-off command and the project's own checks on
it. Each run is described in [runs/](runs/index.rst).

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Clock, all modes and corners | 115 MHz at slow 1.08 V 125 C | setup +0.886 ns (func, slow), hold +0.040 ns (func, fast); met in func, shift and bist at every corner | signoff-closure, 0822cc3 |
| Cells | about 37,000 planned (specification, section 1) | 37,028 synthesized at N_LANES = 2, 46,394 placed | signoff-closure, 0822cc3 |
| Throughput | 3,960 kcps (4 x 1 Mcps, 1% loss) | 3,996 kcps, no event lost | signoff-closure, 0822cc3 (bench run workload) |
| Idle standard-cell power | at most 15% of full load | 10.7% (2.36 of 22.11 mW) | signoff-closure, 0822cc3 |
| One channel acquiring | at most 40% of full load | 37.2% | signoff-closure, 0822cc3 |
| Flops behind clock gates | at least 92% | 95.7% | signoff-closure, 0822cc3 |
| SRAM enables in idle | none in any cycle | none, on all 14 macros | signoff-closure, 0822cc3 |
| Static IR drop | 2% per rail at 1.25 times full load, checked as 1.6% at full load | VDD 0.67%, VSS 0.31% at full load; 0.87% on VDD and 0.34% on VSS at 1.25 times full load ([maps](runs/ir_vdd_1p25.png)) | signoff-closure, 0822cc3 |
| Bench coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches; mutants 90% and 85% (control) | signoff-closure, 0822cc3 |
| LVS | clean | clean, 28 of 28 items | signoff-closure, 0822cc3 |
| DRC | clean | no marker, 863 rules of the kit's decks | signoff-closure, 0822cc3 |
| Die area | at most 6,795,500 um2 | 3,790 x 1,793 um = 6,795,470 um2 | signoff-closure, 0822cc3 |
| Starting utilization | 52% | 51.9% on the fixed outline, 55.2% final | signoff-closure, 0822cc3 |

## Status

The RTL is frozen (specification, section 7.4), and the outline is fixed from the frozen netlist: die 3,790 x 1,793
um, core 3,069.6 x 1,069.74 um (283 rows), starting utilization 51.9% (specification, section 7.1). Since the freeze
the RTL changed once, at the chip top: the ADC data port was split by direction into adc_data_in[19:0] and
adc_data_io[7:0], on a sign-off report that counted the input-only pins as outputs, and the bidirectional part is
numbered from 0 because the two-state simulator misread it otherwise ([Run
signoff-closure](runs/signoff-closure.rst)).

Closed in this release: every check of the design passes but the three open ones below, timing in every mode and
corner among them, the port budgets of the JTAG pins and of the tester are constrained as the locked limits give them,
hold repair buys 918 cells where the previous layout bought 2,784, the ADC capture band has its own clock branch and
the SRAM clocks lead their registers (specification, sections 8.2 and 8.7), and the hand-off views are built by `make
handoff` (integration notes, section 7).

CI checks every landing with `make ci` in about 6 minutes, coverage and mutants included. `make signoff RECORD=1` took
95.5 minutes from a clean checkout in Run signoff-closure: the layout to GDS 11.7, the sign-off command 77 (most of it
DRC) and the project's own checks 7. All of the project's checks passed.

Open items, each with its figure and reason in [signoff/pending](signoff/pending):

- the eight bidirectional pins adc_data_io[7:0], which the sign-off command counts as outputs without an output delay
  and a load in func and bist, where test_mode holds their pads' output enable off and the locked limits give them no
  output budget; disabling the pads' output arcs changed nothing (tool row). The flow's own constraint check
  (flow/check.tcl, run in CI) stands in, skipping ports that no cell drives in a mode;
- the shift-mode driver, which the locked limits leave out while the check requires one and refuses any that no
  limit names (a gap of the limits);
- the capacitance at jtag_tdo in every mode and at the scan outputs in shift, where the check adds the pad pin's own
  0.21 to 0.25 pF to the locked 10 pF board load, against delay tables that end at 10 pF in every three-state and
  bidirectional pad cell of the kit (tool row). The board load alone is within the tables.

The RTL testbench run in the project's four-state simulator ends with exit status 1, because four RTL assertions fire
at the first core_clk edge while the core reset is still unknown, and the bench has no timescale there, so core_clk
runs at 8.0 ns; the sign-off command runs the bench in its two-state simulator, where it passes.

## Documents

- [Specification](doc/plan.rst): function, clocks and modes, resets, pinout, floorplan, budgets.
- [Interface datasheet](doc/interface.rst): pins, registers and ordering rules, enough to verify the chip from.
- [Design review](doc/design_review.rst): the review findings, their fixes and the tests that cover them.
- [Integration notes](doc/integration.rst): board, supplies, power-up, clocks, test access, hand-off views, open items.
- [Runs](runs/index.rst): one line per layout run, and a record of each run that decided something.

## Building

The build needs the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, OpenROAD with its flow scripts at `$FLOW_HOME`,
KLayout, Verilator, Python 3 with pytest, and the synthesis, place-and-route, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), which also gives their versions and the step that each runs. Sign-off is the
`signoff` command installed on the build machine, configured in `signoff/`; the project writes no check of its own
where that command judges.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, bench with mutants, flow through placement, floorplan and scan check, equivalence of the placed core and of the synthesized chip, early sign-off |
| `make synth place cts route eco final` | the flow by stage, each restarting from the stage whose inputs changed; `eco` is the hold repair on the routed layout |
| `make signoff` | every result from a clean checkout to GDS, then the sign-off command and the project's own checks; with `RECORD=1` the sign-off command also writes its figures to runs/signoff.csv |
| `make check-floorplan check-gating check-power check-reset-x check-scan-flush check-bist ir-maps ir-scaled utilization clock-trees adc-window` | the project's own checks |
| `make handoff` | the hand-off views in build/handoff/: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode, and the check of the models' port timing (integration notes, section 7) |

Built files go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the chip, one module per file; `chukar` is the pad ring, `chukar_core` the core |
| `tb/` | self-checking top-level testbench, eleven runs selected by `+test=NAME` |
| `model/`, `tests/model/` | reference model of the data path in Python, and its tests |
| `constraints/` | SDC by mode (func, shift, bist), split by clock and interface |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts, settings by stage |
| `scripts/`, `tests/` | the project's own checks, their harnesses and bad inputs |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | run table, run records, layout pictures and report excerpts |
