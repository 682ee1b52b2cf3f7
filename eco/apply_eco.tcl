# A functional ECO on a routed database: the cones of eco/synth_difference.py's patch, scan, placement, repair
# and incremental routing
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow scan.tcl]
source [file join [file dirname [info script]] .. flow slack.tcl]
load_design $::env(ECO_START) 5_route.sdc
source $::env(ECO_PATCH)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]
set ::touched {}
set ::sweep_seeds {}

# Start state
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] [$net isDoNotTouch]
}

source [file join [file dirname [info script]] eco_procs.tcl]

# Fill leaves the rows to the new cells and comes back after routing
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
        incr fill
    }
}

# Routes of what the edits touch are updated at the session's end
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Removed registers leave their chains: what followed each takes the net that fed it
set bridged 0
foreach name $eco_removed {
    set inst [instance $name]
    set feed [[$inst findITerm SI] getNet]
    set next [chain_next [[$inst findITerm QN] getNet]]
    if {$next eq "" || $feed eq "NULL"} {
        error "eco: $name is in no scan chain"
    }
    set first [lindex $next 0]
    if {[string match *dbBTerm* $first]} {
        dict set ::touched [[$first getNet] getName] 1
        $first connect $feed
        dict set ::touched [$feed getName] 1
    } else {
        attach $first $feed
    }
    incr bridged
}

# Removed registers go; a key point's new register takes over its output net
set redriven {}
foreach pair $eco_redriven {
    lassign $pair old new
    dict set redriven $new [[[instance $old] findITerm QN] getNet]
}
foreach name $eco_removed {
    set inst [instance $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE}} {
            lappend ::sweep_seeds $net
        }
        if {$net ne "NULL"} {
            dict set ::touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}

# New registers, as the scan flops that the floorplan's swap makes of them
set new_registers {}
set count 0
foreach entry $eco_registers {
    lassign $entry name cell clock
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> edge drive flavour]} {
        error "eco: $name is a $cell, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
    set net [expr {[dict exists $redriven $name] ? [dict get $redriven $name] : [odb::dbNet_create $block "eco_q_[incr count]"]}]
    attach [$inst findITerm QN] $net
    dict set new_registers $name $clock
}

# Copied logic: outputs first, so that every internal net exists before the inputs join
set eco_nets {}
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name cell pins
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "eco: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $name
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "eco" && [[$inst findITerm $pin] isOutputSignal]} {
            set net [odb::dbNet_create $block [lindex $reference 1]]
            dict set eco_nets [lindex $reference 1] $net
            attach [$inst findITerm $pin] $net
        }
    }
}

# A reference of the patch as a net of the database; a leaf register must have the pin that the copy reads
set ties 0
proc resolve {reference} {
    set block [ord::get_db_block]
    switch [lindex $reference 0] {
        eco {
            return [dict get $::eco_nets [lindex $reference 1]]
        }
        pin {
            lassign $reference - name pin
            set iterm [[instance $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: [$name] has no pin $pin, so the copy would read the other polarity"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9]+} $name _]_$pin"]
                attach $iterm $net
            }
            return $net
        }
        port {
            return [[$block findBTerm [lindex $reference 1]] getNet]
        }
        const {
            set kind [expr {[lindex $reference 1] ? "HI" : "LO"}]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIE${kind}x1_ASAP7_75t_R] "eco_tie_[incr ::ties]"]
            lappend ::new_cells [$tie getName]
            set net [odb::dbNet_create $block "eco_tie_${::ties}_net"]
            attach [$tie findITerm [expr {$kind eq "HI" ? "H" : "L"}]] $net
            return $net
        }
    }
    error "eco: unknown reference $reference"
}

foreach entry $eco_cells {
    lassign $entry name cell pins
    set inst [instance $name]
    foreach {pin reference} $pins {
        if {![[$inst findITerm $pin] isOutputSignal]} {
            attach [$inst findITerm $pin] [resolve $reference]
        }
    }
}

# Ends: the new registers' inputs and the changed registers' inputs take the copied cones
foreach entry $eco_ends {
    lassign $entry name pin reference
    set iterm [[instance $name] findITerm $pin]
    set old [attach $iterm [resolve $reference]]
    if {$old ne "NULL"} {
        lappend ::sweep_seeds $old
    }
}

