# ------------------------------------------------------------------
# grade.mk   Die of release 1.6, from synthesis to GDS
# ------------------------------------------------------------------

GRADE_DIR      := build/grade
GRADE_SRC      := $(GRADE_DIR)/src
GRADE_SYNTH    := $(GRADE_DIR)/synth
GRADE_FLOW     := $(GRADE_DIR)/flow
GRADE_SPARE    := $(GRADE_DIR)/spare
GRADE_PATCHES  := eco/rtl.patch eco/bench.patch eco/metal/rtl.patch eco/metal/bench.patch eco/repair/rtl.patch
GRADE_RTL      := $(RTL:%=$(GRADE_SRC)/%)
GRADE_BENCH    := $(wildcard tb/*.sv)
GRADE_BENCH    := $(GRADE_BENCH:%=$(GRADE_SRC)/%)
GRADE_SDC      := $(sort $(wildcard constraints/grade/*.sdc))
GRADE_SETUP    := $(SETUP) grade/flow/settings/common.tcl $(GRADE_SDC)
GRADE_PNR       = FLOW_VARIANT=grade $(PNR)
GRADE_ROUTE     = FLOW_VARIANT=grade $(ROUTE)

# The grade's own settings of the stages named, where it has any
grade_settings = $(wildcard $(1:%=grade/flow/settings/%.tcl))

.PHONY: grade-source grade-synth grade-floorplan grade-place grade-cts grade-route grade-final grade-spare \
	grade-reports grade-picture grade-ci-place grade-check-floorplan grade-equivalence grade-handoff grade-handoff-115

grade-source: $(GRADE_SRC)/applied
grade-synth: $(GRADE_SYNTH)/chukar.v
grade-floorplan: $(GRADE_FLOW)/2_floorplan.odb
grade-place: $(GRADE_FLOW)/3_place.odb $(MODES:%=$(GRADE_FLOW)/reports/3_place_%.rpt)
grade-cts: $(GRADE_FLOW)/4_cts.odb $(MODES:%=$(GRADE_FLOW)/reports/4_cts_%.rpt)
grade-route: $(GRADE_FLOW)/5_route.odb $(MODES:%=$(GRADE_FLOW)/reports/5_route_%.rpt)
grade-final: $(GRADE_SPARE)/6_final.gds $(GRADE_SYNTH)/chukar.v

# ------------------------------------------------------------------
# RTL of release 1.6: the patches of releases 1.2 and 1.4, then the repair
# ------------------------------------------------------------------

$(GRADE_SRC)/inputs.sum: $(RTL) $(wildcard tb/*.sv) $(GRADE_PATCHES) FORCE
	$(stamp)

$(GRADE_SRC)/applied: $(GRADE_SRC)/inputs.sum
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch; done
	touch $@

$(GRADE_RTL) $(GRADE_BENCH): $(GRADE_SRC)/applied
	@test -f $@

# ------------------------------------------------------------------
# Synthesis against the grade's period
# ------------------------------------------------------------------

$(GRADE_SYNTH)/inputs.sum: $(GRADE_RTL) tools/synth.tcl $(SDC) $(GRADE_SDC) FORCE
	$(stamp)

$(GRADE_SYNTH)/chukar.v: SYNTH_DIR := $(GRADE_SYNTH)
$(GRADE_SYNTH)/chukar.v: $(GRADE_SYNTH)/inputs.sum
	SYNTH_SDC=constraints/grade/func.sdc $(SYNTHESIZE) chukar_core $(filter-out %/chukar.sv,$(GRADE_RTL)) 2>&1 \
	    | tee $(GRADE_SYNTH)/logs/synth_core.log
	SYNTH_SDC=constraints/grade/func.sdc $(SYNTHESIZE) chukar $(GRADE_RTL) 2>&1 | tee $(GRADE_SYNTH)/logs/synth_ring.log
	cat $(GRADE_SYNTH)/core.v $(GRADE_SYNTH)/pad_ring.v > $@

# ------------------------------------------------------------------
# Layout stages, the release's scripts with the grade's settings
# ------------------------------------------------------------------

$(GRADE_FLOW)/2_floorplan.sum: $(GRADE_SYNTH)/chukar.v $(GRADE_SETUP) flow/floorplan.tcl flow/pdn.tcl \
		flow/settings/floorplan.tcl flow/settings/pdn.tcl flow/scan_swap.tcl $(call grade_settings,floorplan pdn) FORCE
	$(stamp)

$(GRADE_FLOW)/2_floorplan.odb: $(GRADE_FLOW)/2_floorplan.sum
	$(GRADE_PNR) flow/floorplan.tcl 2>&1 | tee $(GRADE_FLOW)/logs/2_floorplan.log

$(GRADE_FLOW)/3_place.sum: $(GRADE_FLOW)/2_floorplan.odb $(GRADE_SETUP) flow/place.tcl flow/settings/place.tcl \
		flow/settings/route.tcl flow/scan_stitch.tcl $(call grade_settings,place route) FORCE
	$(stamp)

$(GRADE_FLOW)/3_place.odb: $(GRADE_FLOW)/3_place.sum
	$(GRADE_PNR) flow/place.tcl 2>&1 | tee $(GRADE_FLOW)/logs/3_place.log

$(GRADE_FLOW)/4_cts.sum: $(GRADE_FLOW)/3_place.odb $(GRADE_SETUP) flow/cts.tcl flow/modes.tcl flow/settings/cts.tcl \
		$(call grade_settings,cts) FORCE
	$(stamp)

$(GRADE_FLOW)/4_cts.odb: $(GRADE_FLOW)/4_cts.sum
	$(GRADE_PNR) flow/cts.tcl 2>&1 | tee $(GRADE_FLOW)/logs/4_cts.log

$(GRADE_FLOW)/5_route.sum: $(GRADE_FLOW)/4_cts.odb $(GRADE_SETUP) flow/route.tcl flow/modes.tcl flow/settings/route.tcl \
		$(call grade_settings,route) FORCE
	$(stamp)

$(GRADE_FLOW)/5_route.odb: $(GRADE_FLOW)/5_route.sum
	$(GRADE_ROUTE) flow/route.tcl 2>&1 | tee $(GRADE_FLOW)/logs/5_route.log

$(GRADE_FLOW)/5_2_eco.sum: $(GRADE_FLOW)/5_route.odb $(GRADE_SETUP) flow/eco.tcl flow/parasitics.tcl flow/modes.tcl \
		flow/settings/route.tcl flow/settings/eco.tcl $(call grade_settings,route eco) FORCE
	$(stamp)

$(GRADE_FLOW)/5_2_eco.odb: $(GRADE_FLOW)/5_2_eco.sum
	$(GRADE_ROUTE) flow/eco.tcl 2>&1 | tee $(GRADE_FLOW)/logs/5_2_eco.log

$(GRADE_FLOW)/6_final.sum: $(GRADE_FLOW)/5_2_eco.odb $(GRADE_SETUP) flow/finish.tcl flow/settings/finish.tcl \
		$(call grade_settings,finish) FORCE
	$(stamp)

$(GRADE_FLOW)/6_final.odb: $(GRADE_FLOW)/6_final.sum
	$(GRADE_PNR) flow/finish.tcl 2>&1 | tee $(GRADE_FLOW)/logs/6_final.log

$(GRADE_FLOW)/scan_chains.txt: $(GRADE_FLOW)/3_place.odb
	@test -f $@

# ------------------------------------------------------------------
# Spare groups of section 11 on the routed grade, then GDS
# ------------------------------------------------------------------

$(GRADE_SPARE)/spare.sum: $(GRADE_FLOW)/6_final.odb $(GRADE_FLOW)/scan_chains.txt $(GRADE_SETUP) flow/settings/route.tcl \
		spare/flow/spares.tcl spare/flow/settings.tcl grade/spare/settings.tcl FORCE
	$(stamp)

$(GRADE_SPARE)/6_final.odb: $(GRADE_SPARE)/spare.sum
	$(GRADE_ROUTE) spare/flow/spares.tcl 2>&1 | tee $(GRADE_SPARE)/logs/spares.log

$(GRADE_SPARE)/6_final.def $(GRADE_SPARE)/scan_chains.txt: $(GRADE_SPARE)/6_final.odb
	@test -f $@

$(GRADE_SPARE)/6_merged.gds: $(GRADE_SPARE)/6_final.def flow/gds.py
	$(GDS_MERGE) -r flow/gds.py -rd def_file=$< -rd output=$@ 2>&1 | tee $(GRADE_SPARE)/logs/6_final_gds.log

# A second, denser Metal2 fill in the windows that the first left short
# of the kit's minimum coverage
$(GRADE_SPARE)/6_final.gds: $(GRADE_SPARE)/6_merged.gds flow/fill.py
	$(GDS_MERGE) -r flow/fill.py -rd input_file=$< -rd output=$@ 2>&1 | tee $(GRADE_SPARE)/logs/6_final_fill.log

# ------------------------------------------------------------------
# Reports and pictures
# ------------------------------------------------------------------

$(GRADE_FLOW)/reports/3_place_%.rpt: $(GRADE_FLOW)/3_place.odb flow/report.tcl
	FLOW_MODE=$* FLOW_DB=$< $(GRADE_PNR) flow/report.tcl > $@ 2>&1

$(GRADE_FLOW)/reports/4_cts_%.rpt: $(GRADE_FLOW)/4_cts.odb flow/report.tcl
	FLOW_MODE=$* FLOW_DB=$< FLOW_TREE=1 $(GRADE_PNR) flow/report.tcl > $@ 2>&1

$(GRADE_FLOW)/reports/5_route_%.rpt: $(GRADE_FLOW)/5_route.odb flow/report.tcl flow/parasitics.tcl flow/settings/route.tcl
	FLOW_MODE=$* FLOW_DB=$< FLOW_TREE=1 FLOW_PARASITICS=extraction $(GRADE_PNR) flow/report.tcl > $@ 2>&1

$(GRADE_SPARE)/reports/6_final_%.rpt: $(GRADE_SPARE)/6_final.odb flow/report.tcl flow/parasitics.tcl flow/settings/route.tcl
	FLOW_MODE=$* FLOW_DB=$< FLOW_TREE=1 FLOW_PARASITICS=extraction $(GRADE_PNR) flow/report.tcl > $@ 2>&1

grade-reports: $(MODES:%=$(GRADE_SPARE)/reports/6_final_%.rpt)

$(GRADE_FLOW)/%.png: $(GRADE_FLOW)/%.odb flow/picture.tcl
	PICTURE_DEF=$(GRADE_FLOW)/$*.def PICTURE_PNG=$@ $(VIEW) flow/picture.tcl > $(GRADE_FLOW)/logs/$*_picture.log 2>&1

$(GRADE_SPARE)/6_final.png: $(GRADE_SPARE)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(GRADE_SPARE)/6_final.def PICTURE_PNG=$@ $(VIEW) flow/picture.tcl > $(GRADE_SPARE)/logs/6_final_picture.log 2>&1

grade-picture: $(GRADE_FLOW)/3_place.png $(GRADE_SPARE)/6_final.png

# ------------------------------------------------------------------
# Checks of the placed grade
# ------------------------------------------------------------------

grade-ci-place: $(GRADE_FLOW)/3_place.odb flow/check.tcl flow/settings/check.tcl
	@failed=""; \
	for mode in $(MODES); do \
	    FLOW_MODE=$$mode FLOW_DB=$(GRADE_FLOW)/3_1_global.odb $(GRADE_PNR) flow/check.tcl \
	        > $(GRADE_FLOW)/logs/check_$$mode.log 2>&1 || failed="$$failed $$mode"; \
	    grep '^CHECK' $(GRADE_FLOW)/logs/check_$$mode.log; \
	done; \
	test -z "$$failed"

grade-check-floorplan: $(GRADE_FLOW)/3_place.odb scripts/floorplan_check.tcl
	@mkdir -p $(GRADE_DIR)/checks
	CHECK_DB=$< CHECK_CHAINS=$(GRADE_FLOW)/scan_chains.txt $(GRADE_PNR) scripts/floorplan_check.tcl 2>&1 \
	    | tee $(GRADE_DIR)/checks/floorplan.log

# Views of the 125 MHz grade, and of the 115 MHz grade with the release's
# own constraints
GRADE_HANDOFF_SIGNOFF ?= build/signoff/chukar-125
grade-handoff:
	FLOW_VARIANT=grade $(MAKE) handoff-views HANDOFF_DIR=$(GRADE_DIR)/handoff HANDOFF_LAYOUT=$(GRADE_SPARE) \
	    HANDOFF_SIGNOFF=$(GRADE_HANDOFF_SIGNOFF)

GRADE_HANDOFF_115_SIGNOFF ?= build/signoff/chukar-115
grade-handoff-115:
	FLOW_VARIANT=grade FLOW_SDC_DIR=constraints $(MAKE) handoff-views HANDOFF_DIR=$(GRADE_DIR)/handoff-115 \
	    HANDOFF_LAYOUT=$(GRADE_SPARE) HANDOFF_SIGNOFF=$(GRADE_HANDOFF_115_SIGNOFF)

# ------------------------------------------------------------------
# Worst setup by class of path at 8.0 ns, on the placement with ideal
# clocks
# ------------------------------------------------------------------

.PHONY: grade-classes
CLASS_TOOL = FLOW_MODE=func CLASS_BELOW=1.0 $(GRADE_PNR) scripts/path_classes.tcl

grade-classes: $(GRADE_FLOW)/3_place.odb scripts/path_classes.tcl
	@mkdir -p $(GRADE_DIR)/checks
	FLOW_DB=$(GRADE_FLOW)/3_place.odb CLASS_PLACED=1 $(CLASS_TOOL) 2>&1 | tee $(GRADE_DIR)/checks/classes_place.log \
	    | sed -n '/^Path classes/,$$p' > $(GRADE_DIR)/checks/classes_place.txt
	cat $(GRADE_DIR)/checks/classes_place.txt

# ------------------------------------------------------------------
# Equivalence: the placed grade's core against its RTL, and the
# synthesized chip against the whole RTL
# ------------------------------------------------------------------

.PHONY: grade-equivalence-top
grade-equivalence grade-equivalence-top: EQUIVALENCE_DIR := $(GRADE_DIR)/equivalence
grade-equivalence grade-equivalence-top: SYNTH_DIR := $(GRADE_SYNTH)

grade-equivalence: $(GRADE_FLOW)/3_place.odb $(GRADE_SYNTH)/chukar.v flow/netlist.tcl scripts/core_netlist.py
	@mkdir -p $(EQUIVALENCE_DIR)
	FLOW_DB=$(GRADE_FLOW)/3_place.odb NETLIST_FILE=$(EQUIVALENCE_DIR)/3_place.v \
	    $(GRADE_PNR) flow/netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1
ifdef EQUIVALENCE_FAULT
	sed -i.good -f $(EQUIVALENCE_FAULT) $(EQUIVALENCE_DIR)/3_place.v
	! cmp -s $(EQUIVALENCE_DIR)/3_place.v.good $(EQUIVALENCE_DIR)/3_place.v
endif
	python3 scripts/core_netlist.py --synthesis $(GRADE_SYNTH)/chukar.v --layout $(EQUIVALENCE_DIR)/3_place.v \
	    $(EQUIVALENCE_LEAVE_OUT:%=--leave-out %) -o $(EQUIVALENCE_DIR)/core.v
	$(PROVE_EQUIVALENCE) $(filter-out %/chukar.sv,$(GRADE_RTL))

grade-equivalence-top: $(GRADE_SYNTH)/chukar.v tools/equivalence/top.sh tools/equivalence/top.yaml \
		tools/equivalence/pad_boxes.v
	EQUIVALENCE_FAULT=$(EQUIVALENCE_FAULT) $(PROVE_TOP_EQUIVALENCE) $(GRADE_RTL)

# ------------------------------------------------------------------
# Distance from every flop to its nearest spare group (section 11.2)
# ------------------------------------------------------------------

.PHONY: grade-spare-distance
grade-spare-distance: $(GRADE_SPARE)/6_final.def scripts/spare_distance.py
	@mkdir -p $(GRADE_DIR)/checks
	python3 scripts/spare_distance.py $< --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    | tee $(GRADE_DIR)/checks/spare_distance.txt
