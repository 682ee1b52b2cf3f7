# Deliberate test bug: damages a placed DEF in place, so that the floorplan check must fail on it.
# tclsh tests/faults/pins_damage.tcl KIND DEF, with KIND one of
#   swap    xbar_req_data[0] and xbar_req_data[1] trade places on the north edge
#   shift   mc_grant_valid moves one track (0.048 um) east along the south edge
#   edge    mc_grant_valid moves from the south edge to the north edge
#   layer   ahb_hsel moves from M5 to M3
#   die     the die grows by 1.728 um (four steps of 0.432 um) to the east
#   fill    1,000 extra BUFx24 cells (437 um2) take the placed netlist over 50% of the die

lassign $argv kind path
set handle [open $path]
set text [read $handle]
close $handle

# Start and end of one pin's entry in the PINS section
proc pin_span {text name} {
    set pins [string first "\nPINS " $text]
    set start [string first "\n    - $name + NET " $text $pins]
    if {$start < 0} {
        error "pins_damage: no pin $name"
    }
    set end [string first ";" $text $start]
    return [list $start $end]
}

proc pin_location {text name} {
    lassign [pin_span $text $name] start end
    if {![regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)} [string range $text $start $end] -> status x y orient]} {
        error "pins_damage: pin $name has no location"
    }
    return [list $x $y]
}

proc move_pin {text name x y} {
    lassign [pin_span $text $name] start end
    set entry [string range $text $start $end]
    regsub {\+ (FIXED|PLACED) \( -?\d+ -?\d+ \)} $entry "+ \\1 ( $x $y )" entry
    return [string replace $text $start $end $entry]
}

switch $kind {
    swap {
        lassign [pin_location $text {xbar_req_data[0]}] x0 y0
        lassign [pin_location $text {xbar_req_data[1]}] x1 y1
        set text [move_pin $text {xbar_req_data[0]} $x1 $y1]
        set text [move_pin $text {xbar_req_data[1]} $x0 $y0]
    }
    shift {
        lassign [pin_location $text mc_grant_valid] x y
        set text [move_pin $text mc_grant_valid [expr {$x + 48}] $y]
    }
    edge {
        lassign [pin_location $text mc_grant_valid] x y
        regexp {DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)} $text -> top
        set text [move_pin $text mc_grant_valid $x [expr {$top - $y}]]
    }
    layer {
        lassign [pin_span $text ahb_hsel] start end
        set entry [string range $text $start $end]
        if {![regsub {\+ LAYER M5 } $entry {+ LAYER M3 } entry]} {
            error "pins_damage: ahb_hsel is not on M5"
        }
        set text [string replace $text $start $end $entry]
    }
    die {
        if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text line x0 y0 x1 y1]} {
            error "pins_damage: no DIEAREA"
        }
        set text [string map [list $line "DIEAREA ( $x0 $y0 ) ( [expr {$x1 + 1728}] $y1 )"] $text]
    }
    fill {
        if {![regexp {\nCOMPONENTS (\d+) ;\n} $text line count]} {
            error "pins_damage: no COMPONENTS"
        }
        set extra ""
        for {set index 0} {$index < 1000} {incr index} {
            append extra "    - fault_fill_$index BUFx24_ASAP7_75t_R + PLACED ( 82944 80190 ) N ;\n"
        }
        set text [string map [list $line "\nCOMPONENTS [expr {$count + 1000}] ;\n$extra"] $text]
    }
    default {
        error "pins_damage: unknown kind $kind"
    }
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "pins_damage: $kind written to $path"
