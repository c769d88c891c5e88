# ------------------------------------------------------------------
# bench_soft_clear_kept.sed   Clear in soft reset left out of model
# ------------------------------------------------------------------
# Applied to a copy of the bench files; time_base_soft_clear then
# expects the counts from before the clear and must fail.
/task run_time_base_soft_clear/,/endtask/s/^\( *\)board\.clear_counters();/\1;/
