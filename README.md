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
[runs/](runs/index.rst) that gave it. The design is not signed off: the idle power target is missed by 0.5 points,
and the first full sign-off run (commit 68b2818) left the items in [signoff/pending](signoff/pending) open.
Power, gating and cell figures come from commit b0c2d28, which added the hierarchical clock gating; the sign-off
figures come from commit 68b2818, before it.

| Item | Target | Measured | Run |
|---|---|---|---|
| Clock, all modes and corners | 115 MHz at slow 1.08 V 125 C | setup and hold met in func, shift and bist at the slow, typical and fast corners | signoff-first |
| Cells | about 32,000 | 36,859 in the core at N_LANES = 2 | power-gating (synthesis) |
| Throughput | 3,960 kcps (4 x 1 Mcps, 1% loss) | 3,996 kcps, no event lost | bench run workload |
| Idle standard-cell power | at most 15% of full load | 15.5% (3.18 of 20.46 mW), **not met** | power-gating |
| One channel acquiring | at most 40% of full load | 36.1% | power-gating |
| Flops behind clock gates | at least 92% | 95.7% | power-gating |
| SRAM enables in idle | none in any cycle | none | power-gating |
| Static IR drop | 1.6% per rail at full load | VDD 0.46%, VSS 0.30% ([maps](runs/ir_vdd.png)) | signoff-first |
| Bench coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches | CI at commit 76ea7d7; mutants 27 of 30 and 17 of 20 |
| LVS | clean | clean | signoff-first |
| DRC | clean | **not clean**: 26,144 markers of metal fill off the manufacturing grid, GatPoly density 9.2% (min 15%) | signoff-first |

## Status

The RTL, testbench, reference model, constraints and flow are complete at full size, and CI checks every landing
with `make ci` (about 6 minutes). The chip has been taken to GDS and through one full sign-off run, which passed
timing in every mode and corner, routing, LVS, the grid, static IR drop, gate-level simulation and equivalence, and
the project's scan flush, reset and memory BIST checks passed on its final netlist. The
RTL is not frozen yet, and the core height is still set from the current netlist.

Open items, each with its figure and reason in [signoff/pending](signoff/pending):

- idle standard-cell power, 15.5% against 15%, caused by hold repair on the ADC capture inputs;
- port budgets that the locked limits do not give (JTAG pins, tester timing in shift mode, loads of the inout ADC
  bus), and the inout ADC bits that the timer counts as undriven outputs;
- DRC: some of the GDS merge's metal fill lies off the 5 nm grid, and GatPoly fill is missing;
- the locked cell count of 64,000, twice the specification's 32,000;
- a second full sign-off run after the fixes that the first one called for (crossings listed, lockup latches
  allowed, JTAG load).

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
| `make signoff` | every result from a clean checkout to GDS, then the sign-off command and the project's own checks |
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
