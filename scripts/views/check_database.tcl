# Read-back of the router's own database in the router, against the DEF written from it

set failures 0
proc judge {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]

set stream [open $::env(VIEWS_DEF)]
set stated {}
while {[gets $stream line] >= 0} {
    if {[regexp {^(COMPONENTS|PINS) (\d+) ;} $line -> section count]} {
        dict set stated $section $count
    }
}
close $stream

judge "block" [expr {[$block getName] eq "grimma_op"}] "[$block getName]"
judge "components" [expr {[llength [$block getInsts]] == [dict get $stated COMPONENTS]}] \
    "[llength [$block getInsts]] instances, [dict get $stated COMPONENTS] in the DEF"
judge "pins" [expr {[llength [$block getBTerms]] == [dict get $stated PINS]}] \
    "[llength [$block getBTerms]] ports, [dict get $stated PINS] in the DEF"
puts [expr {$failures ? "DATABASE CHECK FAIL" : "DATABASE CHECK PASS"}]
