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

![Routed die of release 1.6](runs/layout_grade.png)

This is release 1.6 of the chip: one die, sold at 115 MHz (configuration chukar-115) and as the 125 MHz grade
(chukar-125). It repairs two faults of the RTL of every earlier release (specification, section 14): channel
settings written while adc_dco is stopped now take effect when it runs again, where a pair of such writes was lost,
and five assertions no longer read history from before a short rst_n pulse. Function, registers, ID, IDCODE,
pinout, package, bond pads and die are those of release 1.4, and the package marking tells the grades apart
(integration notes, section 6.4). The die is laid out once from synthesis at 8.0 ns in build/grade, with the 125 MHz
grade's settings and spare places, and the same GDS is signed off at both periods.

Release 1.6 is signed off. In Run record-1.6, make signoff RECORD=1 from a clean checkout of commit 05d53b2, with
build/ linked to an empty cache folder, rebuilt the release 1.1 layout to its sums and the die to GDS, and gave
SIGNOFF PASS on chukar-115 and chukar-125; every one of the project's checks at both grades passed, and the release
bars of both configurations, run beside it on the same build, gave SIGNOFF PASS. One project check of CI
misses on the die and is listed in signoff/pending: its placed utilization, 54.72% against 52% within 1.5 points,
since the fixed die carries the time base, revision and repair in the synthesized netlist.

The targets of the specification are listed below for both grades of release 1.6; the figures of earlier releases are
in their records. Each run is described in [runs/](runs/index.rst).

| Item | Target | Release 1.6 at 115 MHz (chukar-115) | Release 1.6 at 125 MHz (chukar-125) |
|---|---|---|---|
| Clock, all modes and corners | 115 MHz, and 125 MHz for the grade, at slow 1.08 V 125 C | setup +1.002 ns (func and bist, slow), hold +0.037 ns (fast); shift +3.396 / +0.037 ns | setup +0.307 ns (func and bist, slow), hold +0.037 ns (fast); shift +3.396 / +0.037 ns |
| Cells | about 37,000 planned (specification, section 1) | 39,255 synthesized; 50,881 placed | the same die |
| Throughput | 3,960 kcps (4 x 1 Mcps, 1% loss) | 3,996 kcps, no event lost | 3,993 kcps, no event lost |
| Idle standard-cell power | at most 15% of full load | 11.6% (2.85 of 24.57 mW) | 11.7% (3.02 of 25.85 mW) |
| One channel acquiring | at most 40% of full load | 34.9% | 34.9% |
| Flops behind clock gates | at least 92% | 94.8% (7,681 of 8,106; the spares ungated) | the same netlist |
| SRAM enables in idle | none in any cycle | none, on all 14 macros | none, on all 14 macros |
| Static IR drop | 2% per rail at 1.25 times full load, checked as 1.6% at full load | sign-off 0.50% on VDD at full load; own check 0.59% on VDD and 0.39% on VSS at 1.25 times full load | sign-off 0.53%; own check 0.62% and 0.41% |
| Bench coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches; mutants 93% and 85% (control) | 99.2%, 98.8%; mutants 93% and 85% |
| LVS | clean | clean, 28 of 28 items | the same GDS |
| DRC | clean | no marker, 3 of 3 items (with the second Metal2 fill) | the same GDS |
| Die area | at most 6,795,500 um2 | 3,790 x 1,793 um = 6,795,470 um2, that of release 1.4 | the same die |
| Starting utilization | 52% (50% to 54%, section 7.4) | 53.3% on the fixed outline, 57.2% final; 54.72% after placement, listed as a miss of the placed check | the same die |

## Status

The RTL of release 1.1 is frozen (specification, section 7.4) and stays as it is in rtl/ and tb/. The shipped RTL is
a copy in build/grade/src with three RTL patches applied in order: the time base of release 1.2 (eco/rtl.patch), the
revision of release 1.4 (eco/metal/rtl.patch) and the repair of release 1.6 (eco/repair/rtl.patch); the bench takes
the locked patches eco/bench.patch and eco/metal/bench.patch. The repair's own runs are a bench top of their own,
tb/repair_tb.sv (make check-repair), because the locked bench stays as it is.

The die is built by the rules of grade/grade.mk with the release 1.1 stage scripts in flow/ and the settings of
grade/: synthesis at 8.0 ns, floorplan, power grid, placement, scan, clock trees, routing, hold repair, the spare
stage of specification section 11, GDS and a second Metal2 fill. Its constraints are constraints/grade/ for 125 MHz and constraints/ for
115 MHz. make signoff also rebuilds the release 1.1 layout to its final database and holds its netlist, scan chains and DEF to
the sums of its record (runs/release-1.1.sha256), because both configurations compare the die's outline, ports,
pins and pin order with it.

The ECO, spare and metal stages that made releases 1.2 to 1.4 on the routed release 1.1 database (eco/, spare/,
metal/, specification sections 10 to 12) and their sign-off configurations (signoff/chukar.toml, chukar-eco.toml,
chukar-spare.toml and chukar-metal.toml) stay in the tree, outside the build and CI. They run at commit 66b87be,
where make signoff rebuilds releases 1.1 to 1.4 to the sums of their records (runs/release-1.1.sha256 to
release-1.4.sha256) and signs off the five layouts of release 1.5 (Run record-1.5). The spare stage's script
(spare/flow/spares.tcl) is part of the die's build.

Open in release 1.6: the placed utilization of the die, 54.72% against 52% within 1.5 points (signoff/pending,
specification section 13.4); no settling-time figure for the scanned synchronizer first stages (design review, row
R56); the unused spare flip-flops keep their power-up value (R44) and the spare window counts free sites (R46); the
ID and IDCODE of release 1.6 are those of releases 1.4 and 1.5, so a host cannot tell whether its part takes settings
written while adc_dco is stopped (integration notes, section 6.4); five mutants of sign-off survive on the die's RTL
(Run record-1.6, section 4); the repair runs are simulated in the four-state
simulator only, not in the two-state simulator that sign-off's bench uses.

make signoff runs both configurations side by side on five cores each, started ten minutes apart, and the checks of
each grade after its run; make signoff-release, started beside it, waits for each configuration's recorded run. In
Run record-1.6, on a build machine with 15 cores and 47 GB of memory and no swap, make signoff took 1 hour 29
minutes, make signoff-release ended 2 hours 9 minutes after its start, and the memory in use peaked at 35.4 GB.

CI checks every landing with `make ci`, as five groups of three cores side by side: the die's function at 115 MHz
and at 125 MHz, each with coverage, mutants and every bench run in the four-state simulator; the idle gate check and
the repair runs, each also on a fault that it must find (the threshold_seen mutant, and the RTL without the repair);
the flow through placement with its checks, the floorplan check and the equivalence of the placed core and of the
synthesized chip; and the early sign-off of both grades. A project check that misses and is listed in
signoff/pending counts as a listed miss only when each of its findings stands in the row with a figure no worse than
the listed one; a check on a bad input passes only when it fails with its message. One run from a clean clone of
commit 8b3a41a on an idle machine took 6 minutes 48 seconds (407 s for the checks), and one of commit a22cec4 took
21 minutes 29 seconds on one core per group beside two sign-off runs.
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
| `make ci` | the test command: model tests, the die's function at both grades with coverage and mutants, every bench run in the four-state simulator, the gate check and the repair runs with their faults, the flow through placement, floorplan and scan check, equivalence of the placed core and of the synthesized chip, early sign-off of both grades |
| `make synth place cts route eco final` | the release 1.1 flow by stage, each restarting from the stage whose inputs changed; `eco` is the hold repair on the routed layout |
| `make signoff` | the release 1.1 layout and its sums, the die from a clean checkout to GDS, the sign-off command on chukar-115 and chukar-125 side by side, the project's own checks at each grade (specification, section 9.1) and the hand-off views of each against that run's parasitics; with `RECORD=1` the sign-off command also writes its figures to runs/signoff.csv |
| `make signoff-release` | the sign-off command's release bars on both configurations, on the build and figures that make signoff left; started beside make signoff, it shares its slots and waits for each configuration's recorded run |
| `make check-bench check-floorplan check-gating check-power check-reset-x check-scan-flush check-bist ir-maps ir-scaled utilization clock-trees adc-window` | the project's own checks |
| `make congestion-map` | a picture of the routed layout's signal pin density, with the gcell edges that global routing left over capacity |
| `make grade-final grade-reports grade-picture grade-classes grade-spare-distance grade-check-floorplan grade-equivalence grade-handoff` | the die: its RTL copy, synthesis at 8.0 ns, the layout with the grade's settings and its spare stage to GDS in build/grade/, timing reports, pictures, path classes at 8.0 ns, the spare distance, the placed floorplan check, equivalence and hand-off views of the 125 MHz grade (grade-handoff-115 those of the 115 MHz grade) |
| `make check-gate` | every channel's ADC root gate closed in the bench's idle run (DESIGN_JSON names the RTL; GATE_FAULT a sed fault) |
| `make check-repair` | the repair runs settings_stopped and reset_pulses (DESIGN_JSON names the RTL; REPAIR_UNDO a patch taken off a copy of it) |
| `make handoff` | the hand-off views of the die at both grades in build/grade/handoff/ (125 MHz) and build/grade/handoff-115/: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode, the check of the models' port timing, and the LEF, netlist and SPEF against the layout and sign-off (integration notes, section 7) |

Built files go to `build/`, which may be a link to a cache folder. Stamps are written race-free, but two makes in one
tree that need the same stage both run it over the same files, so build a stage with one make at a time.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the chip, one module per file; `chukar` is the pad ring, `chukar_core` the core |
| `tb/` | self-checking top-level testbench, eleven runs selected by `+test=NAME`, the idle gate checker that make check-gate binds into each channel, and the repair runs' top (repair_tb.sv) |
| `model/`, `tests/model/` | reference model of the data path in Python, and its tests |
| `constraints/` | SDC by mode (func, shift, bist), split by clock and interface |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts, settings by stage |
| `scripts/`, `tests/` | the project's own checks, their harnesses and bad inputs |
| `eco/` | RTL and bench patches: the time base's in eco/, the revision's in eco/metal/, the repair's in eco/repair/; the time base ECO's cones, script, settings and second fill (run at commit 66b87be) |
| `spare/` | the spare stage: its script and settings (group mix and places); its make rules on release 1.2 run at commit 66b87be |
| `metal/` | the metal revision of release 1.4: its stage script and settings, make rules and design description (run at commit 66b87be) |
| `grade/` | the die of release 1.6: make rules, design descriptions at 8.0 and 8.695 ns, flow settings and spare places; its 125 MHz constraints are in constraints/grade/ |
| `signoff/` | sign-off configurations of the die at 115 MHz (chukar-115) and 125 MHz (chukar-125), those of releases 1.1 to 1.4 (run at commit 66b87be), locked limits and open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | run table, run records, layout pictures and report excerpts |
