# ------------------------------------------------------------------
# reset_x_unknown_enable.sed   Delay-line read enable from unreset data
# ------------------------------------------------------------------
# Applied to a copy of rtl/delay_line.sv; the reset check must then
# report B_MEN of all eight delay lines as unknown.
s/^    \.B_MEN       (read_enable),/    .B_MEN       (read_enable | read_data[0]),/
