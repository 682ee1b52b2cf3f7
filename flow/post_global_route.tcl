# Timing on the global routes, which decides whether detailed routing is worth its time
source [file join [file dirname [info script]] slack.tcl]

estimate_parasitics -global_routing
report_corner_slack $::env(REPORTS_DIR)/5_global_route_slack.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_global_route_paths.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/5_global_route_paths.rpt
report_design_area > $::env(REPORTS_DIR)/5_global_route_area.rpt
