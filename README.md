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

The targets of the specification and the results measured so far are listed below, each with the run in
[runs/](runs/index.rst) that gave it. The design is not signed off. The second full sign-off run (run signoff-second,
clean checkout of commit b6d6d16) broke no rule of the kit and passed every check of its own design; it leaves open
only the items in [signoff/pending](signoff/pending), where the locked limits give no budget or the sign-off command
misreads the inout ADC bus. Its verdict was FAIL only because two pending rows for DRC no longer matched any failure.
With them removed, the sign-off command ran again on the same build (commit 38649ea) and gave SIGNOFF OPEN: 27
checks passed, DRC and record among them, and electrical, sdc and constrained stayed open.

| Item | Target | Measured | Run |
|---|---|---|---|
| Clock, all modes and corners | 115 MHz at slow 1.08 V 125 C | setup +1.185 ns (func, slow), hold +0.045 ns (func, fast); met in func, shift and bist at every corner | signoff-second |
| Cells | about 32,000 | 36,891 synthesized at N_LANES = 2, 48,898 placed | signoff-second |
| Throughput | 3,960 kcps (4 x 1 Mcps, 1% loss) | 3,996 kcps, no event lost | signoff-second (bench run workload) |
| Idle standard-cell power | at most 15% of full load | 12.6% (2.78 of 22.02 mW) | signoff-second |
| One channel acquiring | at most 40% of full load | 35.5% | signoff-second |
| Flops behind clock gates | at least 92% | 95.7% | signoff-second |
| SRAM enables in idle | none in any cycle | none, on all 14 macros | signoff-second |
| Static IR drop | 1.6% per rail at full load | VDD 0.67%, VSS 0.29% ([maps](runs/ir_vdd.png)) | signoff-second |
| Bench coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches; mutants 90% and 85% (control) | signoff-second |
| LVS | clean | clean, 28 of 28 items | signoff-second |
| DRC | clean | no rule of the kit broken | signoff-second |
| Starting utilization | 52% | 51.9% on the fixed outline, 55.9% final | signoff-second |

## Status

The RTL is frozen (specification, section 7.4), and the outline is fixed from the frozen netlist: die 3,790 x
1,793 um, core 3,069.6 x 1,069.74 um (283 rows), starting utilization 51.9% (specification, section 7.1). A later
RTL change needs a reason from a report, a review finding or a failing test.

The RTL, testbench, reference model, constraints and flow are complete at full size, and CI checks every landing
with `make ci` (about 6 minutes), coverage included. `make signoff RECORD=1` rebuilt every result from a clean
checkout to GDS in about 10 minutes, ran the sign-off command (92 minutes, most of it DRC) and then the project's
checks: clock gating, power of the three workloads with idle SRAM enables, reset to known values, scan flush of
all eight chains and memory BIST through the TAP on the final netlist, IR maps and utilization. All of the
project's checks passed.

Open items, each with its figure and reason in [signoff/pending](signoff/pending):

- port budgets that the locked limits do not give (JTAG pins, tester timing in shift mode, loads of the inout ADC
  bus); the constraints state their own, and the integration notes, section 6, give the tester timing;
- the inout ADC bits that the sign-off command counts as outputs without delay, also where their pads cannot drive,
  and the tester's 10 pF on the scan-output ports that it holds to the input driver's limit; both were tried again
  with signoff 1.6d and still fail. The flow's own constraint check (flow/check.tcl, run in CI) stands in for the
  first, skipping ports that no cell drives in a mode; for the second, the scan-output pads' own pins are listed
  under [[timing.macro_pin]], where sign-off holds the 10 pF to the pads' delay tables;
- the locked cell count of 64,000, twice the specification's 32,000.

## Documents

- [Specification](doc/plan.rst): function, clocks and modes, resets, pinout, floorplan, budgets.
- [Interface datasheet](doc/interface.rst): pins, registers and ordering rules, enough to verify the chip from.
- [Design review](doc/design_review.rst): the review findings, their fixes and the tests that cover them.
- [Integration notes](doc/integration.rst): board, supplies, power-up, test access.
- [Runs](runs/index.rst): one line per layout run, and a record of each run that decided something.

## Building

The build needs the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, OpenROAD with its flow scripts at `$FLOW_HOME`,
KLayout, Verilator, Python 3 with pytest, and the synthesis, place-and-route, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), which also gives their versions and the step that each runs. Sign-off is the
`signoff` command installed on the build machine, configured in `signoff/`; the project writes no check of its own
where that command judges.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, bench with mutants, flow through placement, floorplan and scan check, equivalence, early sign-off |
| `make synth place cts route final` | the flow by stage, each restarting from the stage whose inputs changed |
| `make signoff` | every result from a clean checkout to GDS, then the sign-off command and the project's own checks; with `RECORD=1` the sign-off command also writes its figures to runs/signoff.csv |
| `make check-floorplan check-gating check-power check-reset-x check-scan-flush check-bist ir-maps utilization` | the project's own checks |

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
