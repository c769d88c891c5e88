# ------------------------------------------------------------------
# Makefile   Chip build from RTL to GDS
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

SYNTH_DIR := build/synth
FLOW_DIR  := build/flow
MODES     := func shift bist

include tools/tools.mk

RTL   := $(sort $(wildcard rtl/*.sv))
SDC   := $(sort $(wildcard constraints/*.sdc))
SETUP := flow/setup.tcl flow/settings/common.tcl tools/flow_hooks.tcl $(SDC)
VIEW  := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

.PHONY: synth floorplan place cts route eco final gds ci-place picture FORCE

synth: $(SYNTH_DIR)/chukar.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb $(MODES:%=$(FLOW_DIR)/reports/3_place_%.rpt)
picture: $(FLOW_DIR)/2_floorplan.png $(FLOW_DIR)/3_place.png
cts: $(FLOW_DIR)/4_cts.odb $(MODES:%=$(FLOW_DIR)/reports/4_cts_%.rpt)
route: $(FLOW_DIR)/5_route.odb $(MODES:%=$(FLOW_DIR)/reports/5_route_%.rpt)
eco: $(FLOW_DIR)/5_2_eco.odb
final: $(FLOW_DIR)/6_final.gds $(MODES:%=$(FLOW_DIR)/reports/6_final_%.rpt)
gds: $(FLOW_DIR)/6_final.gds

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stamp is rewritten only when the sums of its inputs change, so a
# stage reruns for new content and never for a newer date alone. Each
# make writes the sums to a file of its own and renames it into place,
# so that two makes in one tree never read each other's half-written
# sums.
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(filter-out FORCE,$^) > $$new && \
	    if cmp -s $$new $@; then rm $$new; else chmod 644 $$new && mv $$new $@; fi
endef

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

$(SYNTH_DIR)/inputs.sum: $(RTL) tools/synth.tcl $(SDC) FORCE
	$(stamp)

# Core first, then the pad ring around it; the chip netlist holds both
$(SYNTH_DIR)/chukar.v: $(SYNTH_DIR)/inputs.sum
	$(SYNTHESIZE) chukar_core $(filter-out rtl/chukar.sv,$(RTL)) 2>&1 | tee $(SYNTH_DIR)/logs/synth_core.log
	$(SYNTHESIZE) chukar $(RTL) 2>&1 | tee $(SYNTH_DIR)/logs/synth_ring.log
	cat $(SYNTH_DIR)/core.v $(SYNTH_DIR)/pad_ring.v > $@

$(FLOW_DIR)/2_floorplan.sum: $(SYNTH_DIR)/chukar.v $(SETUP) flow/floorplan.tcl flow/pdn.tcl \
		flow/settings/floorplan.tcl flow/settings/pdn.tcl flow/scan_swap.tcl FORCE
	$(stamp)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sum
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log

$(FLOW_DIR)/3_place.sum: $(FLOW_DIR)/2_floorplan.odb $(SETUP) flow/place.tcl flow/settings/place.tcl \
		flow/settings/route.tcl flow/scan_stitch.tcl FORCE
	$(stamp)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.sum
	$(PNR) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_place.log

$(FLOW_DIR)/4_cts.sum: $(FLOW_DIR)/3_place.odb $(SETUP) flow/cts.tcl flow/modes.tcl flow/settings/cts.tcl FORCE
	$(stamp)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.sum
	$(PNR) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_cts.log

$(FLOW_DIR)/5_route.sum: $(FLOW_DIR)/4_cts.odb $(SETUP) flow/route.tcl flow/modes.tcl flow/settings/route.tcl FORCE
	$(stamp)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.sum
	$(ROUTE) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_route.log

$(FLOW_DIR)/5_2_eco.sum: $(FLOW_DIR)/5_route.odb $(SETUP) flow/eco.tcl flow/parasitics.tcl flow/modes.tcl flow/settings/route.tcl \
		flow/settings/eco.tcl FORCE
	$(stamp)

$(FLOW_DIR)/5_2_eco.odb: $(FLOW_DIR)/5_2_eco.sum
	$(ROUTE) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_2_eco.log

$(FLOW_DIR)/6_final.sum: $(FLOW_DIR)/5_2_eco.odb $(SETUP) flow/finish.tcl flow/settings/finish.tcl FORCE
	$(stamp)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.sum
	$(PNR) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final.log

# Cells, pads and macros from the kit's GDS, then seal ring and fill
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/gds.py
	$(GDS_MERGE) -r flow/gds.py -rd def_file=$(FLOW_DIR)/6_final.def -rd output=$@ \
	    2>&1 | tee $(FLOW_DIR)/logs/6_final_gds.log

# ------------------------------------------------------------------
# Reports, checks and pictures
# ------------------------------------------------------------------

$(FLOW_DIR)/reports/3_place_%.rpt: $(FLOW_DIR)/3_place.odb flow/report.tcl
	FLOW_MODE=$* FLOW_DB=$< $(PNR) flow/report.tcl > $@ 2>&1

# Behind the tree clocks are propagated; routed wires are extracted
$(FLOW_DIR)/reports/4_cts_%.rpt: $(FLOW_DIR)/4_cts.odb flow/report.tcl
	FLOW_MODE=$* FLOW_DB=$< FLOW_TREE=1 $(PNR) flow/report.tcl > $@ 2>&1

$(FLOW_DIR)/reports/5_route_%.rpt: $(FLOW_DIR)/5_route.odb flow/report.tcl flow/parasitics.tcl flow/settings/route.tcl
	FLOW_MODE=$* FLOW_DB=$< FLOW_TREE=1 FLOW_PARASITICS=extraction $(PNR) flow/report.tcl > $@ 2>&1

$(FLOW_DIR)/reports/6_final_%.rpt: $(FLOW_DIR)/6_final.odb flow/report.tcl flow/parasitics.tcl flow/settings/route.tcl
	FLOW_MODE=$* FLOW_DB=$< FLOW_TREE=1 FLOW_PARASITICS=extraction $(PNR) flow/report.tcl > $@ 2>&1

# Constraints, macros and supplies of the globally placed design
ci-place: $(FLOW_DIR)/3_place.odb flow/check.tcl flow/settings/check.tcl
	@failed=""; \
	for mode in $(MODES); do \
	    FLOW_MODE=$$mode FLOW_DB=$(FLOW_DIR)/3_1_global.odb $(PNR) flow/check.tcl \
	        > $(FLOW_DIR)/logs/check_$$mode.log 2>&1 || failed="$$failed $$mode"; \
	    grep '^CHECK' $(FLOW_DIR)/logs/check_$$mode.log; \
	done; \
	test -z "$$failed"

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/$*.def PICTURE_PNG=$@ $(VIEW) flow/picture.tcl > $(FLOW_DIR)/logs/$*_picture.log 2>&1

# ------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------

# The checks read the release layout unless told otherwise. Another
# layout is named by its folder (6_final.odb, 6_final.def,
# scan_chains.txt) and needs a CHECK_DIR of its own, because a netlist
# written from one layout must never be taken for another's.
CHECK_DIR       ?= build/checks
CHECK_LAYOUT    ?= $(FLOW_DIR)
CHECK_START     ?= $(FLOW_DIR)/2_floorplan.odb
CHECK_SYNTHESIS ?= $(SYNTH_DIR)/chukar.v
CHECK_NETLIST   ?= $(CHECK_SYNTHESIS)
CHECK_SIGNOFF   ?= build/signoff/chukar
DESIGN_JSON     ?= design.json

ifneq ($(abspath $(CHECK_LAYOUT)),$(abspath $(FLOW_DIR)))
ifeq ($(abspath $(CHECK_DIR)),$(abspath build/checks))
$(error CHECK_LAYOUT=$(CHECK_LAYOUT) needs a CHECK_DIR other than build/checks)
endif
endif

# RTL and bench files of the design description, so that a patched copy
# is brought up to date before a check reads it
CHECK_SOURCES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); print(*design["files"], *design["bench"]["files"])' $(DESIGN_JSON)))

.PHONY: check-bench check-gate check-repair check-floorplan check-gating utilization check-reset-x check-power check-scan-flush check-bist ir-maps congestion-map \
	clock-trees adc-window ir-scaled

# Every testbench run on the RTL in the four-state simulator
check-bench: $(CHECK_SOURCES) $(DESIGN_JSON) scripts/bench_rtl.sh
	SIMULATE="$(SIMULATE)" DESIGN_JSON=$(DESIGN_JSON) BENCH_DIR=$(CHECK_DIR)/bench scripts/bench_rtl.sh

# Every channel's ADC root gate closed in the bench's idle run. GATE_FAULT
# may name a sed script that edits a copy of the RTL file that it names
# first, so that the check is seen to fail
# (tests/cases/mutant_threshold_seen.sed).
GATE_FAULT ?=
check-gate: $(CHECK_SOURCES) $(DESIGN_JSON) scripts/gate_check.sh tb/adc_gate_idle.sv $(GATE_FAULT)
	SIMULATE="$(SIMULATE)" DESIGN_JSON=$(DESIGN_JSON) GATE_DIR=$(CHECK_DIR)/gate GATE_FAULT=$(GATE_FAULT) \
	    scripts/gate_check.sh

# Settings written while adc_dco is stopped, and short rst_n pulses with
# one bank overloaded, in a top of their own. REPAIR_UNDO may name a
# patch that is taken off a copy of the RTL, to see the runs fail.
check-repair: $(CHECK_SOURCES) $(DESIGN_JSON) scripts/repair_bench.sh tb/repair_tb.sv $(REPAIR_UNDO)
	SIMULATE="$(SIMULATE)" DESIGN_JSON=$(DESIGN_JSON) REPAIR_DIR=$(CHECK_DIR)/repair REPAIR_UNDO=$(REPAIR_UNDO) \
	    scripts/repair_bench.sh

# Placed design against the floorplan and scan targets. Only the release
# layout has a placed database.
check-floorplan: $(FLOW_DIR)/3_place.odb scripts/floorplan_check.tcl
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$< CHECK_CHAINS=$(FLOW_DIR)/scan_chains.txt $(PNR) scripts/floorplan_check.tcl 2>&1 \
	    | tee $(CHECK_DIR)/floorplan.log

# Share of flops behind clock gates, on the latest netlist. After an ECO
# on the routed layout that is the one written from its final database.
check-gating: $(CHECK_NETLIST) scripts/gate_share.tcl
	@mkdir -p $(CHECK_DIR)
	GATE_NETLIST=$< $(PNR) scripts/gate_share.tcl 2>&1 | tee $(CHECK_DIR)/gate_share.log

# Starting and final utilization. The starting figure must lie in the
# band of the specification's outline rule, 52% within 50% to 54%
# (section 7.4); the final one is reported, against no limit.
UTIL_START_BAND ?= 50 54
utilization: $(CHECK_START) $(CHECK_LAYOUT)/6_final.odb scripts/utilization.tcl
	@mkdir -p $(CHECK_DIR)
	UTIL_LAYOUT=$< UTIL_BAND="$(UTIL_START_BAND)" $(PNR) scripts/utilization.tcl 2>&1 | tee $(CHECK_DIR)/utilization.log
	UTIL_LAYOUT=$(CHECK_LAYOUT)/6_final.odb $(PNR) scripts/utilization.tcl 2>&1 | tee -a $(CHECK_DIR)/utilization.log

# No unknown control output after reset, on RTL and netlist. RESET_X_FLOPS
# may name a list of flip-flops of the netlist that must be known as well.
RESET_X_FLOPS ?=
check-reset-x: $(CHECK_SYNTHESIS) scripts/reset_x.sh $(wildcard tests/reset_x/*.sv) $(CHECK_SOURCES) $(DESIGN_JSON)
	@mkdir -p $(CHECK_DIR)
	SIMULATE="$(SIMULATE)" DESIGN_JSON=$(DESIGN_JSON) RESET_X_NETLIST=$< RESET_X_DIR=$(CHECK_DIR)/reset_x \
	    RESET_X_FLOPS=$(RESET_X_FLOPS) \
	    scripts/reset_x.sh rtl netlist

# Final netlist, from the final database. The folder of that database is
# kept beside it, so that a netlist of another layout is never reused.
$(CHECK_DIR)/final_layout.txt: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && echo $(abspath $(CHECK_LAYOUT)) > $$new && \
	    if cmp -s $$new $@; then rm $$new; else chmod 644 $$new && mv $$new $@; fi

$(CHECK_DIR)/chukar_final.v: $(CHECK_LAYOUT)/6_final.odb $(CHECK_DIR)/final_layout.txt flow/netlist.tcl
	@mkdir -p $(CHECK_DIR)
	FLOW_DB=$< NETLIST_FILE=$@ $(PNR) flow/netlist.tcl > $(CHECK_DIR)/final_netlist.log 2>&1

# Power ratios of the idle and one-channel runs, and SRAM enables in idle.
# POWER_SPEF takes sign-off's typical parasitics once they exist.
# POWER_REUSE may name the output folder of an earlier run, whose dumps
# are then priced again without simulating, so that the check is seen
# to fail on a faulted dump (tests/cases/power_idle_enable.py).
POWER_LAYOUT ?= $(CHECK_LAYOUT)/6_final.odb
POWER_SPEF   ?=
POWER_REUSE  ?=
check-power: $(POWER_LAYOUT) scripts/power.py scripts/power.tcl tests/power/power_dump.sv $(CHECK_SOURCES) $(DESIGN_JSON)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/power.py --layout $(POWER_LAYOUT) --spef "$(POWER_SPEF)" --pnr "$(PNR)" --design $(DESIGN_JSON) \
	    --threads $(THREADS) $(if $(POWER_REUSE),--reuse $(POWER_REUSE)) --out $(CHECK_DIR)/power 2>&1 \
	    | tee $(CHECK_DIR)/power.log

# Flush of every scan chain on the final netlist
check-scan-flush: $(CHECK_DIR)/chukar_final.v $(CHECK_LAYOUT)/scan_chains.txt scripts/scan_flush.sh
	@mkdir -p $(CHECK_DIR)
	SIMULATE="$(SIMULATE)" FLUSH_DIR=$(CHECK_DIR)/scan_flush scripts/scan_flush.sh $< $(CHECK_LAYOUT)/scan_chains.txt

# Memory BIST through the TAP on the final netlist
check-bist: $(CHECK_DIR)/chukar_final.v scripts/bist_run.sh $(CHECK_SOURCES) $(DESIGN_JSON)
	@mkdir -p $(CHECK_DIR)
	SIMULATE="$(SIMULATE)" DESIGN_JSON=$(DESIGN_JSON) BIST_DIR=$(CHECK_DIR)/bist scripts/bist_run.sh $<

# Insertion delay and skew of every clock and root gate, one corner a
# session. CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST take sign-off's
# parasitics; left empty, the routed metal is extracted. CLOCK_GROUPS
# may name the leaf nets that a change added, whose flops' worst paths
# are listed too. The tables are a report against no limit: sign-off's
# clocks and slack checks judge the trees. The check fails only where
# it cannot measure, such as a clock that reaches no flop.
CLOCK_LAYOUT    ?= $(CHECK_LAYOUT)/6_final.odb
CLOCK_SDC       ?= constraints/func.sdc
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
CLOCK_GROUPS    ?=
clock-trees: $(CLOCK_LAYOUT) scripts/clock_tree.tcl
	@mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/clock_tree_slow.txt $(CHECK_DIR)/clock_tree_fast.txt
	FLOW_DB=$< CLOCK_SDC=$(CLOCK_SDC) CLOCK_CORNER=slow CLOCK_SPEF=$(CLOCK_SPEF_SLOW) CLOCK_GROUPS='$(CLOCK_GROUPS)' \
	    CLOCK_TABLE=$(CHECK_DIR)/clock_tree_slow.txt $(PNR) scripts/clock_tree.tcl 2>&1 | tee $(CHECK_DIR)/clock_tree_slow.log
	FLOW_DB=$< CLOCK_SDC=$(CLOCK_SDC) CLOCK_CORNER=fast CLOCK_SPEF=$(CLOCK_SPEF_FAST) CLOCK_GROUPS='$(CLOCK_GROUPS)' \
	    CLOCK_TABLE=$(CHECK_DIR)/clock_tree_fast.txt $(PNR) scripts/clock_tree.tcl 2>&1 | tee $(CHECK_DIR)/clock_tree_fast.log

# ADC pin timing and the delay cells at each pin, one corner a session,
# with sign-off's parasitics, then again with each pin's bond pad, which
# extraction leaves out. WINDOW_PORTS may name other ports, and the
# check stops on a port that reaches no capture register.
WINDOW_SPEF_SLOW ?= $(CHECK_SIGNOFF)/parasitics/slow_1p08V_125C.spef
WINDOW_SPEF_FAST ?= $(CHECK_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
adc-window: $(CHECK_LAYOUT)/6_final.odb scripts/adc_window.tcl
	@mkdir -p $(CHECK_DIR)
	for pad in 0 1; do \
	    suffix=; if [ $$pad = 1 ]; then suffix=_bond_pad; fi; \
	    FLOW_DB=$< WINDOW_CORNER=slow WINDOW_SPEF=$(WINDOW_SPEF_SLOW) WINDOW_BOND_PAD=$$pad \
	        WINDOW_TABLE=$(CHECK_DIR)/adc_window_slow$$suffix.txt \
	        $(PNR) scripts/adc_window.tcl > $(CHECK_DIR)/adc_window_slow$$suffix.log 2>&1; \
	    FLOW_DB=$< WINDOW_CORNER=fast WINDOW_SPEF=$(WINDOW_SPEF_FAST) WINDOW_BOND_PAD=$$pad \
	        WINDOW_TABLE=$(CHECK_DIR)/adc_window_fast$$suffix.txt \
	        $(PNR) scripts/adc_window.tcl > $(CHECK_DIR)/adc_window_fast$$suffix.log 2>&1; \
	done
	cat $(CHECK_DIR)/adc_window_slow.txt $(CHECK_DIR)/adc_window_fast.txt
	cat $(CHECK_DIR)/adc_window_slow_bond_pad.txt $(CHECK_DIR)/adc_window_fast_bond_pad.txt

# IR drop of both rails at full load and at 1.25 times it, from the
# full-load instance powers that check-power lists; run check-power
# first. Each rail fails above IR_LIMIT_PCT at every scale: 2% is the
# specification's limit at 1.25 times full load (section 7.3), and is
# met at full load when it is met at 1.25 times it.
IR_INSTANCES ?= $(CHECK_DIR)/power/workload_instances.txt
IR_SCALES    ?= 1.00 1.25
IR_LIMIT_PCT ?= 2.0
ir-scaled: scripts/ir_drop.tcl scripts/ir_map.py
	failed=""; \
	for scale in $(IR_SCALES); do \
	    mkdir -p $(CHECK_DIR)/ir_scaled/$$scale; \
	    for net in VDD VSS; do \
	        IR_DB=$(POWER_LAYOUT) IR_INSTANCES=$(IR_INSTANCES) IR_SCALE=$$scale IR_NET=$$net IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	            IR_OUT=$(CHECK_DIR)/ir_scaled/$$scale $(PNR) scripts/ir_drop.tcl > $(CHECK_DIR)/ir_scaled/$$scale/$$net.log 2>&1 \
	            || failed="$$failed $$net@$$scale"; \
	        grep '^IR' $(CHECK_DIR)/ir_scaled/$$scale/$$net.log; \
	    done; \
	    python3 scripts/ir_map.py $(CHECK_DIR)/ir_scaled/$$scale/*.voltage.csv --limit-pct $(IR_LIMIT_PCT) \
	        --out $(CHECK_DIR)/ir_scaled/$$scale; \
	done; \
	if [ -n "$$failed" ]; then echo "IR FAIL:$$failed"; exit 1; fi; \
	echo "IR PASS: both rails within $(IR_LIMIT_PCT)% at scales $(IR_SCALES)"

# IR drop pictures from sign-off's voltages
ir-maps: scripts/ir_map.py
	@mkdir -p $(CHECK_DIR)
	python3 scripts/ir_map.py $(CHECK_SIGNOFF)/ir/*.voltage.csv --out $(CHECK_DIR)/ir

# Signal pin density of the routed layout, with the gcell edges that
# global routing left over their capacity. Only the release layout keeps
# its routed database.
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
congestion-map: $(FLOW_DIR)/5_route.odb scripts/congestion_map.py scripts/png_picture.py
	@mkdir -p $(CHECK_DIR)
	python3 scripts/congestion_map.py $(FLOW_DIR)/5_route.def $(FLOW_DIR)/reports/5_route_congestion.rpt \
	    --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
	    $(wildcard $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_*_bist.lef) --out $(CHECK_DIR)/congestion.png

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The views are of the release layout unless told otherwise. Another
# layout is named by its folder (6_final.odb, 6_final.def, 6_final.gds)
# and needs a HANDOFF_DIR of its own. HANDOFF_SIGNOFF is the sign-off
# output of the same layout, whose netlist and parasitics the views are
# compared with where the folder exists.
HANDOFF_DIR     ?= build/handoff
HANDOFF_LAYOUT  ?= $(FLOW_DIR)
HANDOFF_SIGNOFF ?= build/signoff/chukar
HANDOFF_CORNERS := slow typ fast
PORT_CORNERS    := slow fast

ifneq ($(abspath $(HANDOFF_LAYOUT)),$(abspath $(FLOW_DIR)))
ifeq ($(abspath $(HANDOFF_DIR)),$(abspath build/handoff))
$(error HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) needs a HANDOFF_DIR other than build/handoff)
endif
endif

HANDOFF_DB      := $(HANDOFF_LAYOUT)/6_final.odb
HANDOFF_TOOL     = FLOW_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR)
HANDOFF_SPEF    := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/chukar_%.spef)
HANDOFF_VIEWS   := $(HANDOFF_DIR)/chukar.gds $(HANDOFF_DIR)/chukar.lef $(HANDOFF_DIR)/chukar.v \
                   $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/chukar_%.lib) $(HANDOFF_SPEF) \
                   $(MODES:%=$(HANDOFF_DIR)/chukar_%.sdc)

.PHONY: handoff handoff-views check-port-timing check-views

# Every view of the die at both grades, the timing models' ports against
# the flat layout, and the LEF, netlist and SPEF against the layout and
# sign-off
handoff: grade-handoff grade-handoff-115

handoff-views: $(HANDOFF_VIEWS) check-port-timing check-views

# The GDS that sign-off reads: fill, seal ring and bond pads
$(HANDOFF_DIR)/chukar.gds: $(HANDOFF_LAYOUT)/6_final.gds
	@mkdir -p $(@D)/logs
	cp $< $@

$(HANDOFF_DIR)/chukar.lef: $(HANDOFF_DB) flow/handoff.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_VIEW=lef $(HANDOFF_TOOL) flow/handoff.tcl > $(@D)/logs/lef.log 2>&1

# Logical netlist, and the physical one with every cell and supply
$(HANDOFF_DIR)/chukar.v $(HANDOFF_DIR)/chukar_physical.v &: $(HANDOFF_DB) flow/handoff.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_VIEW=netlist $(HANDOFF_TOOL) flow/handoff.tcl > $(@D)/logs/netlist.log 2>&1

# One extraction gives the SPEF of every corner
$(HANDOFF_SPEF) &: $(HANDOFF_DB) flow/handoff.tcl flow/settings/route.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_VIEW=spef $(HANDOFF_TOOL) flow/handoff.tcl > $(@D)/logs/spef.log 2>&1

# Each corner's timing model in a session of its own
$(HANDOFF_DIR)/chukar_%.lib: $(HANDOFF_DIR)/chukar_%.spef $(HANDOFF_DB) flow/handoff.tcl $(SETUP)
	HANDOFF_VIEW=liberty HANDOFF_CORNER=$* $(HANDOFF_TOOL) flow/handoff.tcl > $(@D)/logs/liberty_$*.log 2>&1

$(HANDOFF_DIR)/chukar_%.sdc: $(HANDOFF_DB) flow/handoff.tcl $(SETUP)
	@mkdir -p $(@D)/logs
	HANDOFF_VIEW=sdc HANDOFF_MODE=$* $(HANDOFF_TOOL) flow/handoff.tcl > $(@D)/logs/sdc_$*.log 2>&1

# Worst paths at the board ports of the flat layout, with the same SPEF
$(HANDOFF_DIR)/ports/paths_%.txt: $(HANDOFF_DIR)/chukar_%.spef $(HANDOFF_DB) scripts/port_paths.tcl $(SETUP)
	@mkdir -p $(@D)
	PORT_CORNER=$* PORT_SPEF=$< PORT_REPORT=$@ FLOW_DB=$(HANDOFF_DB) $(PNR) scripts/port_paths.tcl > $(@D)/paths_$*.log 2>&1

# PORT_TIMING_FAULT may name a sed script that edits a copy of each
# model first, so that the check is seen to fail
port_model = $(if $(PORT_TIMING_FAULT),$(HANDOFF_DIR)/ports/chukar_$(1).lib,$(HANDOFF_DIR)/chukar_$(1).lib)
check-port-timing: $(PORT_CORNERS:%=$(HANDOFF_DIR)/chukar_%.lib) $(PORT_CORNERS:%=$(HANDOFF_DIR)/ports/paths_%.txt) \
		scripts/port_timing.py
ifdef PORT_TIMING_FAULT
	for corner in $(PORT_CORNERS); do \
	    sed -f $(PORT_TIMING_FAULT) $(HANDOFF_DIR)/chukar_$$corner.lib > $(HANDOFF_DIR)/ports/chukar_$$corner.lib; \
	    ! cmp -s $(HANDOFF_DIR)/chukar_$$corner.lib $(HANDOFF_DIR)/ports/chukar_$$corner.lib; \
	done
endif
	python3 scripts/port_timing.py \
	    $(foreach corner,$(PORT_CORNERS),--corner $(call port_model,$(corner)) $(HANDOFF_DIR)/ports/paths_$(corner).txt) \
	    | tee $(HANDOFF_DIR)/ports/port_timing.txt

# Sign-off's parasitics of each hand-off corner
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ  := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# Views of the masters, to tell the physical-only cells
VIEW_CELLS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
              $(wildcard $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_*_bist.lef) \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

# VIEWS_FAULT may name a sed script, and VIEWS_FAULT_FILE the view that
# it edits (chukar.lef, chukar.v or chukar_typ.spef), so that the check
# is seen to fail on a copy
view_file = $(if $(filter $(1),$(VIEWS_FAULT_FILE)),$(HANDOFF_DIR)/views/$(1),$(HANDOFF_DIR)/$(1))
check-views: $(HANDOFF_DIR)/chukar.lef $(HANDOFF_DIR)/chukar.v $(HANDOFF_SPEF) $(HANDOFF_DB) scripts/compare_views.py
	@mkdir -p $(HANDOFF_DIR)/views
ifdef VIEWS_FAULT
	sed -f $(VIEWS_FAULT) $(HANDOFF_DIR)/$(VIEWS_FAULT_FILE) > $(HANDOFF_DIR)/views/$(VIEWS_FAULT_FILE)
	! cmp -s $(HANDOFF_DIR)/$(VIEWS_FAULT_FILE) $(HANDOFF_DIR)/views/$(VIEWS_FAULT_FILE)
endif
	python3 scripts/compare_views.py --def $(HANDOFF_LAYOUT)/6_final.def --lef $(call view_file,chukar.lef) \
	    --netlist $(call view_file,chukar.v) --cells $(VIEW_CELLS) --signoff "$(HANDOFF_SIGNOFF)" \
	    $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner) $(call view_file,chukar_$(corner).spef) \
	        $(SIGNOFF_CORNER_$(corner)).spef) \
	    | tee $(HANDOFF_DIR)/views/compare_views.txt

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

include tools/equivalence/equivalence.mk

.PHONY: equivalence equivalence-top

# The core is cut from the placed chip and compared with the RTL with
# test_mode held low. EQUIVALENCE_FAULT may name a sed script that
# edits the placed netlist first, so that the check is seen to fail.
equivalence: $(FLOW_DIR)/3_place.odb $(SYNTH_DIR)/chukar.v flow/netlist.tcl scripts/core_netlist.py
	@mkdir -p $(EQUIVALENCE_DIR)
	FLOW_DB=$(FLOW_DIR)/3_place.odb NETLIST_FILE=$(EQUIVALENCE_DIR)/3_place.v \
	    $(PNR) flow/netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1
ifdef EQUIVALENCE_FAULT
	sed -i.good -f $(EQUIVALENCE_FAULT) $(EQUIVALENCE_DIR)/3_place.v
	! cmp -s $(EQUIVALENCE_DIR)/3_place.v.good $(EQUIVALENCE_DIR)/3_place.v
endif
	python3 scripts/core_netlist.py --synthesis $(SYNTH_DIR)/chukar.v --layout $(EQUIVALENCE_DIR)/3_place.v \
	    $(EQUIVALENCE_LEAVE_OUT:%=--leave-out %) -o $(EQUIVALENCE_DIR)/core.v
	$(PROVE_EQUIVALENCE) $(filter-out rtl/chukar.sv,$(RTL))

# The synthesized chip against the whole RTL, pads compared at their
# pins. EQUIVALENCE_FAULT may name a sed script for the netlist's copy.
equivalence-top: $(SYNTH_DIR)/chukar.v tools/equivalence/top.sh tools/equivalence/top.yaml \
		tools/equivalence/pad_boxes.v
	EQUIVALENCE_FAULT=$(EQUIVALENCE_FAULT) $(PROVE_TOP_EQUIVALENCE) $(RTL)

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

.PHONY: ci

# Function checks, the flow through placement, the floorplan and scan
# targets, equivalence and the early constraint check
ci:
	scripts/ci.sh

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

.PHONY: signoff signoff-release

# The die from the RTL to GDS, the sign-off command on both grades and
# the project's own checks of each; outside CI. Only SIGNOFF PASS passes.
# RECORD=1 has the sign-off command write its figures to runs/signoff.csv,
# to be committed after a change that moves them. SIGNOFF_OUTPUT=FILE
# takes a recorded output of the command for every configuration instead
# of running it.
RECORD ?= 0
signoff:
	SIGNOFF_RECORD=$(RECORD) scripts/signoff.sh

# The release bars on every configuration, on the build and figures that
# make signoff left; each run writes to a folder of its own
signoff-release:
	scripts/signoff.sh release

# ------------------------------------------------------------------
# Die of release 1.6
# ------------------------------------------------------------------

include grade/grade.mk
