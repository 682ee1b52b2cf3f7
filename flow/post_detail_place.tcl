# Placed design for the equivalence check, the floorplan check and sign-off's early run
source [file join [file dirname [info script]] checks.tcl]
check_macros
check_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/3_place_slack.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/3_place_slack.rpt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/3_place_slack.rpt
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/3_place_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/3_place_paths.rpt
report_design_area > $::env(REPORTS_DIR)/3_place_area.rpt

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
