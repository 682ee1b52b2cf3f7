# Register-file clock branch procedures, shared by the tree stage and the ECO that rebuilds the branch on a routed
# layout

# Mean arrival over a clock's register clock pins; clock gates are inner nodes of the tree, not sinks
proc register_mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e20} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "post_cts: no register of $clock has a clock arrival"
    }
    return [expr {$total / $count}]
}

# Late rising arrival of each pin at one corner
proc scene_arrivals {names scene} {
    sta::redirect_string_begin
    foreach name $names {
        sta::report_line "PIN $name"
        report_arrival -scene $scene -digits 3 $name
    }
    set text [sta::redirect_string_end]
    set result {}
    set name ""
    foreach line [split $text "\n"] {
        if {[regexp {^PIN (.+)$} $line -> name]} {
            continue
        }
        if {$name ne "" && [regexp {^\(\S+ \^\) r \S+:(\S+) f} $line -> late] && [string is double -strict $late]} {
            dict set result $name $late
        }
    }
    foreach name $names {
        if {![dict exists $result $name]} {
            error "clock branch: no $scene arrival at $name"
        }
    }
    return $result
}

# The branch's root: a buffer of the given size beside the root buffer, which is the one cell that the port's net
# drives once the tree is built. The branch taps that net beside it, so the register tree keeps its own root and the
# branch has the depth to reach the offset. Returns the buffer and the net that it drives.
proc macro_branch_root {block port_net size} {
    set net [$block findNet $port_net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "post_cts: $port_net drives [llength $loads] cells, not one root buffer"
    }
    set root_buffer [[lindex $loads 0] getInst]
    set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster ${size}_ASAP7_75t_R] "macro_clock_root_buffer_$port_net"]
    set branch_net [odb::dbNet_create $block "macro_clock_root_$port_net"]
    $branch_net setSigType CLOCK
    [$branch_root findITerm A] connect $net
    [$branch_root findITerm Y] connect $branch_net
    $branch_root setLocation {*}[$root_buffer getLocation]
    $branch_root setPlacementStatus PLACED
    return [list $branch_root $branch_net]
}

# The clock defined on the port whose net this is
proc macro_branch_clock {block port_net} {
    set net [$block findNet $port_net]
    set clock ""
    foreach candidate [all_clocks] {
        if {[get_full_name [get_property $candidate sources]] eq [[lindex [$net getBTerms] 0] getName]} {
            set clock [get_name $candidate]
        }
    }
    if {$clock eq ""} {
        error "post_cts: no clock is defined on the port of $port_net"
    }
    return $clock
}

# Groups by die quarter: west and east columns of the table and node macros, and the grant queue at the south
proc macro_branch_groups {block macros} {
    set die [$block getDieArea]
    set groups {}
    foreach inst_name $macros {
        set box [[$block findInst $inst_name] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < [$die yMin] + [$die dy] / 4} {
            set group south
        } elseif {$x < ([$die xMin] + [$die xMax]) / 2} {
            set group west
        } else {
            set group east
        }
        dict lappend groups $group $inst_name
    }
    return $groups
}


# A size such as BUFx12 names the regular-threshold cell; BUFx12/L and BUFx12/SL name the lower thresholds, whose
# delay falls more at the slow corner than at the fast one
proc branch_master {size} {
    set threshold R
    regexp {^([^/]+)/(L|SL)$} $size -> size threshold
    return [[ord::get_db] findMaster ${size}_ASAP7_75t_$threshold]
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

# Puts count delay stages of the given size between the branch net and a group's trunk, in place of the earlier ones.
# They stand beside the trunk, or where ::branch_stage_spread is set, evenly along the line from the branch net's
# driver to the trunk, so that each drives a part of the long wire.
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
        if {[info exists ::branch_stage_spread] && $::branch_stage_spread} {
            lassign [[[$branch_net getFirstOutput] getInst] getLocation] from_x from_y
            lassign [$trunk getLocation] to_x to_y
            set fraction [expr {double($index) / ($count + 1)}]
            $stage setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] \
                [expr {round($from_y + $fraction * ($to_y - $from_y))}]
        } else {
            $stage setLocation {*}[$trunk getLocation]
        }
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

