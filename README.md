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

![Routed chip after the time base ECO](runs/layout_eco.png)

This is release 1.2 of the chip ([run record](runs/record-1.2.rst), [release record](runs/release-1.2.rst)): the
release 1.1 layout with the time base ECO, which adds REAL_TIME and LIVE_TIME to each channel (interface datasheet,
section 3.4) on the routed and signed-off database (specification, section 10). Release 1.2 is signed off. In Run
record-1.2, make signoff RECORD=1 from a clean checkout of commit d73c6ac, with build/ linked to an empty cache
folder, rebuilt the release 1.1 layout unchanged and the ECO layout, and gave SIGNOFF PASS on both configurations,
the ECO's DRC running all 863 rules with its second Metal2 fill; every one of the project's checks of both layouts
passed, and the release bars (make signoff-release) on the same build gave SIGNOFF PASS on both. The targets of the
specification are listed below for the ECO layout of that run, with release 1.1 beside it. Each run is described in
[runs/](runs/index.rst).

Release 1.3, the release 1.2 layout with spare cells for a metal-only fix (specification, section 11), is in
progress and not signed off (see Status).

| Item | Target | Release 1.2 (record-1.2, d73c6ac) | Release 1.1 (signoff-ports, 57b436f) |
|---|---|---|---|
| Clock, all modes and corners | 115 MHz at slow 1.08 V 125 C | setup +0.560 ns (func, slow), hold +0.039 ns (func, fast); shift +3.819 / +0.039 ns; met in func, shift and bist at every corner | setup +1.084 ns, hold +0.034 ns |
| Cells | about 37,000 planned (specification, section 1) | 39,209 synthesized from the patched RTL; 49,586 placed, 2,619 of them added by the ECO | 37,028 synthesized, 46,967 placed |
| ECO goals | cells added at most 3,000, none moved, nets routed again at most 6,000 (specification, section 10.4) | 2,619 added, 0 moved, 0 removed, 0 resized, 4,761 nets routed again | -- |
| Throughput | 3,960 kcps (4 x 1 Mcps, 1% loss) | 3,996 kcps, no event lost | 3,996 kcps |
| Idle standard-cell power | at most 15% of full load | 9.9% (2.53 of 25.52 mW) | 11.1% (2.52 of 22.81 mW) |
| One channel acquiring | at most 40% of full load | 33.3% | 34.1% |
| Flops behind clock gates | at least 92% | 95.9% | 95.7% |
| SRAM enables in idle | none in any cycle | none, on all 14 macros | none, on all 14 macros |
| Static IR drop | 2% per rail at 1.25 times full load, checked as 1.6% at full load | sign-off 0.54% on VDD at full load; own check 0.59% on VDD and 0.43% on VSS at 1.25 times full load, failing above 2% | VDD 0.47%, VSS 0.34%; 0.55% and 0.41% at 1.25 times |
| Bench coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches; mutants 93.3% and 85% (control) | 99.2% and 98.7%; mutants 90% and 85% |
| LVS | clean | clean, 28 of 28 items | clean |
| DRC | clean | no marker, 863 rules, with the second Metal2 fill | no marker, 863 rules |
| Die area | at most 6,795,500 um2 | 3,790 x 1,793 um = 6,795,470 um2, unchanged | same |
| Starting utilization | 52% | 51.9% on the fixed outline, 56.9% final | 51.9%, 55.3% final |

## Status

The RTL of release 1.1 is frozen (specification, section 7.4) and stays as it is: rtl/, tb/, constraints/ and flow/
are those of release 1.1, so make rebuilds its layout, and make signoff checks the rebuilt netlist, scan chains and
DEF against the sums of Run signoff-ports (runs/release-1.1.sha256), and the rebuilt ECO layout against those of
Run record-1.2 (runs/release-1.2.sha256). The time base is a patch in eco/ (eco/rtl.patch,
eco/bench.patch) that make applies to a copy in build/eco/src, and the ECO script eco/flow/time_base.tcl makes the
same change on the routed release 1.1 database. Its sign-off configuration is signoff/chukar-eco.toml, with the same
locked limits and a [frozen] table that keeps ports, pins, pin order, outline and every start cell's place.

Release 1.2 holds:

- The datasheet defines REAL_TIME (0x70 + 2c) and LIVE_TIME (0x71 + 2c), the dead span of k+m samples from each
  trigger with extending chains, the settle span, the decision pipeline and the exact pin timing of acquisition start
  and stop, a start one period early after a stop of under 23 periods, and the outcome of clears, soft resets and
  reads against them. It also shows that TRIGGERS / LIVE_TIME reads the input rate 60% high at 1 Mcps and gives the
  rate from the live fraction instead (interface datasheet, sections 3.3 and 3.4). The model counts both.
