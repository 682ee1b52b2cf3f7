# The register files' clock branch sized for its edges as well as its arrival, where the settings give
# MACRO_CLOCK_SLEW (ps). Sourced by post_cts.tcl in its own scope, with block, offset and branches set there.
#
# The branch taps the clock port's net beside the root buffer, as the first branch does, but every pin of it keeps a
# slew at most MACRO_CLOCK_SLEW on estimated wires, the worse of the two corners, so that the routed edges stay under
# the specification's 60 ps: one leaf buffer for each macro clock pin, which halves the load that a leaf drives; a
# trunk buffer for each group of macros; and between the branch root and each trunk a chain of up to three delay
# stages. The stages set each group's arrival in coarse steps and the trunk and leaf sizes finely, since a leaf sized
# for its edge can no longer be slowed by its size alone.

set slew_aim $::env(MACRO_CLOCK_SLEW)
set leaf_sizes {BUFx12 BUFx12f BUFx16f BUFx24}
set trunk_sizes {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set stage_sizes {BUFx2 BUFx3 BUFx4 BUFx6f}
if {[info exists ::env(MACRO_CLOCK_STAGE_SIZES)]} {
    set stage_sizes $::env(MACRO_CLOCK_STAGE_SIZES)
}
set most_stages 3

# The branch root drives the long net to the three trunks. BUFx24 loads the port's net as BUFx12f does (2.2 fF).
set root_size BUFx24

# Errors against one target at the slow corner: the group's mean arrival, or one leaf's
proc group_target_error {group} {
    set arrival [group_mean_arrival [dict get $::branch leaves] $group]
    return [list [expr {abs($arrival - $::branch_target)}] [format "mean arrival %.1f ps for a target of %.1f ps" \
        $arrival $::branch_target]]
}

proc leaf_target_error {name} {
    return [expr {abs([get_property [sta::find_pin $name] arrival_max_rise] - $::branch_target)}]
}

proc renew_target {} {
    estimate_parasitics -placement
    set ::branch_target [expr {[register_mean_arrival [dict get $::branch clock]] - $::branch_offset}]
}

# Where the settings bound the lead at both corners (MACRO_CLOCK_FF_FLOOR, MACRO_CLOCK_SS_CEILING, ps), the errors
# weigh the fast corner too. Wire delay is the same at both corners while a cell's halves at the fast one, so a pin
# that sits at the slow target behind long wires leads too little at the fast corner. Each picosecond of lead under
# the floor or over the ceiling costs four times a picosecond off the slow target, so a choice gives up about two
# picoseconds at the slow corner for one at the fast corner.
proc corner_error {lead_slow lead_fast} {
    return [expr {abs($lead_slow - $::branch_offset) + 4 * max(0.0, $::env(MACRO_CLOCK_FF_FLOOR) - $lead_fast)
        + 4 * max(0.0, $lead_slow - $::env(MACRO_CLOCK_SS_CEILING))}]
}

proc group_corner_error {group} {
    set pins {}
    dict for {name leaf} [dict get $::branch leaves] {
        if {[lindex $leaf 0] eq $group} {
            lappend pins $name
        }
    }
    set slow [tcl::mathop::+ {*}[dict values [scene_arrivals $pins slow]]]
    set fast [tcl::mathop::+ {*}[dict values [scene_arrivals $pins fast]]]
    set lead_slow [expr {[dict get $::register_means slow] - $slow / [llength $pins]}]
    set lead_fast [expr {[dict get $::register_means fast] - $fast / [llength $pins]}]
    return [list [corner_error $lead_slow $lead_fast] [format "mean lead %.1f ps slow, %.1f ps fast" $lead_slow $lead_fast]]
}

proc leaf_corner_error {name} {
    set lead_slow [expr {[dict get $::register_means slow] - [dict get [scene_arrivals [list $name] slow] $name]}]
    set lead_fast [expr {[dict get $::register_means fast] - [dict get [scene_arrivals [list $name] fast] $name]}]
    return [corner_error $lead_slow $lead_fast]
}

proc renew_means {} {
    estimate_parasitics -placement
    set pins {}
    foreach pin [all_registers -edge_triggered -clock [dict get $::branch clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e20} {
            lappend pins [get_full_name $pin]
        }
    }
    set ::register_means {}
    foreach scene {slow fast} {
        set times [dict values [scene_arrivals $pins $scene]]
        dict set ::register_means $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
}

set both_corners [expr {[info exists ::env(MACRO_CLOCK_FF_FLOOR)] && $::env(MACRO_CLOCK_FF_FLOOR) ne ""}]
set ::branch_stage_spread [expr {[info exists ::env(MACRO_CLOCK_STAGE_SPREAD)] && $::env(MACRO_CLOCK_STAGE_SPREAD)}]

set count 0
set ::branch_offset $offset
foreach port_net [dict keys $branches] {
    set macros [lsort -unique [dict get $branches $port_net]]
    set ::branch [branch_build $block $port_net $macros $root_size $count]
    set branch $::branch
    set count [dict get $branch count]

    # Stages and trunk sizes by the group's mean arrival, then the leaves by their own, of the choices whose slews
    # keep the aim
    if {$both_corners} {
        renew_means
        branch_choose_groups $block $branch $slew_aim $most_stages $stage_sizes $trunk_sizes group_corner_error
        branch_size_leaves $block $branch $slew_aim 3 [list [lmap size $leaf_sizes {list - $size}]] -1 renew_means \
            leaf_corner_error
    } else {
        renew_target
        branch_choose_groups $block $branch $slew_aim $most_stages $stage_sizes $trunk_sizes group_target_error
        branch_size_leaves $block $branch $slew_aim 3 [list [lmap size $leaf_sizes {list - $size}]] -1 renew_target \
            leaf_target_error
    }

    estimate_parasitics -placement
    set clock [dict get $branch clock]
    set mean [register_mean_arrival $clock]
    set groups [dict get $branch groups]
    lassign [branch_worst_slew [concat [list [dict get $branch root]] {*}[dict values [dict get $branch group_cells]] \
        {*}[lmap group [dict keys $groups] {branch_stages $block [branch_stage_prefix $branch $group]}]]] worst worst_pin
    dict for {name leaf} [dict get $branch leaves] {
        lassign $leaf group buffer
        set arrival [get_property [sta::find_pin $name] arrival_max_rise]
        puts [format "post_cts: %s clocked by %s (%s) at %.1f ps, %.1f ps ahead of the %s registers' mean of %.1f ps" \
            $name [$buffer getName] [[$buffer getMaster] getName] $arrival [expr {$mean - $arrival}] $clock $mean]
    }
    puts [format "post_cts: worst slew on the %s register-file branch %.1f ps at %s against an aim of %.1f ps" \
        $port_net $worst $worst_pin $slew_aim]
    if {$worst > $slew_aim} {
        puts "post_cts: WARNING the $port_net register-file branch keeps a slew of [format %.1f $worst] ps, over $slew_aim ps"
    }
}
