# Area and power recovery of a routed layout, as a physical ECO: the plan of eco/recovery_plan.py takes hold
# buffers out and gives the kept ones the kit's delay cells; the changed cells alone are legalized and their nets
# routed again; then the routed parasitics are extracted and every hold miss that is left gets a delay cell, until
# none is left. The clock tree, ports, pins and every other cell stay where they are.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow scan.tcl]
source [file join [file dirname [info script]] .. flow slack.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
load_design $::env(RECOVERY_START) 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(RECOVERY_REPORT) w]
set ::touched {}
# The least hold slack, in ps, that every end keeps on the routed layout once the ECO is done (specification,
# section Hold repair): the flow's extraction read 0.85 ps more hold slack than sign-off's on the worst path
set keep_hold $::env(RECOVERY_KEEP_HOLD)
set delay_cell $::env(RECOVERY_DELAY_CELL)

# Start state
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set start_area [signal_area]
lassign [trace_chains $::env(RECOVERY_REPORTS)/chains_before.rpt] - - start_orders

# The plan
set removals {}
set resizes {}
set stream [open $::env(RECOVERY_PLAN)]
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    switch [lindex $line 0] {
        remove { lappend removals [lindex $line 1] }
        resize { lappend resizes [lrange $line 1 2] }
        default { error "recover: unknown plan line: $line" }
    }
}
close $stream
# The plan names cells by their timer names; the database escapes brackets
proc plan_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "recover: no cell $name in the database"
    }
    return $inst
}

# Fill leaves the rows and comes back after routing
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Kept buffers take their new cells in place
set movable {}
foreach entry $resizes {
    lassign $entry name master_name
    set inst [plan_instance $name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        error "recover: $name can't become $master_name"
    }
    lappend movable [$inst getName]
}

# Buffers that go: every load of the output net moves to the input net
set removed_cells 0
foreach name $removals {
    set inst [plan_instance $name]
    if {![regexp {^(eco_)?hold[0-9]+$} [$inst getName]]} {
        error "recover: $name is not a hold buffer"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]] > 0} {
        error "recover: $name drives a port"
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            attach $iterm $in_net
        }
    }
    dict set ::touched [$in_net getName] 1
    dict unset ::touched [$out_net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed_cells
}

# Legalizing: the resized cells alone may move
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked $start_cells
foreach name $movable {
    dict unset locked $name
}
legalize $locked
touch_cells $start_cells

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

define_process_corner -ext_model_index 0 X

set unwired [route_touched 1 $route_args]
set misses [hold_misses $keep_hold 1]
puts $report "round 1: [llength $removals] hold buffers removed, [llength $resizes] resized, $unwired nets routed again;\
    [llength $misses] ends under $keep_hold ps of hold slack"

# Each end that still misses gets one delay cell before it, as long as any end misses, at most four rounds
set added {}
for {set round 2} {$round <= 5 && [llength $misses] > 0} {incr round} {
    global_route -start_incremental
    set before [llength $added]
    set added [concat $added [add_hold_delays $misses $delay_cell recovery_hold $report $round]]
    legalize $locked
    touch_cells $start_cells
    set unwired [route_touched $round $route_args]
    set misses [hold_misses $keep_hold $round]
    puts $report "round $round: [expr {[llength $added] - $before}] delay cells added, $unwired nets routed again;\
        [llength $misses] ends under $keep_hold ps of hold slack"
}
if {[llength $misses] > 0} {
    error "recover: [llength $misses] ends still under $keep_hold ps of hold slack: [lrange $misses 0 9]"
}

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
    if {$drivers != 1 || $loads == 0} {
        lappend open "$name ($drivers drivers, $loads loads)"
    }
}
if {[llength $open] > 0} {
    error "recover: nets with no single driver or no load: [lrange $open 0 9]"
}

# The chains keep their order and length
lassign [trace_chains $::env(RECOVERY_CHAIN_REPORT)] lengths latches orders
if {$orders ne $start_orders} {
    error "recover: the scan chains changed"
}

# What the recovery did
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && ![[$inst getMaster] isFiller]} {
        lassign [dict get $start_cells $name] master location
        incr moved [expr {$location ne [$inst getLocation]}]
        incr resized [expr {$master ne [[$inst getMaster] getName]}]
    }
}
set end_area [signal_area]
puts $report "\nhold buffers removed: $removed_cells"
puts $report "hold buffers resized: $resized"
puts $report "delay cells added for routed hold misses: [llength $added]"
puts $report "cells of the start moved: $moved"
puts $report "fill cells removed before placement: $fill"
puts $report [format "area of the cells with a signal pin: %.1f um2 -> %.1f um2 (%.1f um2 less)" $start_area $end_area \
    [expr {$start_area - $end_area}]]
puts $report "chains: [lsort -integer -unique $lengths] flops, $latches lockup latches, order unchanged"
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
