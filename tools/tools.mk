# ------------------------------------------------------------------
# tools.mk   Command lines of synthesis, layout and simulation
# ------------------------------------------------------------------

# Fixed, so that every run repeats exactly
THREADS := 4

# Synthesis: output folder, threads, then the RTL files
SYNTHESIZE = gatesyn tools/synth.tcl $(SYNTH_DIR) $(THREADS)

# Place and route: runs one OpenROAD Tcl script from the project's root
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Simulation in four states: an option file (-f) and a top (-top) follow
SIMULATE = poppy sim --threads $(THREADS) --seed 1 -nospecify
