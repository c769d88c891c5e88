# ------------------------------------------------------------------
# mutant_threshold_seen.sed   Channel 1 threshold_seen stuck at 0
# ------------------------------------------------------------------
# Applied to a copy of rtl/channel.sv. After the one THRESHOLD write of
# the idle run, channel 1 keeps its threshold load pending, so the gate
# check must find that channel's ADC gate open through the idle window.
s/^\(        threshold_seen <= \)adc_threshold_toggle;$/\1(INDEX == 1) ? 1'b0 : adc_threshold_toggle;/
