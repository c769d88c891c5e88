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

![Routed chip of release 1.5, the 125 MHz grade](runs/layout_grade.png)

This is release 1.5 of the chip: a 125 MHz speed grade of release 1.4 (name chukar-125; specification, section 13).
Its function, ID, IDCODE, pinout, package, bond pads and die are those of release 1.4, and only the package marking
tells the grades apart (integration notes, section 6.4). The grade is release 1.4's RTL synthesized again against
core_clk at 8.0 ns and laid out from synthesis in build/grade, with release 1.4's floorplan, clock scheme and scan, the
late flip-flops of release 1.4 scanned like the others, and the spare groups of section 11. Release 1.4 stays as it
is and rebuilds to its sums, as releases 1.1 to 1.3 do.

Release 1.5 is signed off. In Run record-1.5, make signoff RECORD=1 from a clean checkout of commit d285906, with
build/ linked to an empty cache folder and no swap, rebuilt the release 1.1 to 1.4 layouts to their sums and the
grade's layout, and gave SIGNOFF PASS on all five configurations; every one of the project's checks of the five
layouts passed. The release bars of chukar-125 then gave SIGNOFF PASS on the same build; make signoff-release, for
all five configurations, was not run. One project check of CI misses
on the grade and is listed in signoff/pending: its placed utilization, 54.64% against 52% within 1.5 points, since the
fixed die now carries release 1.4's time base and revision logic in the synthesized netlist.

The targets of the specification are listed below for the grade, with release 1.4 of Run record-1.4 beside it; the
earlier releases' figures are in their records. Each run is described in [runs/](runs/index.rst).

| Item | Target | Release 1.5, 125 MHz grade (record-1.5, d285906) | Release 1.4 (record-1.4, 6f38718) |
|---|---|---|---|
| Clock, all modes and corners | 125 MHz (grade) and 115 MHz (release 1.4) at slow 1.08 V 125 C | 125 MHz: setup +0.420 ns (func and bist, slow), hold +0.035 ns (fast); shift +3.843 / +0.035 ns; met in func, shift and bist at every corner | setup +0.553 ns (func, slow), hold +0.044 ns (func, fast); shift +3.819 / +0.044 ns |
| Cells | about 37,000 planned (specification, section 1) | 39,162 synthesized; 50,030 placed | 39,244 synthesized; 50,198 placed |
| Throughput | 3,960 kcps (4 x 1 Mcps, 1% loss) | 3,993 kcps, no event lost | 3,996 kcps |
| Idle standard-cell power | at most 15% of full load | 11.5% (2.62 of 22.78 mW) | 10.0% (2.55 of 25.54 mW) |
| One channel acquiring | at most 40% of full load | 34.4% | 33.3% |
| Flops behind clock gates | at least 92% | 95.0% (7,681 of 8,086; the late flip-flops and the spares ungated) | 95.1% (7,681 of 8,078) |
| SRAM enables in idle | none in any cycle | none, on all 14 macros | none, on all 14 macros |
| Static IR drop | 2% per rail at 1.25 times full load, checked as 1.6% at full load | sign-off 0.52% on VDD at full load; own check 0.61% on VDD and 0.38% on VSS at 1.25 times full load | sign-off 0.54%; own check 0.59% and 0.43% |
| Bench coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches; mutants 90% and 85% (control); the threshold_seen survivor caught by make check-gate | 99.4%, 98.9%; mutants 90% and 85% |
| LVS | clean | clean, 28 of 28 items | clean, 28 of 28 items |
| DRC | clean | no marker, 3 of 3 items | no marker, 863 rules |
| Die area | at most 6,795,500 um2 | 3,790 x 1,793 um = 6,795,470 um2, that of release 1.4 | same |
| Starting utilization | 52% (50% to 54%, section 7.4) | 53.3% on the fixed outline, 56.7% final; 54.64% after placement, listed as a miss of the placed check | 51.9%, 57.1% final |

## Status

