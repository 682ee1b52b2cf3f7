# Checks that stop the flow: illegal macros, unconnected supplies, unconstrained endpoints

proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $boxes] == 0} {
        lappend faults "no macro found"
    }
    foreach fault $faults {
        puts "check: macro: $fault"
    }
    if {[llength $faults] > 0} {
        error "check: [llength $faults] macro faults"
    }
    puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin on its net, and every net reached from the grid
proc check_supplies {} {
    set block [ord::get_db_block]
    global_connect
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "check: supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "check: $open supply pins unconnected"
    }

    # The kit's M8 and M9 carry no resistance, which the grid analysis refuses
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            error "check: power grid of $net: $message"
        }
    }
    puts "check: every supply pin connected"
}

# An endpoint that the setup check lists but that a delay limit from an unclocked port times is constrained too
proc check_endpoints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock > $report
    set open {}
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Warning* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq "" || [get_property $pin slack_max] > 1e29} {
            lappend open $name
        }
    }
    close $stream
    if {[llength $open] > 0} {
        error "check: [llength $open] unconstrained endpoints or unclocked registers, such as [lrange $open 0 4]; see $report"
    }
    puts "check: every endpoint constrained"
}
