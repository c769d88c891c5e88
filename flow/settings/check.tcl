# ------------------------------------------------------------------
# check.tcl   Check settings
# ------------------------------------------------------------------

# Scan outputs: their pads drive only in test mode, with the output
# enable held off in the other modes, so no path reaches the pins there
set outputs_off [dict create \
    func  {^adc_data_io\[[0-7]\]$} \
    bist  {^adc_data_io\[[0-7]\]$} \
    shift {^$}]

# Macro orientations of the floorplan: N, and FS for the lower delay lines
set macro_orientations {R0 MX}
