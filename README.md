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

This is release 1.1 of the chip ([release record](runs/release-1.1.rst)). It is signed off: the full sign-off run
from a clean checkout gave SIGNOFF PASS, with every check passed or not applicable, and the release run on the same
build and checkout, which allows nothing to be open, gave SIGNOFF PASS as well, with the record of the full run's figures matched. The targets of the specification are listed
below against the results of Run signoff-ports, which built the chip from a clean checkout of commit 57b436f to GDS
(later commits change documents, records and the tools' notes, and add the four-state bench check to CI) and ran the sign-off command and the project's
own checks on it. Each run is described in [runs/](runs/index.rst).

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Clock, all modes and corners | 115 MHz at slow 1.08 V 125 C | setup +1.084 ns (func, slow), hold +0.034 ns (func, fast); met in func, shift and bist at every corner | signoff-ports, 57b436f |
| Cells | about 37,000 planned (specification, section 1) | 37,028 synthesized at N_LANES = 2, 46,967 placed | signoff-ports, 57b436f |
| Throughput | 3,960 kcps (4 x 1 Mcps, 1% loss) | 3,996 kcps, no event lost | signoff-ports, 57b436f (bench run workload) |
| Idle standard-cell power | at most 15% of full load | 11.1% (2.52 of 22.81 mW) | signoff-ports, 57b436f |
| One channel acquiring | at most 40% of full load | 34.1% | signoff-ports, 57b436f |
| Flops behind clock gates | at least 92% | 95.7% | signoff-ports, 57b436f |
| SRAM enables in idle | none in any cycle | none, on all 14 macros | signoff-ports, 57b436f |
| Static IR drop | 2% per rail at 1.25 times full load, checked as 1.6% at full load | VDD 0.47%, VSS 0.34% at full load; 0.55% on VDD and 0.41% on VSS at 1.25 times full load ([maps](runs/ir_vdd_1p25.png)) | signoff-ports, 57b436f |
| Bench coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches; mutants 90% and 85% (control) | signoff-ports, 57b436f |
| LVS | clean | clean, 28 of 28 items | signoff-ports, 57b436f |
| DRC | clean | no marker, 863 rules of the kit's decks | signoff-ports, 57b436f |
| Die area | at most 6,795,500 um2 | 3,790 x 1,793 um = 6,795,470 um2 | signoff-ports, 57b436f |
| Starting utilization | 52% | 51.9% on the fixed outline, 55.3% final | signoff-ports, 57b436f |

## Status

The RTL is frozen (specification, section 7.4), and the outline is fixed from the frozen netlist: die 3,790 x 1,793
um, core 3,069.6 x 1,069.74 um (283 rows), starting utilization 51.9% (specification, section 7.1). Since the freeze
the RTL changed once, at the chip top: the ADC data port was split by direction into adc_data_in[19:0] and
adc_data_io[7:0], on a sign-off report that counted the input-only pins as outputs, and the bidirectional part is
numbered from 0 because the two-state simulator misread it otherwise ([Run
signoff-closure](runs/signoff-closure.rst)). Release 1.1 changes no RTL.

Closed in this release:

- The constraints follow the corrected port limits by mode: the board's drivers and loads in func and bist (10 pF on
  spi_miso, the JTAG probe's 5 pF on jtag_tdo, the ADC's 0.5 pF trace and an output delay of 0 ns on adc_data_io,
  whose pads do not drive there), and the tester's drive-8 channels and 2 pF in shift (specification, section 6).
  Every row of signoff/pending is gone.
- The testbench runs in the project's four-state simulator at the specified clock periods, with its resets asserted
  from time zero, and passes there in all eleven runs as in the sign-off command's two-state simulator (make
  check-bench, in CI); the BIST run of the final netlist now runs core_clk at 8.695 ns, where it ran at 8.000 ns
  before.
- The bond pad (about 0.17 pF, specification, section 8.2) is counted in the flow's repairs, so the ADC window keeps
  +0.078 ns of slow-corner hold with it, and the flow's timing report leaves it out as sign-off does; the two agree
  within 0.03 ns on the ADC pins.
- Global routing ends with no overflow, where Run signoff-closure had 38 tracks at the register file's hub ([Run
  routing-overflow](runs/routing-overflow.rst), [congestion map](runs/congestion.png)).

CI checks every landing with `make ci` in about 4 minutes, coverage and mutants included. `make signoff RECORD=1` took
58 minutes from a clean checkout in Run signoff-ports: the layout to GDS 6.6, the sign-off command 47.7 (most of it
DRC) and the project's own checks 3.9. All 12 of the project's checks passed.

Not checked, in this release as before: insertion delays in shift mode, dynamic IR drop, electromigration, power at
the slow and fast corners, ATPG patterns, and equivalence in test mode and of the three-state pads (integration notes,
section 8). The bond pad's capacitance is a hand calculation from the kit's layer figures.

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
| `make ci` | the test command: model tests, bench with mutants, every bench run in the four-state simulator, flow through placement, floorplan and scan check, equivalence of the placed core and of the synthesized chip, early sign-off |
| `make synth place cts route eco final` | the flow by stage, each restarting from the stage whose inputs changed; `eco` is the hold repair on the routed layout |
| `make signoff` | every result from a clean checkout to GDS, then the sign-off command and the project's own checks; with `RECORD=1` the sign-off command also writes its figures to runs/signoff.csv |
| `make check-bench check-floorplan check-gating check-power check-reset-x check-scan-flush check-bist ir-maps ir-scaled utilization clock-trees adc-window` | the project's own checks |
| `make congestion-map` | a picture of the routed layout's signal pin density, with the gcell edges that global routing left over capacity |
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