# Arrival of a group as the mean over its clock pins at the slow corner
proc group_mean_arrival {leaves group} {
    set total 0.0
    set pins 0
    dict for {name leaf} $leaves {
        if {[lindex $leaf 0] eq $group} {
            set total [expr {$total + [get_property [sta::find_pin $name] arrival_max_rise]}]
            incr pins
        }
    }
    return [expr {$total / $pins}]
}

# Root, trunks and leaves of a branch sized for its edges: a trunk buffer at the centre of each group's macro clock
# pins and a leaf buffer beside each clock pin, just outside the halo. Detailed placement legalizes them. Leaves are
# numbered on from first. With split set, the root drives a buffer of each group's beside it, so that no buffer
# drives the long wires to all three trunks while the port's net keeps the branch's one load; an existing root buffer
# may be given, whose input keeps its wiring. Returns the branch as a dict.
proc branch_build {block port_net macros root_size first {split 0} {root ""}} {
    set dbu [$block getDbUnitsPerMicron]
    if {$root ne ""} {
        set branch_root $root
        set branch_net [[$root findITerm Y] getNet]
    } else {
        lassign [macro_branch_root $block $port_net $root_size] branch_root branch_net
    }
    set clock [macro_branch_clock $block $port_net]
    set groups [macro_branch_groups $block $macros]
    set group_roots {}
    if {$split} {
        foreach group [dict keys $groups] {
            set root [odb::dbInst_create $block [branch_master $root_size] "macro_clock_root_buffer_${port_net}_$group"]
            set net [odb::dbNet_create $block "macro_clock_root_${port_net}_$group"]
            $net setSigType CLOCK
            [$root findITerm A] connect $branch_net
            [$root findITerm Y] connect $net
            $root setLocation {*}[$branch_root getLocation]
            $root setPlacementStatus PLACED
            dict set group_roots $group [list $root $net]
        }
    }

    set count $first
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
        [$trunk findITerm A] connect [expr {$split ? [lindex [dict get $group_roots $group] 1] : $branch_net}]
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
    return [dict create port_net $port_net root $branch_root net $branch_net clock $clock groups $groups \
        leaves $leaves group_cells $group_cells count $count group_roots $group_roots]
}

# A group's root buffer and the net that it drives
proc branch_root_of {branch group} {
    if {[dict size [dict get $branch group_roots]] > 0} {
        return [lindex [dict get $branch group_roots $group] 0]
    }
    return [dict get $branch root]
}

proc branch_net_of {branch group} {
    if {[dict size [dict get $branch group_roots]] > 0} {
        return [lindex [dict get $branch group_roots $group] 1]
    }
    return [dict get $branch net]
}

proc branch_stage_prefix {branch group} {
    return "macro_clock_delay_buffer_[dict get $branch port_net]_$group"
}

# Cells whose slews a group's choice must keep: the branch root, the group's trunk and leaves, and its stages
proc branch_group_cells {block branch group} {
    set roots [list [dict get $branch root]]
    if {[dict size [dict get $branch group_roots]] > 0} {
        lappend roots [branch_root_of $branch $group]
    }
    return [concat $roots [dict get $branch group_cells $group] \
        [branch_stages $block [branch_stage_prefix $branch $group]]]
}

# Of two choices {legal error worst ...}, whether the first is better: a legal one over one that is not, then the
# smaller error among legal ones and the smaller worst slew among the others
proc branch_better {choice best} {
    if {$best eq ""} {
        return 1
    }
    set legal [lindex $choice 0]
    return [expr {($legal && ![lindex $best 0])
        || ($legal == [lindex $best 0] && ($legal ? [lindex $choice 1] < [lindex $best 1] : [lindex $choice 2] < [lindex $best 2]))}]
}

