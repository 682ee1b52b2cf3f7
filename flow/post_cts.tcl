# After the clock tree: register files onto the tree, constraints against the built tree, repair at both corners
source [file join [file dirname [info script]] slack.tcl]

set block [ord::get_db_block]

# Leaf buffers of a tree: the drivers of rising-edge flops' clock nets that reach the root through buffers and an
# even number of inverters, with no clock gate on the way
proc tree_leaves {root} {
    set block [ord::get_db_block]
    set leaves {}
    set seen {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inverted 0
        set step $net
        set found 0
        for {set depth 0} {$depth < 40} {incr depth} {
            if {[$step getName] eq $root} {
                set found 1
                break
            }
            set output [$step getFirstOutput]
            if {$output eq "NULL"} {
                break
            }
            set master [[[$output getInst] getMaster] getName]
            if {[string match INV* $master]} {
                incr inverted
            } elseif {![string match BUF* $master]} {
                break
            }
            set step [[[$output getInst] findITerm A] getNet]
        }
        if {$found && $inverted % 2 == 0 && $step ne $net} {
            lappend leaves [$driver getInst]
        }
    }
    return $leaves
}

# Each register file gets a clock buffer of its own, fed from the input of the nearest leaf buffer, so that its
# clock arrives with the flops' and not one buffer ahead of them. Both of its clock pins share it.
set leaves_of {}
set count 0
foreach inst_name [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]] {
    set inst [$block findInst $inst_name]
    set root [lindex [lsearch -exact -inline -index 0 $::macro_clock_pins $inst_name] 2]
    if {![dict exists $leaves_of $root]} {
        dict set leaves_of $root [tree_leaves $root]
        if {[llength [dict get $leaves_of $root]] == 0} {
            error "post_cts: no leaf of the $root tree found"
        }
    }

    set pin_box [[$inst findITerm rclk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 1e18
    foreach leaf [dict get $leaves_of $root] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }

    # The two clock pins load it with 50 fF, more than a leaf drives, so it is the strongest buffer of the leaf's
    # flavour, which keeps its delay near the leaf's
    incr count
    set flavour [lindex [split [[$nearest getMaster] getName] _] end]
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavour]
    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$count"]
    set net [odb::dbNet_create $block "macro_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach entry [lsearch -exact -all -inline -index 0 $::macro_clock_pins $inst_name] {
        [$inst findITerm [lindex $entry 1]] connect $net
    }

    # Beside the pins, just outside the halo; detailed placement legalizes it
    set macro_box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - round(1.5 * $dbu) - [[$buffer getMaster] getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + round(1.5 * $dbu)}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "post_cts: %s clocked beside %s, %.1f um away" $inst_name [$nearest getName] [expr {$best / double($dbu)}]]
}
global_connect

# Port budgets count from the mean arrival at the registers, which exists only now
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SCRIPT)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_corner_slack $::env(REPORTS_DIR)/4_cts_before_repair.rpt

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slack $::env(REPORTS_DIR)/4_cts_slack.rpt
report_design_area > $::env(REPORTS_DIR)/4_cts_area.rpt