# Logic that the change leaves without a load, back from the nets it let go. Clock tree cells, taps, fill, the
# lockup latches and kept cells stay whatever happens.
set swept {}
set work [lmap net $::sweep_seeds {$net getName}]
while {[llength $work] > 0} {
    set net [$block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|ICG|TAPCELL|FILLER|DECAP)} $master]
        || [regexp {^(clkbuf|clkload|macro_clock|scan_lockup|port_buffer)} [$inst getName]]} {
        continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
            incr busy [expr {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0}]
        }
    }
    if {$busy > 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend work [[$iterm getNet] getName]
            dict set ::touched [[$iterm getNet] getName] 1
        }
    }
    lappend swept [list [$inst getName] $master]
    odb::dbInst_destroy $inst
}

# Places: each new cell at the centre of the cells it joins, over a few rounds for cells that join only new ones
set placed {}
set pending [concat [dict keys $new_registers] $new_cells]
for {set round 0} {$round < 12 && [llength $pending] > 0} {incr round} {
    set left {}
    foreach name $pending {
        set inst [instance $name]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [[$iterm getMTerm] getName] in {SE SI}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ([dict exists $start_cells [$other_inst getName]] == 0 && ![dict exists $placed [$other_inst getName]])} {
                    continue
                }
                set box [$other_inst getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count == 0} {
            lappend left $name
            continue
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed $name 1
    }
    set pending $left
}
if {[llength $pending] > 0} {
    error "eco: no place found for $pending"
}

# Clock of each new register: the leaf net of the nearest register that its own clock reaches through buffers alone
proc ungated_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc distance {a b} {
    set one [$a getBBox]
    set two [$b getBBox]
    return [expr {abs(([$one xMin] + [$one xMax]) / 2 - ([$two xMin] + [$two xMax]) / 2) +
                  abs(([$one yMin] + [$one yMax]) / 2 - ([$two yMin] + [$two yMax]) / 2)}]
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $new_registers [$inst getName]]} {
        lappend flops $inst
    }
}
set leaf_port {}
dict for {name clock} $new_registers {
    set inst [instance $name]
    set best ""
    set best_distance 0
    foreach other $flops {
        set net [[$other findITerm CLK] getNet]
        if {![dict exists $leaf_port [$net getName]]} {
            dict set leaf_port [$net getName] [ungated_port $net]
        }
        if {[dict get $leaf_port [$net getName]] ne $clock} {
            continue
        }
        set gap [distance $inst $other]
        if {$best eq "" || $gap < $best_distance} {
            set best $other
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of $clock for $name"
    }
    attach [$inst findITerm CLK] [[$best findITerm CLK] getNet]
    puts $report "clock: $name on [[[$best findITerm CLK] getNet] getName], beside [$best getName]"
}

# Scan: each new register joins a chain after the nearest scan flop of its domain whose successor is of the
# same domain too, so that no chain changes clock anew and the lockup latches stay
set inserted 0
dict for {name clock} $new_registers {
    set inst [instance $name]
    set domain [scan_domain $inst]
    set best ""
    set best_distance 0
    foreach other $flops {
        if {[scan_domain $other] ne $domain} {
            continue
        }
        set next [chain_next [[$other findITerm QN] getNet]]
        set element [lindex $next 1]
        if {$next eq "" || [string match *dbBTerm* $element] || [[$element getMTerm] getName] ne "SI"} {
            continue
        }
        set successor [$element getInst]
        if {[dict exists $new_registers [$successor getName]] || [scan_domain $successor] ne $domain} {
            continue
        }
        set gap [distance $inst $other]
        if {$best eq "" || $gap < $best_distance} {
            set best $other
            set best_distance $gap
            set best_element $element
        }
    }
    if {$best eq ""} {
        error "eco: no place in a chain for $name"
    }
    attach [$inst findITerm SI] [$best_element getNet]
    attach $best_element [[$inst findITerm QN] getNet]
    attach [$inst findITerm SE] [[$best findITerm SE] getNet]
    puts $report "scan: $name after [$best getName], before [[$best_element getInst] getName]"
    incr inserted
}

# Legalizing: only the new cells may move
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)


