# Read-back of the abstract LEF as the chip's router sees it: the block placed in a small die, and a wire from the
# die's edge to each of its signal pins, routed and checked

set failures 0
proc judge {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

set platform $::env(VIEWS_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(VIEWS_LEF)

# The macro as the LEF states it
set master [[ord::get_db] findMaster grimma_op]
judge "macro" [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] "grimma_op of class [$master getType]"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set size [format "%.3f x %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
judge "outline" [expr {$size eq $::env(VIEWS_OUTLINE)}] "$size um, fixed at $::env(VIEWS_OUTLINE)"

set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getName] [list [$mterm getSigType] $layers [llength $boxes]]
    } elseif {[llength $boxes] == 1} {
        lappend signals [list [$mterm getName] [lindex $boxes 0]]
    } else {
        judge "pin [$mterm getName]" 0 "[llength $boxes] shapes, one expected"
    }
}
set stream [open $::env(VIEWS_DEF)]
set ports [regexp -all -line {^\s+- \S+ \+ NET \S+ .*\+ USE SIGNAL} [read $stream]]
close $stream
judge "signal pins" [expr {[llength $signals] == $ports}] "[llength $signals] with one shape each, $ports in the DEF"
foreach {supply use} {VDD POWER VSS GROUND} {
    set found [expr {[dict exists $supplies $supply] ? [dict get $supplies $supply] : {- - 0}}]
    judge "$supply pin" [expr {[lindex $found 0] eq $use && [lindex $found 1] eq "M9"}] \
        "[lindex $found 2] shapes on [lindex $found 1], use [lindex $found 0]"
}

# A wrapper with a port for each signal pin, the block at the die's centre on the common grid of the tracks, and
# each port on the die's edge in line with its pin
set stream [open $::env(VIEWS_ROUTE_WRAPPER) w]
puts $stream "module grimma_op_route ([join [lmap signal $signals {format p%d [lsearch -exact $signals $signal]}] {, }]);"
set connections {}
foreach signal $signals {
    set port p[lsearch -exact $signals $signal]
    puts $stream "  input $port;"
    lappend connections "    .[lindex $signal 0]($port)"
}
puts $stream "  grimma_op u_block (\n[join $connections ,\n]\n  );"
puts $stream "endmodule"
close $stream
read_verilog $::env(VIEWS_ROUTE_WRAPPER)
link_design grimma_op_route

set margin 11.52
set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 1.08 1.08 [expr {$width - 1.08}] [expr {$height - 1.08}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_inst -name u_block -origin [list $margin $margin] -status FIRM

foreach signal $signals {
    lassign $signal name box
    set port p[lsearch -exact $signals $signal]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + $margin}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + $margin}]
    set depth [expr {max([$box getDX], [$box getDY]) / double($dbu)}]
    set across [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
    if {[$box yMax] >= [$master getHeight]} {
        place_pin -pin_name $port -layer $layer -location [list $x [expr {$height - $depth / 2}]] -pin_size [list $across $depth]
    } elseif {[$box yMin] <= 0} {
        place_pin -pin_name $port -layer $layer -location [list $x [expr {$depth / 2}]] -pin_size [list $across $depth]
    } elseif {[$box xMin] <= 0} {
        place_pin -pin_name $port -layer $layer -location [list [expr {$depth / 2}] $y] -pin_size [list $depth $across]
    } else {
        place_pin -pin_name $port -layer $layer -location [list [expr {$width - $depth / 2}] $y] -pin_size [list $depth $across]
    }
}

set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $::env(VIEWS_ROUTE_DRC) -droute_end_iter 10
set violations 0
set stream [open $::env(VIEWS_ROUTE_DRC)]
foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $stream
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
judge "pin access" [expr {$unrouted == 0 && $violations == 0}] \
    "[llength $signals] wires routed from the die's edge to the pins, $unrouted unrouted, $violations violations"
puts [expr {$failures ? "ABSTRACT CHECK FAIL" : "ABSTRACT CHECK PASS"}]