# Each group's delay stages and trunk size. The score command, called with the group, returns the choice's error
# and a line that describes it. Twice over, since the groups share the root's net: the second pass sees the others'
# choices.
proc branch_choose_groups {block branch slew_aim most_stages stage_sizes trunk_sizes score} {
    set groups [dict get $branch groups]
    foreach group [concat [dict keys $groups] [dict keys $groups]] {
        set trunk [lindex [dict get $branch group_cells $group] 0]
        set prefix [branch_stage_prefix $branch $group]
        set best {}
        for {set stages 0} {$stages <= $most_stages} {incr stages} {
            set sizes [expr {$stages == 0 ? [list -] : $stage_sizes}]
            foreach stage_size $sizes {
                branch_set_stages $block [branch_net_of $branch $group] $trunk $prefix $stages $stage_size
                foreach trunk_size $trunk_sizes {
                    $trunk swapMaster [branch_master $trunk_size]
                    estimate_parasitics -placement
                    lassign [{*}$score $group] error described
                    lassign [branch_worst_slew [branch_group_cells $block $branch $group]] worst worst_pin
                    set choice [list [expr {$worst <= $slew_aim}] $error $worst $stages $stage_size $trunk_size \
                        $described $worst_pin]
                    if {[branch_better $choice $best]} {
                        set best $choice
                    }
                }
            }
        }
        lassign $best legal error worst stages stage_size trunk_size described worst_pin
        branch_set_stages $block [branch_net_of $branch $group] $trunk $prefix $stages $stage_size
        $trunk swapMaster [branch_master $trunk_size]
        puts [format "clock branch: %s group of %s: %d delay stages (%s), trunk %s, %s, worst slew %.1f ps at %s\
            against %.1f ps" $group [dict get $branch port_net] $stages $stage_size $trunk_size $described $worst \
            $worst_pin $slew_aim]
        if {!$legal} {
            puts "clock branch: WARNING no choice keeps the $group group's slews within $slew_aim ps"
        }
    }
}

# A delay stage of the given size ahead of one leaf, or none for "-"
proc branch_set_leaf_stage {block branch buffer size} {
    set name "[$buffer getName]_delay"
    set input [$buffer findITerm A]
    set stage [$block findInst $name]
    if {$stage ne "NULL"} {
        set net [[$stage findITerm Y] getNet]
        set driven [[$stage findITerm A] getNet]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $net
        $input connect $driven
    }
    if {$size eq "-"} {
        return
    }
    set driven [$input getNet]
    $input disconnect
    set stage [odb::dbInst_create $block [branch_master $size] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$stage findITerm A] connect $driven
    [$stage findITerm Y] connect $net
    $input connect $net
    $stage setLocation {*}[$buffer getLocation]
    $stage setPlacementStatus PLACED
}

# Each leaf sized again while the others keep theirs, rounds times over. The options are tiers of {stage size}
# pairs, stage "-" for none. A later tier is tried only where the best of the earlier ones has an error over enough.
# The start command runs at each round's start; the score command, called with the leaf's clock pin, returns the
# error.
proc branch_size_leaves {block branch slew_aim rounds tiers enough start score} {
    for {set round 0} {$round < $rounds} {incr round} {
        {*}$start
        dict for {name leaf} [dict get $branch leaves] {
            lassign $leaf group buffer
            set best {}
            foreach tier $tiers {
                if {$best ne "" && [lindex $best 0] && [lindex $best 1] <= $enough} {
                    break
                }
                foreach option $tier {
                    lassign $option stage size
                    if {$stage ne "-" || [$block findInst "[$buffer getName]_delay"] ne "NULL"} {
                        branch_set_leaf_stage $block $branch $buffer $stage
                    }
                    $buffer swapMaster [branch_master $size]
                    estimate_parasitics -placement
                    set error [{*}$score $name]
                    set cells [branch_group_cells $block $branch $group]
                    set delay [$block findInst "[$buffer getName]_delay"]
                    if {$delay ne "NULL"} {
                        lappend cells $delay
                    }
                    set worst [lindex [branch_worst_slew $cells] 0]
                    set choice [list [expr {$worst <= $slew_aim}] $error $worst $stage $size]
                    if {[branch_better $choice $best]} {
                        set best $choice
                    }
                }
            }
            lassign $best - - - stage size
            if {$stage ne "-" || [$block findInst "[$buffer getName]_delay"] ne "NULL"} {
                branch_set_leaf_stage $block $branch $buffer $stage
            }
            $buffer swapMaster [branch_master $size]
        }
    }
}
