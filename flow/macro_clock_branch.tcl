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

set count 0
set ::branch_offset $offset
foreach port_net [dict keys $branches] {
    set macros [lsort -unique [dict get $branches $port_net]]
    set ::branch [branch_build $block $port_net $macros $root_size $count]
    set branch $::branch
    set count [dict get $branch count]

    # Stages and trunk sizes by the group's mean arrival, then the leaves by their own, of the choices whose slews
    # keep the aim
    renew_target
    branch_choose_groups $block $branch $slew_aim $most_stages $stage_sizes $trunk_sizes group_target_error
    branch_size_leaves $block $branch $slew_aim 3 [list [lmap size $leaf_sizes {list - $size}]] -1 renew_target \
        leaf_target_error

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
