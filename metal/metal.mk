# ------------------------------------------------------------------
# metal.mk   Release 1.4 metal revision on the spare layout
# ------------------------------------------------------------------

METAL_DIR     := build/metal
METAL_SRC     := $(METAL_DIR)/src
METAL_SYNTH   := $(METAL_DIR)/synth
METAL_FLOW    := $(METAL_DIR)/flow
METAL_PATCHES := eco/rtl.patch eco/bench.patch eco/metal/rtl.patch eco/metal/bench.patch
METAL_RTL     := $(RTL:%=$(METAL_SRC)/%)
METAL_BENCH   := $(wildcard tb/*.sv)
METAL_BENCH   := $(METAL_BENCH:%=$(METAL_SRC)/%)

.PHONY: metal-source metal-synth metal-final metal-reports metal-picture metal-map metal-fill metal-repeat \
	metal-handoff

metal-source: $(METAL_SRC)/applied
metal-synth: $(METAL_SYNTH)/chukar.v
metal-final: $(METAL_FLOW)/6_final.gds $(METAL_SYNTH)/chukar.v

# ------------------------------------------------------------------
# Patched copy of the RTL and bench: the time base pair, then the
# revision's pair
# ------------------------------------------------------------------

$(METAL_SRC)/inputs.sum: $(RTL) $(wildcard tb/*.sv) $(METAL_PATCHES) FORCE
	$(stamp)

$(METAL_SRC)/applied: $(METAL_SRC)/inputs.sum
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch; done
	touch $@

$(METAL_RTL) $(METAL_BENCH): $(METAL_SRC)/applied
	@test -f $@

# ------------------------------------------------------------------
# Synthesis of the revised RTL, which equivalence compares against
# ------------------------------------------------------------------

$(METAL_SYNTH)/inputs.sum: $(METAL_RTL) tools/synth.tcl $(SDC) FORCE
	$(stamp)

$(METAL_SYNTH)/chukar.v: SYNTH_DIR := $(METAL_SYNTH)
$(METAL_SYNTH)/chukar.v: $(METAL_SYNTH)/inputs.sum
	$(SYNTHESIZE) chukar_core $(filter-out %/chukar.sv,$(METAL_RTL)) 2>&1 | tee $(METAL_SYNTH)/logs/synth_core.log
	$(SYNTHESIZE) chukar $(METAL_RTL) 2>&1 | tee $(METAL_SYNTH)/logs/synth_ring.log
	cat $(METAL_SYNTH)/core.v $(METAL_SYNTH)/pad_ring.v > $@

# ------------------------------------------------------------------
# Metal stage on the routed release 1.3 database
# ------------------------------------------------------------------

$(METAL_FLOW)/metal.sum: $(SPARE_FLOW)/6_final.odb $(SPARE_FLOW)/scan_chains.txt $(SETUP) flow/settings/route.tcl \
		metal/flow/metal.tcl metal/flow/settings.tcl FORCE
	$(stamp)

$(METAL_FLOW)/6_final.odb: $(METAL_FLOW)/metal.sum
	$(ROUTE) metal/flow/metal.tcl 2>&1 | tee $(METAL_FLOW)/logs/metal.log

$(METAL_FLOW)/6_final.def $(METAL_FLOW)/scan_chains.txt $(METAL_FLOW)/changed_nets.txt \
		$(METAL_FLOW)/used_cells.txt: $(METAL_FLOW)/6_final.odb
	@test -f $@

# The same stage at the threads of the other stages, half those of the
# detailed router, into a folder of its own: both DEF files must be the
# same
METAL_REPEAT := $(METAL_DIR)/repeat
metal-repeat: $(METAL_FLOW)/6_final.def
	@mkdir -p $(METAL_REPEAT)/logs
	METAL_DIR=$(METAL_REPEAT) $(PNR) metal/flow/metal.tcl > $(METAL_REPEAT)/logs/metal.log 2>&1
	sha256sum $(METAL_FLOW)/6_final.def $(METAL_REPEAT)/6_final.def | tee $(METAL_REPEAT)/def.sha256
	test "$$(cut -d' ' -f1 $(METAL_REPEAT)/def.sha256 | sort -u | wc -l)" = 1

# ------------------------------------------------------------------
# GDS with the fill of release 1.3, redone only where wires changed
# ------------------------------------------------------------------

$(METAL_FLOW)/6_merged.gds: $(METAL_FLOW)/6_final.def flow/gds.py
	$(GDS_MERGE) -r flow/gds.py -rd def_file=$< -rd output=$@ 2>&1 | tee $(METAL_FLOW)/logs/6_merged_gds.log

$(METAL_FLOW)/6_final.gds: $(METAL_FLOW)/6_merged.gds eco/flow/fill.py
	$(GDS_MERGE) -r eco/flow/fill.py -rd input_file=$< -rd output=$@ 2>&1 | tee $(METAL_FLOW)/logs/6_final_fill.log

# Fill and base layers against release 1.3: a base layer must be the same,
# and fill may differ only in the tiles that hold a changed wire.
# FILL_START_GDS may name another start, so that the check is seen to fail.
FILL_START_GDS ?= $(SPARE_FLOW)/6_final.gds
metal-fill: $(FILL_START_GDS) $(METAL_FLOW)/6_final.gds scripts/fill_change.py
	@mkdir -p $(METAL_DIR)/checks
	$(GDS_MERGE) -r scripts/fill_change.py -rd start_gds=$(FILL_START_GDS) -rd final_gds=$(METAL_FLOW)/6_final.gds \
	    2>&1 | tee $(METAL_DIR)/checks/fill_change.txt

# ------------------------------------------------------------------
# Reports, pictures and views
# ------------------------------------------------------------------

$(METAL_FLOW)/reports/6_final_%.rpt: $(METAL_FLOW)/6_final.odb flow/report.tcl flow/parasitics.tcl flow/settings/route.tcl
	FLOW_MODE=$* FLOW_DB=$< FLOW_TREE=1 FLOW_PARASITICS=extraction $(PNR) flow/report.tcl > $@ 2>&1

metal-reports: $(MODES:%=$(METAL_FLOW)/reports/6_final_%.rpt)

$(METAL_FLOW)/6_final.png: $(METAL_FLOW)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(METAL_FLOW)/6_final.def PICTURE_PNG=$@ $(VIEW) flow/picture.tcl > $(METAL_FLOW)/logs/6_final_picture.log 2>&1

metal-picture: $(METAL_FLOW)/6_final.png

# The spare cells that the revision used in red, and the start cells whose
# pins it moved in blue, over the release 1.3 layout
$(METAL_DIR)/metal_cells.png: $(SPARE_FLOW)/6_final.def $(METAL_FLOW)/6_final.def $(METAL_FLOW)/used_cells.txt \
		scripts/eco_map.py scripts/png_picture.py
	python3 scripts/eco_map.py $(SPARE_FLOW)/6_final.def $(METAL_FLOW)/6_final.def --cells $(METAL_FLOW)/used_cells.txt \
	    --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
	    $(wildcard $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_*_bist.lef) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	    --out $@

metal-map: $(METAL_DIR)/metal_cells.png

METAL_HANDOFF_SIGNOFF ?= build/signoff/chukar-metal
metal-handoff:
	$(MAKE) handoff-views HANDOFF_DIR=$(METAL_DIR)/handoff HANDOFF_LAYOUT=$(METAL_FLOW) \
	    HANDOFF_SIGNOFF=$(METAL_HANDOFF_SIGNOFF)
