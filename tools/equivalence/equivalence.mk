# ------------------------------------------------------------------
# equivalence.mk   Equivalence check command lines
# ------------------------------------------------------------------

EQUIVALENCE_DIR := build/equivalence

# Core outputs left out of both designs: the scan chain ends, which
# the RTL ties low
EQUIVALENCE_LEAVE_OUT := scan_out

# Folder, core netlist, synthesis hints, threads and outputs left out;
# the RTL follows
PROVE_EQUIVALENCE = tools/equivalence/run.sh $(EQUIVALENCE_DIR) $(EQUIVALENCE_DIR)/core.v \
    $(SYNTH_DIR)/hints_core $(THREADS) "$(EQUIVALENCE_LEAVE_OUT)"

# Chip netlist of synthesis and threads; the RTL follows
PROVE_TOP_EQUIVALENCE = tools/equivalence/top.sh $(EQUIVALENCE_DIR)/top $(SYNTH_DIR)/chukar.v $(THREADS)
