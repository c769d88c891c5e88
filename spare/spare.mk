# ------------------------------------------------------------------
# spare.mk   Spare cell groups on the release 1.2 layout
# ------------------------------------------------------------------

SPARE_DIR  := build/spare
SPARE_FLOW := $(SPARE_DIR)/flow

.PHONY: spare-final spare-picture

spare-final: $(SPARE_FLOW)/6_final.gds

# ------------------------------------------------------------------
# Spare stage on the routed database
# ------------------------------------------------------------------

$(SPARE_FLOW)/spare.sum: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/scan_chains.txt $(SETUP) flow/settings/route.tcl \
		spare/flow/spares.tcl spare/flow/settings.tcl FORCE
	$(stamp)

$(SPARE_FLOW)/6_final.odb: $(SPARE_FLOW)/spare.sum
	$(ROUTE) spare/flow/spares.tcl 2>&1 | tee $(SPARE_FLOW)/logs/spares.log

$(SPARE_FLOW)/6_final.def $(SPARE_FLOW)/scan_chains.txt: $(SPARE_FLOW)/6_final.odb
	@test -f $@

$(ECO_FLOW)/scan_chains.txt: $(ECO_FLOW)/6_final.odb
	@test -f $@

# ------------------------------------------------------------------
# GDS with the fill of release 1.2
# ------------------------------------------------------------------

$(SPARE_FLOW)/6_merged.gds: $(SPARE_FLOW)/6_final.def flow/gds.py
	$(GDS_MERGE) -r flow/gds.py -rd def_file=$< -rd output=$@ 2>&1 | tee $(SPARE_FLOW)/logs/6_merged_gds.log

$(SPARE_FLOW)/6_final.gds: $(SPARE_FLOW)/6_merged.gds eco/flow/fill.py
	$(GDS_MERGE) -r eco/flow/fill.py -rd input_file=$< -rd output=$@ 2>&1 | tee $(SPARE_FLOW)/logs/6_final_fill.log

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

$(SPARE_FLOW)/6_final.png: $(SPARE_FLOW)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(SPARE_FLOW)/6_final.def PICTURE_PNG=$@ $(VIEW) flow/picture.tcl > $(SPARE_FLOW)/logs/6_final_picture.log 2>&1

spare-picture: $(SPARE_FLOW)/6_final.png

# ------------------------------------------------------------------
# Distance from every flop to its nearest group, against the plan's
# 450 um (specification, section 11.2)
# ------------------------------------------------------------------

.PHONY: spare-distance spare-handoff

spare-distance: $(SPARE_FLOW)/6_final.def scripts/spare_distance.py
	@mkdir -p $(SPARE_DIR)/checks
	python3 scripts/spare_distance.py $< --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    | tee $(SPARE_DIR)/checks/spare_distance.txt

# ------------------------------------------------------------------
# Hand-off views of the spare layout
# ------------------------------------------------------------------

SPARE_HANDOFF_SIGNOFF ?= build/signoff/chukar-spare
spare-handoff:
	$(MAKE) handoff-views HANDOFF_DIR=$(SPARE_DIR)/handoff HANDOFF_LAYOUT=$(SPARE_FLOW) \
	    HANDOFF_SIGNOFF=$(SPARE_HANDOFF_SIGNOFF)

# The spare cells in red over the release 1.2 layout
$(SPARE_DIR)/spare_cells.png: $(ECO_FLOW)/6_final.def $(SPARE_FLOW)/6_final.def scripts/eco_map.py scripts/png_picture.py
	python3 scripts/eco_map.py $(ECO_FLOW)/6_final.def $(SPARE_FLOW)/6_final.def \
	    --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
	    $(wildcard $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_*_bist.lef) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	    --out $@

.PHONY: spare-map
spare-map: $(SPARE_DIR)/spare_cells.png
