# One mode's constraints written out flat on the routed block, as the chip's flow reads them

source [file join [file dirname [info script]] design.tcl]
foreach corner $::env(VIEWS_CORNERS) {
    read_spef -corner $corner $::env(VIEWS_SPEF)
}

# The port budgets count from the mean clock arrival at the registers, which needs the built tree. With both corners
# loaded, the reference register is the one nearest the mean at either corner.
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)

set written $::env(VIEWS_OUTPUT).written
write_sdc -no_timestamp -digits 4 $written

# The drivers at the inputs are left out. The chip drives these ports from its own cells, and the timing model
# would count a driver's delay into every arc, the clock ports' included.
set stream [open $written]
set lines [split [read $stream] \n]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell }]
set dropped [expr {[llength $lines] - [llength $kept]}]
if {$dropped != [llength [all_inputs]]} {
    error "sdc: $dropped driver lines in $written, expected one for each of the [llength [all_inputs]] inputs"
}
set stream [open $::env(VIEWS_OUTPUT) w]
puts $stream "# Constraints of mode $::env(VIEWS_MODE) on the routed grimma_op, without the input drivers"
puts -nonewline $stream [join $kept \n]
close $stream
file delete $written
puts "sdc: $::env(VIEWS_OUTPUT) written, $dropped driver lines left out"
