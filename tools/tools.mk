# ------------------------------------------------------------------
# tools.mk   Command lines of synthesis, layout and simulation
# ------------------------------------------------------------------

# Fixed, so that every run repeats exactly
THREADS := 4

# Synthesis: output folder, threads, then the RTL files
SYNTHESIZE = gatesyn tools/synth.tcl $(SYNTH_DIR) $(THREADS)

# Place and route: runs one OpenROAD Tcl script from the project's root,
# with the tool's own repair options in a hook
PNR = FLOW_HOOKS=tools/flow_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit

# Detailed routing gets eight threads, also fixed
ROUTE_THREADS := 8
ROUTE = FLOW_HOOKS=tools/flow_hooks.tcl laypnr -threads $(ROUTE_THREADS) -no_splash -exit

# GDS merge in KLayout's batch mode, with the kit's technology and cells
GDS_MERGE = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

# Simulation in four states: an option file (-f) and a top (-top) follow
SIMULATE = poppy sim --threads $(THREADS) --seed 1 -nospecify --timescale 1ns/1ps

# Added logic of an ECO, synthesized alone at the slow corner, with no
# clock gates and registers as written; --top, --sdc, -o and the files
# follow
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SYNTHESIZE_CONE = gatesyn --lib $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --lef $(KIT_CELLS)/lef/sg13g2_tech.lef --threads $(THREADS) --dont-use sg13g2_sighold --same-polarity
