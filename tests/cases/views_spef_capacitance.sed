# ------------------------------------------------------------------
# views_spef_capacitance.sed   Typical SPEF with the slow corner's scale
# ------------------------------------------------------------------

s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/
