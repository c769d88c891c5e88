.. ------------------------------------------------------------------
.. index.rst   Table of layout runs and their records
.. ------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. The table below gives one line per run, with the
stage reached and the figures at that stage. Slack is at the slow corner (setup) and the fast corner (hold) in mode
func, from the flow's own timing report: with ideal clocks at placement, with the built trees and extracted
parasitics after routing. Overflow is that of global placement, or of global routing in tracks. The DRC count is the
router's after routing and the kit's deck at GDS. Utilization is detailed placement's (cells and macros over the
core) and area the standard-cell area, where the run reports them.

=========================== ============ ======== ========= ========= ========== ========= ===== ===========
Run                         Stage        WNS (ns) TNS (ns)  Hold (ns) Overflow   DRC count Util  Area (um2)
=========================== ============ ======== ========= ========= ========== ========= ===== ===========
synthesis-lanes             synthesis    --       --        --        --         --        --    --
placement-first             placement    -0.054   -0.213    -0.228    0.0994     --        53.7% 807,274
signoff-first               GDS          +0.380   0         +0.048    58 tracks  26,145    55.9% --
power-gating                routing      +0.564   0         +0.055    151 tracks 0         --    --
signoff-second              GDS          +0.928   0         +0.039    149 tracks 0         56.4% 895,229
signoff-closure             GDS          +0.726   0         +0.051    38 tracks  0         55.6% 871,269
routing-overflow            global route +1.086   --        --        0 tracks   --        --    --
signoff-ports               GDS          +0.994   0         +0.051    0 tracks   0         55.3% 875,556
time-base                   GDS (ECO)    +0.337   0         +0.033    31 tracks  0; 1      56.9% 925,235
record-1.2                  GDS (ECO)    +0.560   0         +0.039    --         0         56.9% 925,235
record-1.3                  GDS (spare)  +0.562   0         +0.039    --         0         57.1% 934,641
metal-first                 GDS (metal)  +0.330   0         +0.033    --         0         57.1% 934,641
record-1.4                  GDS (metal)  +0.553   0         +0.044    --         0         57.1% 934,641
grade-first                 GDS (grade)  +0.420   0         +0.035    0 tracks   0         56.7% 920,808
record-1.5                  GDS (grade)  +0.420   0         +0.035    --         0         56.7% 920,808
repair-first                GDS (die)    +0.307   0         +0.037    0 tracks   1         57.2% 937,716
record-1.6                  GDS (die)    +0.307   0         +0.037    --         0         57.2% 937,716
=========================== ============ ======== ========= ========= ========== ========= ===== ===========

Records:

- synthesis-lanes: the first synthesis, the clock gates that it failed to infer and the choice of N_LANES.
- placement-first: the first placement of the full chip on the designed floorplan.
- signoff-first: the first full sign-off run, from a clean checkout to GDS.
- power-gating: idle power, and the hierarchical core_clk gating that followed.
- signoff-second: the second full sign-off run, on the frozen RTL with the fixed outline, the shift-mode tester
  timing and the GDS merge's GatPoly fill; it wrote runs/signoff.csv.
- signoff-closure: the full sign-off run after the port split, the capture band's clock branch, the early SRAM
  clocks and the hold repair on the routed layout; it wrote runs/signoff.csv and is the layout of release 1.0.
- release-1.0: the release, its sign-off verdicts, figures, hand-off views and open items.
- routing-overflow: where the global-route overflow of Run signoff-closure lay, the placement, clock-root and
  power-grid trials that removed it, and the settings that followed; its slack is the global-route estimate of the
  last trial.
- signoff-ports: the full sign-off run on the corrected port limits, with the bond pads counted in the repairs and no
  global-route overflow; SIGNOFF PASS. It wrote runs/signoff.csv and is the layout of release 1.1.
- release-1.1: the release, its sign-off verdicts and figures.
- time-base: the time base ECO on the release 1.1 layout, how the ECO script came to its form, both sign-off
  configurations from a clean checkout, and the second Metal2 fill that the ECO's GDS needed. Its overflow is that of
  the ECO's incremental global route over the adjusted capacity (every edge kept free tracks), and its DRC count is
  the router's, then the kit's deck on the GDS before the second fill.
- release-1.2: the release of the ECO layout, its verdicts, figures and open items.
- record-1.2: make signoff RECORD=1 of both layouts from a clean checkout and the release bars on its build, both
  configurations SIGNOFF PASS; release 1.2 is signed off. Its slack is sign-off's, its DRC count the kit's deck with
  the second Metal2 fill; it routed nothing new, so it has no overflow of its own.
- record-1.3: make signoff RECORD=1 of the three layouts from a clean checkout, the spare layout of release 1.3
  among them, and the release bars on its build, the three configurations SIGNOFF PASS; release 1.3 is signed off.
  Its slack is sign-off's, its DRC count the kit's deck; the spare stage's incremental global route stored no
  congestion marker, and its log gives no overflow figure.
- record-1.4: make signoff RECORD=1 of the four layouts from a clean checkout, the metal layout of release 1.4 among
  them, and the release bars beside it on its build, the four configurations SIGNOFF PASS; release 1.4 is signed off.
  Its slack is sign-off's, its DRC count the kit's deck.
- record-1.5: make signoff RECORD=1 of the five layouts from a clean checkout, the 125 MHz grade among them, the five
  configurations SIGNOFF PASS; the grade is signed off. Its slack is sign-off's, its DRC count the kit's deck.
- grade-first: the first layout of the 125 MHz grade from synthesis at 8.0 ns, every sign-off check passed but record;
  the spare distance and the placed utilization missed, and two spare places moved. Its slack is sign-off's.
- metal-first: the first builds of the metal revision on the record-1.3 build, which moved the ID select onto a NAND
  input with slack, and the sign-off of chukar-metal alone; its slack is the flow's, its DRC count the router's and
  the kit deck's in sign-off.
- repair-first: the first layout of the repaired die of release 1.6 and its development sign-off at both grades,
  which failed the frozen table against the release 1.1 floorplan and one Metal2 coverage window; both were fixed
  before Run record-1.6, whose section 1 gives them. Its slack (125 MHz) is sign-off's.
- record-1.6: make signoff RECORD=1 of the die from a clean checkout, with the release 1.1 layout as its frozen start,
  and the release bars beside it, chukar-115 and chukar-125 SIGNOFF PASS; release 1.6 is signed off. Its slack is
  sign-off's at 125 MHz, its DRC count the kit's deck with the second Metal2 fill. The layout picture
  runs/layout_grade.png is make grade-picture's drawing of its DEF.