The RTL of release 1.1 is frozen (specification, section 7.4) and stays as it is: rtl/ and tb/ are those of release
1.1, and constraints/ and flow/ give its layout unchanged (the core period became a variable and the stage scripts
read a flow variant's settings, which the 125 MHz grade uses), so make rebuilds its layout, and make signoff checks the rebuilt netlist, scan chains and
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

Release 1.4 holds:

- The revision plan (specification, section 12): the cause of the early start (the channel's root gate still open
  after a short stop), two flip-flops per channel that hold the first sample to edge E+4 while the restart keeps its
  edge, the ID and IDCODE steps, the 15 spares of four groups that carry them, two new adc_dco leaves, the chip reset
  nets, the ID read path and the goals. Its independent review is rows R47 to R53 of the design review, and it
  closes rows R34, R35, R39 to R43 and R45 of release 1.3.
- A third patch pair, eco/metal/rtl.patch and eco/metal/bench.patch, applied after the time base pair to a copy in
  build/metal/src; its bench checks the start at every gap of 1 to 30, and at 22 to 24 with and without a pile-up, and
  reads ID over SPI and IDCODE over the TAP, and each of these checks fails on the release 1.3 RTL.
- The metal stage (make metal-final, metal/flow/metal.tcl) on the release 1.3 database: it finds the take gates,
  synchronizers, reset trees and leaves by query, rewires 15 spares and 10 pins of start cells, routes the 53
  changed nets again and adds, removes, resizes or moves no cell; its DEF is the same at 4 and 8 router threads
  (make metal-repeat), and its fill differs from release 1.3 only in the tiles of changed wires (make metal-fill)
  ([map of the spares used](runs/metal_cells.png)).
- Its sign-off configuration, signoff/chukar-metal.toml, with the locked limits, a [frozen] table against the release
  1.3 DEF that keeps ports, pins, pin order, outline, placement and base layers with no exception, and the plan's
  goals. make signoff builds and signs the four layouts and runs the project's checks on each, the metal layout's with
  its late flip-flops read after reset and its new leaves measured (make clock-trees).

Open in release 1.4: the unused spare flip-flops keep their power-up value (R44); the placement window of the spare
stage counts free sites rather than runs (R46); the late flip-flops are not scanned, so their take gates lose scan
coverage (R53); and one mutant of the revised RTL survives that changes only idle power (Run metal-first).

Release 1.5 holds:

- The grade's plan (specification, section 13): the classes of paths that bind at 8.0 ns on release 1.4's layout and
  on the grade's placement (make grade-classes), the SRAM read table at 8.0 ns with each macro's allowed clock lag,
  the fixes by class, the floorplan and starting utilization, scan, spares, and power and IR at 125 MHz. Its
  independent review is rows R54 to R59 of the design review; it came after the grade's first layout build, not
  before it.
- No fourth RTL patch: the grade's placement met 8.0 ns within 5% of the period (core_clk -0.077 ns with ideal
  clocks), so the grade's RTL is release 1.4's (build/grade/src, the time base and revision patches applied to a copy).
  The locked bench runs on it with core_clk at 8.0 ns, with coverage and mutants in CI.
- Constraints in constraints/grade/ that set the core period to 8.0 ns and read the release's files, whose crossing and
  asynchronous-input max delays follow it; the grade's flow settings by stage in grade/flow/settings and its spare
  places in grade/spare/settings.tcl; make rules in grade/grade.mk (make grade-final builds synthesis to GDS in
  build/grade). Two spare places moved so that every flip-flop lies within 450 um of a group (431 um).
- Its sign-off configuration, signoff/chukar-125.toml, which includes the locked chukar-125.limits.toml, with every
  mode and corner of the other configurations and a [frozen] table that keeps release 1.4's ports, pins, pin order and
  outline. make signoff builds and signs the five layouts and runs the project's checks on each, and holds release 1.4
  to the sums of the rebuild at this release (runs/release-1.4.sha256, DEF 1801727a as in Run record-1.4).
- An idle check of every channel's ADC root gate (make check-gate), a checker bound into each channel that the sign-off
  bench may not carry. It catches the threshold_seen mutant that survives sign-off's mutants, and CI runs it on the
  metal and grade RTL and on that mutant, where it must fail.

