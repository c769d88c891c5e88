# ------------------------------------------------------------------
# Makefile   Chip build from RTL to placed layout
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
SETUP := flow/setup.tcl flow/settings/common.tcl $(SDC)
VIEW  := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

.PHONY: synth floorplan place ci-place picture FORCE

synth: $(SYNTH_DIR)/chukar.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb $(MODES:%=$(FLOW_DIR)/reports/3_place_%.rpt)
picture: $(FLOW_DIR)/2_floorplan.png $(FLOW_DIR)/3_place.png

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stamp is rewritten only when the sums of its inputs change, so a
# stage reruns for new content and never for a newer date alone.
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

$(SYNTH_DIR)/inputs.sum: $(RTL) tools/synth.tcl $(SDC) FORCE
	$(stamp)

$(SYNTH_DIR)/chukar.v: $(SYNTH_DIR)/inputs.sum
	$(SYNTHESIZE) $(RTL) 2>&1 | tee $(SYNTH_DIR)/logs/synth.log

$(FLOW_DIR)/2_floorplan.sum: $(SYNTH_DIR)/chukar.v $(SETUP) flow/floorplan.tcl flow/pdn.tcl \
		flow/settings/floorplan.tcl flow/settings/pdn.tcl FORCE
	$(stamp)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sum
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log

$(FLOW_DIR)/3_place.sum: $(FLOW_DIR)/2_floorplan.odb $(SETUP) flow/place.tcl flow/settings/place.tcl FORCE
	$(stamp)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.sum
	$(PNR) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_place.log

# ------------------------------------------------------------------
# Reports, checks and pictures
# ------------------------------------------------------------------

$(FLOW_DIR)/reports/3_place_%.rpt: $(FLOW_DIR)/3_place.odb flow/report.tcl
	FLOW_MODE=$* FLOW_DB=$< $(PNR) flow/report.tcl > $@ 2>&1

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
