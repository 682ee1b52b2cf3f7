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

# Worst paths into and out of the register files, which the clock lead trades against each other
set macro_inputs {}
set macro_outputs {}
foreach inst [get_cells -hierarchical *] {
    if {[string match fakeregfile* [get_property $inst ref_name]]} {
        lappend macro_inputs {*}[get_pins -of_objects $inst -filter "direction==input"]
        lappend macro_outputs {*}[get_pins -of_objects $inst -filter "direction==output"]
    }
}
set report $::env(REPORTS_DIR)/6_final_macro_paths.rpt
report_checks -to $macro_inputs -path_delay max -corner slow -format full_clock_expanded -digits 1 > $report
report_checks -from $macro_outputs -path_delay max -corner slow -format full_clock_expanded -digits 1 >> $report
report_checks -to $macro_inputs -path_delay min -corner fast -format full_clock_expanded -digits 1 >> $report

# Cells that repair added, by the prefix that each step gives them
set added {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(hold|rebuffer|load_slew|remap|split|clone)[0-9]+$} [$inst getName] -> kind]} {
        dict incr added $kind
    }
}
set stream [open $::env(REPORTS_DIR)/6_final_area.rpt a]
puts $stream "cells added by repair: [join [lmap {kind count} $added {format "%s %d" $kind $count}] {, }]"
close $stream