Open in release 1.5: the placed utilization of the grade, 54.64% against 52% within 1.5 points (signoff/pending);
no settling-time figure for the scanned synchronizer first stages, whose stitching loads them (R56); make signoff-release
was not run for all five configurations (the grade's bars passed alone); and the items of release 1.4 below stand for release 1.4, while the
grade scans the late flip-flops (R53 closed for the grade).

make signoff runs the five sign-off configurations three at a time, on five cores each and started ten minutes apart,
and the checks of each layout after its run; make signoff-release, started beside it, shares those three slots and
waits for each configuration's recorded run. In Run record-1.4, on a build machine with 15 cores and 47 GB of memory
and no swap, make signoff took 2 hours 2 minutes, make signoff-release ended 2 hours 25 minutes after its start, and
the memory in use peaked at 42.3 GB. In Run record-1.5, with five configurations and without the release bars, make signoff took 3 hours 4 minutes
and the memory in use peaked at 40.6 GB. No swap is needed.

CI checks every landing with `make ci`: the release design's function with coverage and mutants, the function of the
ECO design and then of the metal revision with coverage and mutants and the idle gate check, the grade's function with
coverage, mutants and the gate check, and the flow through placement with its checks for the release and for the
grade, with equivalence and early sign-off, as five groups of three cores side by side. A project check that misses
and is listed in signoff/pending counts as a listed miss; a check on a bad input passes only when it fails with its
message. One run from a clean clone of commit d285906 took 14 minutes 22 seconds with make signoff running beside it, and
one of commit d68a8e8 took 18 minutes 18 seconds with a twelve-core sign-off run beside it; on an idle machine it has
not been timed.
Not checked, as in release 1.1: insertion delays in shift mode, dynamic IR drop, electromigration, power at the slow
and fast corners, ATPG patterns, and equivalence in test mode and of the three-state pads (integration notes, section
8).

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
| `make signoff` | the release 1.1, ECO, spare, metal and 125 MHz grade layouts from a clean checkout to GDS, the netlists, chains and DEF of releases 1.1 to 1.4 against the sums of their records, then the sign-off command on the five configurations, three at a time, the project's own checks on each layout (specification, section 9.1) and their hand-off views against that run's parasitics; with `RECORD=1` the sign-off command also writes its figures to runs/signoff.csv |
| `make signoff-release` | the sign-off command's release bars on the five configurations, on the build and figures that make signoff left; started beside make signoff, it shares its slots and waits for each configuration's recorded run |
| `make check-bench check-floorplan check-gating check-power check-reset-x check-scan-flush check-bist ir-maps ir-scaled utilization clock-trees adc-window` | the project's own checks |
| `make congestion-map` | a picture of the routed layout's signal pin density, with the gcell edges that global routing left over capacity |
| `make eco-final` | the time base ECO: the patched copy, the patched RTL's synthesis, the added cones, the ECO on the release 1.1 database and its GDS, in build/eco/ |
| `make spare-final spare-distance spare-picture spare-map` | the spare stage on the release 1.2 database and its GDS in build/spare/, the distance from every flop to its nearest spare group, a picture, and a map of the spare cells |
| `make eco-reports eco-picture eco-map` | the ECO layout's timing reports by mode, its picture, and a map of the cells that the ECO added |
| `make metal-final metal-fill metal-repeat metal-reports metal-picture metal-map` | the metal revision: the revised copy and its synthesis, the metal stage on the release 1.3 database and its GDS in build/metal/, its fill and base layers against release 1.3, the stage again at other threads, timing reports, a picture and a map of the spares used |
| `make grade-final grade-reports grade-picture grade-classes grade-spare-distance grade-check-floorplan grade-equivalence grade-handoff` | the 125 MHz grade: its RTL copy, synthesis at 8.0 ns, the layout with the grade's settings and its spare stage to GDS in build/grade/, timing reports, pictures, path classes at 8.0 ns, the spare distance, the placed floorplan check, equivalence and hand-off views |
| `make check-gate` | every channel's ADC root gate closed in the bench's idle run (DESIGN_JSON names the RTL; GATE_FAULT a sed fault) |
| `make handoff` | the hand-off views of every layout in build/handoff/, build/eco/handoff/, build/spare/handoff/ and build/metal/handoff/: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode, the check of the models' port timing, and the LEF, netlist and SPEF against the layout and sign-off (integration notes, section 7) |

Built files go to `build/`, which may be a link to a cache folder. Stamps are written race-free, but two makes in one
tree that need the same stage both run it over the same files, so build a stage with one make at a time.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the chip, one module per file; `chukar` is the pad ring, `chukar_core` the core |
| `tb/` | self-checking top-level testbench, eleven runs selected by `+test=NAME`, and the idle gate checker that make check-gate binds into each channel |
| `model/`, `tests/model/` | reference model of the data path in Python, and its tests |
| `constraints/` | SDC by mode (func, shift, bist), split by clock and interface |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts, settings by stage |
| `scripts/`, `tests/` | the project's own checks, their harnesses and bad inputs |
| `eco/` | the time base ECO: RTL and bench patches, the added cones, the ECO script, its settings and second fill; in eco/metal/ the revision's RTL and bench patches |
| `spare/` | the spare stage: its script and settings (group mix and places) |
| `metal/` | the metal revision: its stage script and settings, make rules and design description |
| `grade/` | the 125 MHz grade: make rules, design description, flow settings by stage and spare places; its constraints are in constraints/grade/ |
| `signoff/` | sign-off configurations of release 1.1, the ECO, the spare layout, the metal revision and the 125 MHz grade, locked limits and open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | run table, run records, layout pictures and report excerpts |
