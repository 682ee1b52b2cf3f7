# Read-back of the logic netlist, the parasitics and one mode's constraints at one corner, as a timer reads them

source [file join [file dirname [info script]] libraries.tcl]
set failures 0
proc judge {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

foreach file [corner_libraries $::env(VIEWS_CORNERS)] {
    read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design grimma_op
set cells [llength [get_cells *]]
judge "netlist link" [expr {$cells > 0}] "[file tail $::env(VIEWS_NETLIST)] links with $cells cells"

read_sdc $::env(VIEWS_SDC)
judge "[file tail $::env(VIEWS_SDC)] read" [expr {[llength [all_clocks]] == 3}] \
    "[llength [all_clocks]] clocks: [join [lmap clock [all_clocks] {get_name $clock}] {, }]"

read_spef $::env(VIEWS_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

# A driver whose net reaches nothing has no wire and so no parasitics: an unused output of a full adder, say
set loaded {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $name
    }
}
judge "[file tail $::env(VIEWS_SPEF)] annotation" [expr {[info exists unannotated] && [info exists partial] \
    && [llength $loaded] == 0 && $partial == 0}] \
    "[expr {$unannotated - [llength $loaded]}] drivers of nets that reach nothing and [llength $loaded] loaded ones\
    unannotated, $partial partly annotated"
foreach name [lrange $loaded 0 9] {
    puts "  unannotated: $name"
}

# Slack from these views, for the log only. Sign-off judges the timing.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [expr {$failures ? "NETLIST CHECK FAIL" : "NETLIST CHECK PASS"}]
