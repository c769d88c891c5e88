# ------------------------------------------------------------------
# port_timing_bad_number.sed   Timing model with an unreadable value
# ------------------------------------------------------------------

0,/ values("/s/ values("\([-0-9]\)/ values("O\1/
