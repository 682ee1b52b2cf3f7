# Setup slack in ps of every crossbar port at the slow corner on a stage's database, one line a port
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PORT_SLACK_STAGE).odb $::env(PORT_SLACK_STAGE).sdc
set_propagated_clock [all_clocks]
estimate_parasitics $::env(PORT_SLACK_PARASITICS)

set stream [open $::env(PORT_SLACK_REPORT) w]
set count 0
foreach direction {output input} {
    set names [lmap object [get_ports -filter "direction == $direction" xbar_*] {get_full_name $object}]
    foreach port [lsort $names] {
        if {$direction eq "output"} {
            set paths [find_timing_paths -to [get_ports $port] -corner slow -path_delay max]
        } else {
            set paths [find_timing_paths -from [get_ports $port] -corner slow -path_delay max]
        }
        if {[llength $paths] == 0} {
            error "port_slack: no path at $port"
        }
        puts $stream [format "%s %s %.1f" $direction $port [get_property [lindex $paths 0] slack]]
        incr count
    }
}
close $stream
puts "port_slack: $count crossbar ports written"
