# ------------------------------------------------------------------
# eco.mk   Time base ECO on the release 1.1 layout
# ------------------------------------------------------------------

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_CONES   := $(ECO_DIR)/cones
ECO_FLOW    := $(ECO_DIR)/flow
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RTL     := $(RTL:%=$(ECO_SRC)/%)
ECO_BENCH   := $(wildcard tb/*.sv)
ECO_BENCH   := $(ECO_BENCH:%=$(ECO_SRC)/%)

.PHONY: eco-source eco-synth eco-cones eco-final eco-reports eco-map eco-picture

eco-source: $(ECO_SRC)/applied
eco-synth: $(ECO_SYNTH)/chukar.v
eco-cones: $(ECO_CONES)/time_base_cone.v $(ECO_CONES)/read_cone.v
eco-final: $(ECO_FLOW)/6_final.gds $(ECO_SYNTH)/chukar.v

# ------------------------------------------------------------------
# Patched copy of the RTL and bench
# ------------------------------------------------------------------

$(ECO_SRC)/inputs.sum: $(RTL) $(wildcard tb/*.sv) $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	touch $@

$(ECO_RTL) $(ECO_BENCH): $(ECO_SRC)/applied
	@test -f $@

# ------------------------------------------------------------------
# Synthesis of the patched RTL, which equivalence compares against
# ------------------------------------------------------------------

$(ECO_SYNTH)/inputs.sum: $(ECO_RTL) tools/synth.tcl $(SDC) FORCE
	$(stamp)

$(ECO_SYNTH)/chukar.v: SYNTH_DIR := $(ECO_SYNTH)
$(ECO_SYNTH)/chukar.v: $(ECO_SYNTH)/inputs.sum
	$(SYNTHESIZE) chukar_core $(filter-out %/chukar.sv,$(ECO_RTL)) 2>&1 | tee $(ECO_SYNTH)/logs/synth_core.log
	$(SYNTHESIZE) chukar $(ECO_RTL) 2>&1 | tee $(ECO_SYNTH)/logs/synth_ring.log
	cat $(ECO_SYNTH)/core.v $(ECO_SYNTH)/pad_ring.v > $@

# ------------------------------------------------------------------
# Added logic, synthesized alone
# ------------------------------------------------------------------

# The command line is kept in a file of its own and summed with the
# sources, so that a changed option reruns the cones as a changed file does
$(ECO_CONES)/command.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' '$(SYNTHESIZE_CONE)' | cmp -s - $@ || printf '%s\n' '$(SYNTHESIZE_CONE)' > $@

$(ECO_CONES)/time_base_cone.sum: eco/logic/time_base_cone.sv eco/logic/cones.sdc $(ECO_SRC)/rtl/count_crossing.sv \
		$(ECO_SRC)/rtl/synchronizer.sv $(ECO_CONES)/command.txt FORCE
	$(stamp)

$(ECO_CONES)/time_base_cone.v: $(ECO_CONES)/time_base_cone.sum
	$(SYNTHESIZE_CONE) --top time_base_cone --sdc eco/logic/cones.sdc -o $@ \
	    $(ECO_SRC)/rtl/synchronizer.sv $(ECO_SRC)/rtl/count_crossing.sv eco/logic/time_base_cone.sv \
	    2>&1 | tee $(ECO_CONES)/logs/time_base_cone.log

$(ECO_CONES)/read_cone.sum: eco/logic/read_cone.sv $(ECO_CONES)/command.txt FORCE
	$(stamp)

$(ECO_CONES)/read_cone.v: $(ECO_CONES)/read_cone.sum
	$(SYNTHESIZE_CONE) --top read_cone -o $@ eco/logic/read_cone.sv 2>&1 | tee $(ECO_CONES)/logs/read_cone.log

# ------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------

$(ECO_FLOW)/eco.sum: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/scan_chains.txt $(ECO_CONES)/time_base_cone.v \
		$(ECO_CONES)/read_cone.v $(SETUP) flow/modes.tcl flow/parasitics.tcl flow/settings/route.tcl \
		flow/settings/eco.tcl eco/flow/time_base.tcl eco/flow/settings.tcl FORCE
	$(stamp)

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/eco.sum
	$(ROUTE) eco/flow/time_base.tcl 2>&1 | tee $(ECO_FLOW)/logs/time_base.log

$(ECO_FLOW)/6_merged.gds: $(ECO_FLOW)/6_final.odb flow/gds.py
	$(GDS_MERGE) -r flow/gds.py -rd def_file=$(ECO_FLOW)/6_final.def -rd output=$@ \
	    2>&1 | tee $(ECO_FLOW)/logs/6_merged_gds.log

# A second, denser metal fill in the windows that the ECO's routes left
# short of the kit's minimum coverage
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_merged.gds flow/fill.py
	$(GDS_MERGE) -r flow/fill.py -rd input_file=$< -rd output=$@ 2>&1 | tee $(ECO_FLOW)/logs/6_final_fill.log

# Timing of the ECO layout by mode, as the flow reports its own
$(ECO_FLOW)/reports/6_final_%.rpt: $(ECO_FLOW)/6_final.odb flow/report.tcl flow/parasitics.tcl flow/settings/route.tcl
	FLOW_MODE=$* FLOW_DB=$< FLOW_TREE=1 FLOW_PARASITICS=extraction $(PNR) flow/report.tcl > $@ 2>&1

eco-reports: $(MODES:%=$(ECO_FLOW)/reports/6_final_%.rpt)

# The added cells in red over the start layout
$(ECO_DIR)/eco_cells.png: $(FLOW_DIR)/6_final.def $(ECO_FLOW)/6_final.def scripts/eco_map.py scripts/png_picture.py
	python3 scripts/eco_map.py $(FLOW_DIR)/6_final.def $(ECO_FLOW)/6_final.def \
	    --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
	    $(wildcard $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_*_bist.lef) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	    --out $@

eco-map: $(ECO_DIR)/eco_cells.png

# Picture of the ECO layout
$(ECO_FLOW)/6_final.png: $(ECO_FLOW)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(ECO_FLOW)/6_final.def PICTURE_PNG=$@ $(VIEW) flow/picture.tcl > $(ECO_FLOW)/logs/6_final_picture.log 2>&1

eco-picture: $(ECO_FLOW)/6_final.png
