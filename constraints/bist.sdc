# ------------------------------------------------------------------
# bist.sdc   Memory BIST mode
# ------------------------------------------------------------------

# The BIST enable is a TAP register, not a pin, and every clock runs at
# its functional rate, so the functional constraints hold unchanged.
source constraints/func.sdc