- The patched testbench checks both counters against its model to the sample (bench run time_base), and three more
  runs in its simulation check a clear during a soft reset, every counter of the clear row, and new runs and SHAPE
  writes soon after a stop (review rows R24, R25, R27 and R30; specification, section 10.5). The start one period
  early is release 1.1's behaviour, which the datasheet now states; the logic is unchanged.
- The ECO adds 2,619 cells and moves, removes or resizes none: the cones of the time base, clock leaves in groups of
  six at the depth of their channel's leaves, reset and scan enable buffers, and repairs held to the new cells and
  changed nets; the 416 new flops are scan flops in their channel's chains ([map of the added cells](runs/eco_cells.png)).
  Its clock trees and the paths that their wider spread costs are given in specification section 10.6.
- make signoff builds every layout, runs every configuration side by side, the project's own checks on each layout
  (specification, section 9.1, with the limit that each check judges) and the hand-off views against that run's
  parasitics, and fails unless each verdict is SIGNOFF PASS; make signoff-release then runs the release bars. A
  recorded OPEN output was seen to fail both.

Release 1.3, in progress (not signed off):

- The spare cell plan (specification, section 11): 18 groups of 25 spare cells with their own ties, 612 cells in
  all, placed in free sites clear of the Metal1 wires, no flip-flop more than 437 um from a group. Its review has
  rows R31 to R46 in the design review; rows R42, R44 and R46 are still open, and no rehearsal fix has tested the rest.
- The spare stage (make spare-final, spare/) and its sign-off configuration (signoff/chukar-spare.toml), with the
  spares as the one exception to the frozen logic. make signoff now builds and signs this third layout too, but no
  make signoff of a clean checkout has run with it yet; a first full sign-off run of the spare configuration on a
  working build is described in runs/record-1.2.rst, section 4.

CI checks every landing with `make ci`: the release design's function with coverage and mutants, the ECO design's
function with coverage and mutants, and the flow through placement with its checks, as three groups of four cores
side by side; one run on an idle machine took 5 minutes 15 seconds (commit 22b9f3b). Not checked, as in release 1.1:
insertion delays in shift mode, dynamic IR drop, electromigration, power at the slow and fast corners, ATPG patterns,
and equivalence in test mode and of the three-state pads (integration notes, section 8).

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
| `make signoff` | both layouts from a clean checkout to GDS, then the sign-off command on both configurations, the project's own checks on both layouts (specification, section 9.1) and their hand-off views against that run's parasitics; with `RECORD=1` the sign-off command also writes its figures to runs/signoff.csv |
| `make signoff-release` | the sign-off command's release bars on both configurations, on the build and figures that make signoff left |
| `make check-bench check-floorplan check-gating check-power check-reset-x check-scan-flush check-bist ir-maps ir-scaled utilization clock-trees adc-window` | the project's own checks |
| `make congestion-map` | a picture of the routed layout's signal pin density, with the gcell edges that global routing left over capacity |
| `make eco-final` | the time base ECO: the patched copy, the patched RTL's synthesis, the added cones, the ECO on the release 1.1 database and its GDS, in build/eco/ |
| `make spare-final spare-distance spare-picture spare-map` | the spare stage on the release 1.2 database and its GDS in build/spare/, the distance from every flop to its nearest spare group, a picture, and a map of the spare cells |
| `make eco-reports eco-picture eco-map` | the ECO layout's timing reports by mode, its picture, and a map of the cells that the ECO added |
| `make handoff` | the hand-off views of every layout in build/handoff/, build/eco/handoff/ and build/spare/handoff/: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode, the check of the models' port timing, and the LEF, netlist and SPEF against the layout and sign-off (integration notes, section 7) |

Built files go to `build/`, which may be a link to a cache folder. Stamps are written race-free, but two makes in one
tree that need the same stage both run it over the same files, so build a stage with one make at a time.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the chip, one module per file; `chukar` is the pad ring, `chukar_core` the core |
| `tb/` | self-checking top-level testbench, eleven runs selected by `+test=NAME` |
| `model/`, `tests/model/` | reference model of the data path in Python, and its tests |
| `constraints/` | SDC by mode (func, shift, bist), split by clock and interface |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts, settings by stage |
| `scripts/`, `tests/` | the project's own checks, their harnesses and bad inputs |
| `eco/` | the time base ECO: RTL and bench patches, the added cones, the ECO script, its settings and second fill |
| `spare/` | the spare stage: its script and settings (group mix and places) |
| `signoff/` | sign-off configurations of release 1.1, the ECO and the spare layout, locked limits and open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | run table, run records, layout pictures and report excerpts |
