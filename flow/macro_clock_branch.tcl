# The register files' clock branch sized for its edges as well as its arrival, where the settings give
# MACRO_CLOCK_SLEW (ps). Sourced by post_cts.tcl in its own scope, with block, dbu, offset and branches set there, and
# its procedures for the branch's root, clock and groups.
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

proc branch_master {size} {
    return [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
}

# Worst slew over the input and output pins of the given cells and the pins that their outputs drive, and its pin.
# An input on the clock port's net is left out: the chip's driver, which the constraints give, sets its slew.
proc branch_worst_slew {insts} {
    set worst 0.0
    set worst_pin ""
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            if {[$iterm isInputSignal] && [llength [[$iterm getNet] getBTerms]] > 0} {
                continue
            }
            set pins [list $iterm]
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set pins [concat $pins [[$iterm getNet] getITerms]]
            }
            foreach pin $pins {
                set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
                set slew [get_property [sta::find_pin $name] slew_max]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                    set worst_pin $name
                }
            }
        }
    }
    return [list $worst $worst_pin]
}

# Puts count delay stages of the given size between the branch net and a group's trunk, in place of the earlier ones
proc branch_set_stages {block branch_net trunk prefix count size} {
    set old 0
    while {[set stage [$block findInst "${prefix}_[incr old]"]] ne "NULL"} {
        set net [[$stage findITerm Y] getNet]
        odb::dbInst_destroy $stage
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    set input [$trunk findITerm A]
    $input disconnect
    set driven $branch_net
    for {set index 1} {$index <= $count} {incr index} {
        set stage [odb::dbInst_create $block [branch_master $size] "${prefix}_$index"]
        set net [odb::dbNet_create $block "${prefix}_${index}_out"]
        $net setSigType CLOCK
        [$stage findITerm A] connect $driven
        [$stage findITerm Y] connect $net
        $stage setLocation {*}[$trunk getLocation]
        $stage setPlacementStatus PLACED
        set driven $net
    }
    $input connect $driven
}

proc branch_stages {block prefix} {
    set stages {}
    set index 0
    while {[set stage [$block findInst "${prefix}_[incr index]"]] ne "NULL"} {
        lappend stages $stage
    }
    return $stages
}

# Arrival of a group as the mean over its clock pins, and its worst slew over the branch root and its own cells
proc group_timing {block leaves group prefix cells branch_root} {
    set total 0.0
    set pins 0
    dict for {name leaf} $leaves {
        if {[lindex $leaf 0] eq $group} {
            set total [expr {$total + [get_property [sta::find_pin $name] arrival_max_rise]}]
            incr pins
        }
    }
    lassign [branch_worst_slew [concat [list $branch_root] $cells [branch_stages $block $prefix]]] worst pin
    return [list [expr {$total / $pins}] $worst $pin]
}

set count 0
foreach port_net [dict keys $branches] {
    set macros [lsort -unique [dict get $branches $port_net]]

    lassign [macro_branch_root $block $port_net $root_size] branch_root branch_net
    set clock [macro_branch_clock $block $port_net]
    set groups [macro_branch_groups $block $macros]

    # Trunk buffers at the centre of their macros' clock pins, and a leaf buffer beside each clock pin, just outside
    # the halo; detailed placement legalizes them
    set leaves {}
    set group_cells {}
    foreach group [dict keys $groups] {
        set members [dict get $groups $group]
        set entries {}
        foreach inst_name $members {
            foreach entry [lsearch -exact -all -inline -index 0 $::macro_clock_pins $inst_name] {
                lappend entries $entry
            }
        }
        set sum_x 0
        set sum_y 0
        foreach entry $entries {
            set box [[[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set trunk [odb::dbInst_create $block [branch_master BUFx16f] "macro_clock_trunk_buffer_${port_net}_$group"]
        set trunk_net [odb::dbNet_create $block "macro_clock_trunk_${port_net}_$group"]
        $trunk_net setSigType CLOCK
        [$trunk findITerm A] connect $branch_net
        [$trunk findITerm Y] connect $trunk_net
        $trunk setLocation [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]
        $trunk setPlacementStatus PLACED
        dict set group_cells $group [list $trunk]

        foreach entry $entries {
            lassign $entry inst_name pin
            incr count
            set inst [$block findInst $inst_name]
            set buffer [odb::dbInst_create $block [branch_master BUFx16f] "macro_clock_buffer_$count"]
            set leaf_net [odb::dbNet_create $block "macro_clock_$count"]
            $leaf_net setSigType CLOCK
            [$buffer findITerm A] connect $trunk_net
            [$buffer findITerm Y] connect $leaf_net
            [$inst findITerm $pin] connect $leaf_net
            set pin_box [[$inst findITerm $pin] getBBox]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set macro_box [$inst getBBox]
            if {([$pin_box xMin] + [$pin_box xMax]) / 2 < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
                set x [expr {[$macro_box xMin] - round(1.5 * $dbu) - [[$buffer getMaster] getWidth]}]
            } else {
                set x [expr {[$macro_box xMax] + round(1.5 * $dbu)}]
            }
            $buffer setLocation $x $pin_y
            $buffer setPlacementStatus PLACED
            dict set leaves "$inst_name/$pin" [list $group $buffer]
            dict lappend group_cells $group $buffer
        }
    }

    # Each group's stages and trunk size: of the choices whose slews keep the aim, the one whose mean arrival lies
    # nearest the target, with the leaves at BUFx16f. Where none keeps it, the one with the least slew.
    # Twice over, since the groups share the root's net: the second pass sees the others' choices
    estimate_parasitics -placement
    set target [expr {[register_mean_arrival $clock] - $offset}]
    foreach group [concat [dict keys $groups] [dict keys $groups]] {
        set trunk [lindex [dict get $group_cells $group] 0]
        set prefix "macro_clock_delay_buffer_${port_net}_$group"
        set best {}
        for {set stages 0} {$stages <= $most_stages} {incr stages} {
            set sizes [expr {$stages == 0 ? [list -] : $stage_sizes}]
            foreach stage_size $sizes {
                branch_set_stages $block $branch_net $trunk $prefix $stages $stage_size
                foreach trunk_size $trunk_sizes {
                    $trunk swapMaster [branch_master $trunk_size]
                    estimate_parasitics -placement
                    lassign [group_timing $block $leaves $group $prefix [dict get $group_cells $group] $branch_root] \
                        arrival worst worst_pin
                    set error [expr {abs($arrival - $target)}]
                    set legal [expr {$worst <= $slew_aim}]
                    set choice [list $legal $error $worst $stages $stage_size $trunk_size $arrival $worst_pin]
                    if {$best eq "" || ($legal && ![lindex $best 0])
                            || ($legal == [lindex $best 0] && ($legal ? $error < [lindex $best 1] : $worst < [lindex $best 2]))} {
                        set best $choice
                    }
                }
            }
        }
        lassign $best legal error worst stages stage_size trunk_size arrival worst_pin
        branch_set_stages $block $branch_net $trunk $prefix $stages $stage_size
        $trunk swapMaster [branch_master $trunk_size]
        puts [format "post_cts: %s branch of %s: %d delay stages (%s), trunk %s, mean arrival %.1f ps for a target of\
            %.1f ps, worst slew %.1f ps at %s against %.1f ps" $group $port_net $stages $stage_size $trunk_size \
            $arrival $target $worst $worst_pin $slew_aim]
        if {!$legal} {
            puts "post_cts: WARNING no choice keeps the $group branch's slews within $slew_aim ps"
        }
    }

    # Each leaf sized again while the others keep theirs, three times over: of the sizes whose group keeps its slews
    # within the aim, the one whose arrival lies nearest the target
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set target [expr {[register_mean_arrival $clock] - $offset}]
        dict for {name leaf} $leaves {
            lassign $leaf group buffer
            set prefix "macro_clock_delay_buffer_${port_net}_$group"
            set best {}
            foreach size $leaf_sizes {
                $buffer swapMaster [branch_master $size]
                estimate_parasitics -placement
                set error [expr {abs([get_property [sta::find_pin $name] arrival_max_rise] - $target)}]
                set worst [lindex [branch_worst_slew [concat [list $branch_root] [dict get $group_cells $group] \
                    [branch_stages $block $prefix]]] 0]
                set legal [expr {$worst <= $slew_aim}]
                if {$best eq "" || ($legal && ![lindex $best 0])
                        || ($legal == [lindex $best 0] && ($legal ? $error < [lindex $best 1] : $worst < [lindex $best 2]))} {
                    set best [list $legal $error $worst $size]
                }
            }
            $buffer swapMaster [branch_master [lindex $best 3]]
        }
    }

    estimate_parasitics -placement
    set mean [register_mean_arrival $clock]
    lassign [branch_worst_slew [concat [list $branch_root] {*}[dict values $group_cells] \
        {*}[lmap group [dict keys $groups] {branch_stages $block "macro_clock_delay_buffer_${port_net}_$group"}]]] worst worst_pin
    dict for {name leaf} $leaves {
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