# The ends that the change reaches: new registers' inputs, changed registers' inputs and the SI pins after new flops
set ends {}
dict for {name clock} $new_registers {
    set inst [instance $name]
    lappend ends "[$inst getName]/D" "[$inst getName]/SI"
    set next [chain_next [[$inst findITerm QN] getNet]]
    lappend ends "[[[lindex $next 1] getInst] getName]/SI"
}
foreach entry $eco_ends {
    lappend ends "[[instance [lindex $entry 0]] getName]/[lindex $entry 1]"
}
set end_pins {}
foreach end [lsort -unique $ends] {
    set pin [sta::find_pin $end]
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco: timing knows no pin $end"
    }
    lappend end_pins $pin
}

proc report_ends {stream title pins} {
    puts $stream "\n$title"
    foreach corner $::env(CORNERS) {
        foreach delay {max min} {
            set worst 1e30
            set where ""
            foreach pin $pins {
                foreach path [find_timing_paths -to $pin -path_delay $delay -corner $corner] {
                    if {[get_property $path slack] < $worst} {
                        set worst [get_property $path slack]
                        set where [get_full_name $pin]
                    }
                }
            }
            puts $stream [format "  %s %s: worst slack %.1f ps over %d ends, at %s" $corner \
                [expr {$delay eq "max" ? "setup" : "hold"}] $worst [llength $pins] $where]
        }
    }
}

legalize $start_cells
touch_cells $start_cells
set unwired [unwire]
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack $::env(ECO_REPORTS)/eco_before_repair.rpt
report_ends $report "ends of the change on global routes, before repair" $end_pins

# Repair reaches only the new cells and the nets whose pins changed: every other cell and net is dont_touch
global_route -start_incremental
set free_nets {}
foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
        dict set free_nets $name 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_REPAIR_ARGS)
foreach net [$block getNets] {
    $net setDoNotTouch [expr {[dict exists $start_nets [$net getName]] && [dict get $start_nets [$net getName]]}]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    $inst setDoNotTouch [expr {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 3]}]
}

# Cells of the repair take the ECO's prefix
set known [concat [dict keys $new_registers] $new_cells]
set repair {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized "$name [lindex [dict get $start_cells $name] 0] -> [[$inst getMaster] getName]"
        }
    } elseif {$name ni $known} {
        $inst rename "eco_$name"
        lappend repair "eco_$name [[$inst getMaster] getName]"
    }
}
legalize $start_cells
touch_cells $start_cells
incr unwired [unwire]
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack $::env(ECO_REPORTS)/eco_after_repair.rpt
report_ends $report "ends of the change on global routes, after repair" $end_pins

# Detailed routing of what lost its wires, with the release's settings
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Nothing may be left half connected
set open {}
foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set loads [llength [$net getBTerms]]
    set drivers 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
        incr drivers [$iterm isOutputSignal]
    }
    foreach bterm [$net getBTerms] {
        incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
    }
    if {$loads == 0 && $drivers == 0} {
        odb::dbNet_destroy $net
    } elseif {$drivers != 1} {
        lappend open "$name ($drivers drivers, $loads loads)"
    }
}
if {[llength $open] > 0} {
    error "eco: nets with no single driver: [lrange $open 0 9]"
}

# Chains, traced from each scan input, in the format of the stitching report
lassign [trace_chains $::env(ECO_CHAIN_REPORT)] lengths latches

# What the ECO did
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
puts $report "\nregisters removed: [llength $eco_removed], bridged out of their chains: $bridged"
puts $report "registers added: [dict size $new_registers], inserted into chains: $inserted"
puts $report "logic cells copied: [llength $new_cells]"
puts $report "cells swept: [llength $swept]"
foreach entry $swept {
    puts $report "  [join $entry { }]"
}
puts $report "cells added by repair: [llength $repair]"
foreach entry $repair {
    puts $report "  $entry"
}
puts $report "cells of the release resized: [llength $resized]"
foreach entry $resized {
    puts $report "  $entry"
}
puts $report "cells of the release moved: $moved"
puts $report "fill cells removed before placement: $fill"
puts $report "nets whose wires were taken off for rerouting: $unwired"
puts $report "chains: [lsort -integer -unique $lengths] flops, $latches lockup latches"
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
