# ------------------------------------------------------------------
# shift.sdc   125 MHz grade, scan shift mode
# ------------------------------------------------------------------

# Shift runs at 25 MHz in every grade
source constraints/shift.sdc
