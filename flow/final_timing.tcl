# Routed timing at each corner. The final report reads the extracted parasitics once for all corners, which is
# known to leave fast-corner hold a few picoseconds off sign-off's, so each corner reads them again here.
source [file join [file dirname [info script]] slack.tcl]

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_corner_slack $::env(REPORTS_DIR)/6_final_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/6_final_paths.rpt
report_design_area > $::env(REPORTS_DIR)/6_final_area.rpt
