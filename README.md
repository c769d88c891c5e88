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

![Routed chip with the spare cells of release 1.3](runs/layout_spare.png)

This is release 1.3 of the chip ([run record](runs/record-1.3.rst)): the release 1.2 layout with 18 groups of spare
cells, added on its routed database, so that a late fix can be made in the metal and via layers alone (specification,
section 11). It changes no function. Release 1.3 is signed off. In Run record-1.3, make signoff RECORD=1 from a clean
checkout of commit 8d26123, with build/ linked to an empty cache folder, rebuilt the release 1.1 and 1.2 layouts
unchanged and the spare layout, and gave SIGNOFF PASS on all three configurations, the spare layout's DRC running all
863 rules; every one of the project's checks of the three layouts passed, and the release bars (make
signoff-release) on the same build gave SIGNOFF PASS on all three. The targets of the specification are listed below
for the spare layout of that run, with release 1.2 of Run record-1.2 beside it; release 1.1's figures are in its
record (runs/release-1.1.rst). Each run is described in [runs/](runs/index.rst).

| Item | Target | Release 1.3 (record-1.3, 8d26123) | Release 1.2 (record-1.2, d73c6ac) |
|---|---|---|---|
| Clock, all modes and corners | 115 MHz at slow 1.08 V 125 C | setup +0.562 ns (func, slow), hold +0.039 ns (func, fast); shift +3.819 / +0.039 ns; met in func, shift and bist at every corner | setup +0.560 ns, hold +0.039 ns; shift +3.819 / +0.039 ns |
| Cells | about 37,000 planned (specification, section 1) | 39,209 synthesized (unchanged); 50,198 placed, 612 of them spare and tie cells | 39,209 synthesized, 49,586 placed |
| Spare goals | cells added at most 612, none moved, nets routed again at most 500 (specification, section 11.6) | 612 added, 0 moved, 0 removed, 0 resized, 257 nets routed again; logic of release 1.2 kept but for the 72 spare flip-flops | -- |
| Spare reach | every flip-flop within 450 um of a group (specification, section 11.2) | 437 um at most (make spare-distance), median 185 um | -- |
| Throughput | 3,960 kcps (4 x 1 Mcps, 1% loss) | 3,996 kcps, no event lost | 3,996 kcps |
| Idle standard-cell power | at most 15% of full load | 9.9% (2.53 of 25.52 mW); the 612 spares draw 0.103 uW, leakage only | 9.9% (2.53 of 25.52 mW) |
| One channel acquiring | at most 40% of full load | 33.3% | 33.3% |
| Flops behind clock gates | at least 92% | 95.1% (7,681 of 8,078; the 72 spare flip-flops count as ungated) | 95.9% (7,681 of 8,006) |
| SRAM enables in idle | none in any cycle | none, on all 14 macros | none, on all 14 macros |
| Static IR drop | 2% per rail at 1.25 times full load, checked as 1.6% at full load | sign-off 0.54% on VDD at full load; own check 0.59% on VDD and 0.43% on VSS at 1.25 times full load, failing above 2% | 0.54%; own check 0.59% and 0.43% |
| Bench coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches; mutants 93.3% and 85% (control), the RTL of release 1.2 | same |
| LVS | clean | clean, 28 of 28 items | clean, 28 of 28 items |
| DRC | clean | no marker, 863 rules, with the second Metal2 fill | no marker, 863 rules |
| Die area | at most 6,795,500 um2 | 3,790 x 1,793 um = 6,795,470 um2, unchanged | same |
| Starting utilization | 52% | 51.9% on the fixed outline, 57.1% final with the spares | 51.9%, 56.9% final |

## Status

The RTL of release 1.1 is frozen (specification, section 7.4) and stays as it is: rtl/, tb/, constraints/ and flow/
are those of release 1.1, so make rebuilds its layout, and make signoff checks the rebuilt netlist, scan chains and
DEF against the sums of Run signoff-ports (runs/release-1.1.sha256), and the rebuilt ECO layout against those of
Run record-1.2 (runs/release-1.2.sha256), and the rebuilt spare layout's DEF and scan chains against those of Run
record-1.3 (runs/release-1.3.sha256). The time base is a patch in eco/ (eco/rtl.patch,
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

Release 1.3 holds:

- The spare cell plan (specification, section 11): 18 groups of 25 spare cells (inverters, NAND, NOR, AND-OR, XOR,
  multiplexers, buffers and four scan flip-flops with asynchronous reset) with their own tie cells, 612 cells in all,
  placed from the data flow in each channel's region, the counters, lanes and banks, the register file hub and the
  SPI and TAP corners, no flip-flop more than 437 um from a group. Section 11.3 gives how a metal-only fix reaches a
  clock leaf, a reset and a scan enable, and the fix's frozen targets against the release 1.3 DEF. The plan's review
  is rows R31 to R46 of the design review.
- The spare stage (make spare-final, spare/flow/spares.tcl) on the release 1.2 routed database: it places the groups
  in free sites clear of the Metal1 wires without moving a cell, ties every spare input, leaves every output open,
  marks the 612 cells and 162 tie nets dont_touch, routes the tie nets and writes the database, DEF and GDS with the
  fill of release 1.2. Its DEF is identical at 4 and 8 router threads ([map of the spare cells](runs/spare_cells.png)).
- Its sign-off configuration, signoff/chukar-spare.toml, with the locked limits and a [frozen] table against the
  release 1.2 DEF that keeps ports, pins, pin order, outline, placement and logic, the spares being the one exception;
  its goals come from the plan. make signoff builds and signs the three layouts and runs the project's checks on
  each, the spare layout's with the distance from every flop to its nearest group (make spare-distance).

Open in release 1.3: no metal-only fix has been rehearsed on the spare layout, so the review rows whose test is that
fix (R34, R35, R39 to R43 and R45) have not run in full; the spare flip-flops have RESET_B tied high and keep their
power-up value (R44); no spares sit beside the SPI read data register, whose path is the chip's worst (R42); and the
placement window counts free sites rather than runs, so the register file group spreads to 150 um (R46).

make signoff runs the three sign-off configurations side by side. On a build machine with 15 cores and 47 GB of
memory the three runs needed more than the memory: the first record attempt lost the ECO run to the out-of-memory
killer, and Run record-1.3 used up to 8 GB of swap (runs/record-1.3.rst). Give make signoff at least 56 GB of memory
and swap.

CI checks every landing with `make ci`: the release design's function with coverage and mutants, the ECO design's
function with coverage and mutants, and the flow through placement with its checks, as three groups of four cores
side by side; one run on an idle machine took 5 minutes 10 seconds (commit c9b82bd). Not checked, as in release 1.1:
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
| `make signoff` | the release 1.1, ECO and spare layouts from a clean checkout to GDS, their netlists, chains and DEF against the sums of their records, then the sign-off command on the three configurations side by side, the project's own checks on each layout (specification, section 9.1) and their hand-off views against that run's parasitics; with `RECORD=1` the sign-off command also writes its figures to runs/signoff.csv |
| `make signoff-release` | the sign-off command's release bars on the three configurations, on the build and figures that make signoff left |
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
