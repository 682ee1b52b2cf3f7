# Revision C in metal on release 1.5's routed database: spares of the plan in eco/revc/metal_plan.tcl leave their
# ties and join revision C's nets, and only the nets whose pins changed are routed again, below M6. No cell is added,
# removed, moved or resized, and fill stays.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow scan.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] revc metal_plan.tcl]
load_design $::env(REVC_METAL_START) 5_route.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

set block [ord::get_db_block]
set report [open $::env(REVC_METAL_REPORT) w]
set ::touched {}

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
lassign [trace_chains $::env(REVC_METAL_REPORTS)/chains_before.rpt] - - start_orders

proc net_of {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match revc_* $name]} {
            error "revc metal: release 1.5 has no net $name"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# A pin leaves its old net, which is routed again with it, and joins another
proc rewire {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "revc metal: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    $iterm connect [net_of $net_name]
    dict set ::touched $net_name 1
    puts $::report "  [$inst getName]/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Spares of the plan; a spare of the wrong kind or one already in use stops the stage
puts $report "spares rewired:"
foreach gate $revc_gates {
    lassign $gate name pins output
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        error "revc metal: no spare $name"
    }
    set driven [[$inst findITerm Y] getNet]
    if {$driven ne "NULL"} {
        error "revc metal: $name already drives [$driven getName]"
    }
    $inst setDoNotTouch 0
    dict for {pin net_name} $pins {
        rewire $inst $pin $net_name
    }
    rewire $inst Y $output
    $inst setDoNotTouch 1
}
lassign $revc_flop name pins
set flop [$block findInst $name]
dict for {pin net_name} $pins {
    rewire $flop $pin $net_name
}

puts $report "old loads moved:"
foreach move $revc_moved {
    lassign $move name pin old new
    set inst [$block findInst $name]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $old} {
        error "revc metal: $name/$pin is not on $old"
    }
    rewire $inst $pin $new
}

# Nothing may be left half connected: every new net has one driver and a load
foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {![string match revc_* $name]} {
        continue
    }
    set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$drivers != 1 || $loads == 0} {
        error "revc metal: new net $name has $drivers drivers and $loads loads"
    }
}

# Only the touched nets are routed again, below M6, so that the masks from M6 up keep their shapes
set_routing_layers -signal M2-M5
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# The changed nets keep to M2-M4: a new wire on M5 beside another net's via to M6 had the router move that via
{*}$::env(REVC_METAL_NET_LAYERS_COMMAND) $::env(REVC_METAL_NET_LAYERS) [lmap name [dict keys $::touched] {get_nets $name}]
set unwired [route_touched revc $route_args]
puts $report "nets routed again: [dict size $::touched] ($unwired had wires)"

# The chains keep their order, and no cell changed
lassign [trace_chains $::env(REVC_METAL_REPORTS)/chains.rpt] lengths latches orders
if {$orders ne $start_orders} {
    error "revc metal: the scan chains changed"
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "revc metal: $changed cells changed"
}
puts $report "cells added, removed, moved or resized: 0"

# Routed hold on the extracted wires, one corner at a time; a miss is reported, not mended here
set misses [hold_misses $::env(RECOVERY_KEEP_HOLD) revc]
puts $report "ends under $::env(RECOVERY_KEEP_HOLD) ps of hold slack: [llength $misses] [lrange $misses 0 9]"
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
