# Slack summary of a stage, by corner

proc report_corner_slack {report} {
    set stream [open $report w]
    puts $stream "worst slack, all corners"
    close $stream
    report_worst_slack -max -digits 1 >> $report
    report_tns -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_tns -min -digits 1 >> $report
    foreach corner $::env(CORNERS) {
        foreach delay {max min} {
            set stream [open $report a]
            puts $stream "\n$corner $delay"
            close $stream
            report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end -digits 1 >> $report
        }
    }
    report_clock_skew -digits 1 >> $report
    report_clock_skew -hold -digits 1 >> $report
}
