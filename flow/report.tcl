# ------------------------------------------------------------------
# report.tcl   Area and timing of a stage in one mode
# ------------------------------------------------------------------

source flow/setup.tcl
estimate_parasitics -placement

# Area
report_design_area
report_cell_usage

# Setup at the slow corner, hold at the fast one
report_checks -path_delay max -corner slow -format end -group_path_count 5 -digits 3
report_checks -path_delay min -corner fast -format end -group_path_count 5 -digits 3
report_checks -path_delay max -corner slow -digits 3
report_checks -path_delay min -corner fast -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators
