# Read-back of the routed DEF with the platform's LEFs, held to the outline and to the DEF's own counts

set failures 0
proc judge {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

source [file join [file dirname [info script]] design.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Counts that the DEF states in its section headers
set stream [open $::env(VIEWS_DEF)]
set stated {}
while {[gets $stream line] >= 0} {
    if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS) (\d+) ;} $line -> section count]} {
        dict set stated $section $count
    }
}
close $stream

set die [$block getDieArea]
set size [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
judge "outline" [expr {$size eq $::env(VIEWS_OUTLINE)}] "die $size um, fixed at $::env(VIEWS_OUTLINE)"
judge "components" [expr {[llength [$block getInsts]] == [dict get $stated COMPONENTS]}] \
    "[llength [$block getInsts]] instances read of [dict get $stated COMPONENTS]"
judge "pins" [expr {[llength [$block getBTerms]] == [dict get $stated PINS]}] \
    "[llength [$block getBTerms]] ports read of [dict get $stated PINS]"
judge "nets" [expr {[llength [$block getNets]] == [dict get $stated NETS] + [dict get $stated SPECIALNETS]}] \
    "[llength [$block getNets]] nets read of [dict get $stated NETS] signal and [dict get $stated SPECIALNETS] supply nets"

# Every net with more than one terminal carries routing
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
judge "routing" [expr {[llength $unrouted] == 0}] "[llength $unrouted] connected nets without wires [lrange $unrouted 0 4]"

# The supplies reach M9, where the chip's grid lands
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set top 0
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
                    incr top
                }
            }
        }
    }
    judge "$supply straps" [expr {$top > 0}] "$top M9 straps"
}
puts [expr {$failures ? "DEF CHECK FAIL" : "DEF CHECK PASS"}]
