# ------------------------------------------------------------------
# bench_clear_row_late.sed   Clear window of clear_row moved late
# ------------------------------------------------------------------
# Applied to a copy of the bench files; clear_row then expects the
# first count after the clear 10 samples later and must fail.
/task run_clear_row/,/endtask/s/^\( *\)low = adc\.sample_at(bit0 - 7 \* core_period) - 7;/\1low = adc.sample_at(bit0 - 7 * core_period) + 3;/
/task run_clear_row/,/endtask/s/^\( *\)high = adc\.sample_at(bit0 + 20 \* core_period) - 5;\(.*\)$/\1high = adc.sample_at(bit0 + 20 * core_period) + 5;\2/
