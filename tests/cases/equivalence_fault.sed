# ------------------------------------------------------------------
# equivalence_fault.sed   First NAND gate of the placed core made a NOR
# ------------------------------------------------------------------
# Applied to a copy of the placed netlist; the equivalence check must
# then fail.
0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /
