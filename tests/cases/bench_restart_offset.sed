# ------------------------------------------------------------------
# bench_restart_offset.sed   Quick restart expected at E + 4
# ------------------------------------------------------------------
# Applied to a copy of the bench files; time_base_restart then models
# a run that starts within 22 periods of a stop one sample late and
# must fail on the exact counts.
s/offsets = '{3};/offsets = '{4};/
