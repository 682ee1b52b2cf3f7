# After the clock tree: register files onto the tree, constraints against the built tree, repair at both corners
source [file join [file dirname [info script]] slack.tcl]

set block [ord::get_db_block]

# Register file clocks. The tree builder would put the register files on a tree of their own, so their clock pins
# were taken off before it ran. They get a branch of their own here, which starts beside the root buffer on the
# port's net: a buffer there, one trunk buffer for each group of macros and one buffer beside each macro, sized so
# that the macro's clock arrives
# MACRO_CLOCK_OFFSET ps ahead of the registers' mean arrival at the slow corner. A branch of its own keeps the
# macros' load off the register tree's nets.
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

proc clock_pin_arrival {inst_name pin} {
    return [get_property [sta::find_pin "$inst_name/$pin"] arrival_max_rise]
}

source [file join [file dirname [info script]] clock_branch_procs.tcl]

set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# Tree buffers sized for their edges, where the settings give an aim in ps on estimated wires, before the branch
# takes its lead from the registers' mean. The builder sizes a gated branch's first buffer for delay, and where the
# gate's registers spread wide its wires reach past 60 ps.
if {[info exists ::env(CLOCK_TREE_SLEW_AIM)]} {
    proc load_slew {inst} {
        set worst 0.0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        return $worst
    }
    set resized 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] ||
            ![regexp {^(BUF[^_]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
            continue
        }
        set before [load_slew $inst]
        set index [lsearch $buffer_sizes $size]
        while {[load_slew $inst] > $::env(CLOCK_TREE_SLEW_AIM) && $index >= 0 && $index < [llength $buffer_sizes] - 1} {
            incr index
            $inst swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes $index]_ASAP7_75t_$flavour]
        }
        if {[[$inst getMaster] getName] ne "${size}_ASAP7_75t_$flavour"} {
            puts [format "post_cts: %s %s -> %s, load slew %.1f -> %.1f ps" [$inst getName] $size \
                [lindex $buffer_sizes $index] $before [load_slew $inst]]
            incr resized
        }
    }
    puts "post_cts: $resized tree buffers sized for a load slew of at most $::env(CLOCK_TREE_SLEW_AIM) ps"
    estimate_parasitics -placement
}

set offset $::env(MACRO_CLOCK_OFFSET)
set branches {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin port_net
    dict lappend branches $port_net $inst_name
}
# The branch sized for its edges too, where the settings give a slew aim
if {[info exists ::env(MACRO_CLOCK_SLEW)]} {
    source [file join [file dirname [info script]] macro_clock_branch.tcl]
} else {
    set count 0
    foreach port_net [dict keys $branches] {
        set macros [lsort -unique [dict get $branches $port_net]]

        lassign [macro_branch_root $block $port_net BUFx12f] branch_root branch_net
        set clock [macro_branch_clock $block $port_net]
        set groups [macro_branch_groups $block $macros]

        set leaf_buffers {}
        set trunk_buffers {}
        foreach group [dict keys $groups] {
            # Trunk buffer at the centre of its macros' clock pins
            set sum_x 0
            set sum_y 0
            set members [dict get $groups $group]
            foreach inst_name $members {
                set box [[[$block findInst $inst_name] findITerm rclk] getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] "macro_clock_trunk_buffer_${port_net}_$group"]
            set trunk_net [odb::dbNet_create $block "macro_clock_trunk_${port_net}_$group"]
            $trunk_net setSigType CLOCK
            [$trunk findITerm A] connect $branch_net
            [$trunk findITerm Y] connect $trunk_net
            $trunk setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $trunk setPlacementStatus PLACED
            lappend trunk_buffers $trunk

            # One buffer beside each macro's clock pins, just outside the halo; detailed placement legalizes it
            foreach inst_name $members {
                incr count
                set inst [$block findInst $inst_name]
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] "macro_clock_buffer_$count"]
                set net [odb::dbNet_create $block "macro_clock_$count"]
                $net setSigType CLOCK
                [$buffer findITerm A] connect $trunk_net
                [$buffer findITerm Y] connect $net
                foreach entry [lsearch -exact -all -inline -index 0 $::macro_clock_pins $inst_name] {
                    [$inst findITerm [lindex $entry 1]] connect $net
                }
                set pin_box [[$inst findITerm rclk] getBBox]
                set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                set macro_box [$inst getBBox]
                if {([$pin_box xMin] + [$pin_box xMax]) / 2 < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
                    set x [expr {[$macro_box xMin] - round(1.5 * $dbu) - [[$buffer getMaster] getWidth]}]
                } else {
                    set x [expr {[$macro_box xMax] + round(1.5 * $dbu)}]
                }
                $buffer setLocation $x $pin_y
                $buffer setPlacementStatus PLACED
                dict set leaf_buffers $inst_name $buffer
            }
        }

        # Sizes: every trunk and leaf size is timed, and each macro keeps the pair of its group's trunk size and its own
        # leaf size whose arrival lies nearest the target
        estimate_parasitics -placement
        set target [expr {[register_mean_arrival $clock] - $offset}]
        set best {}
        foreach trunk_size {BUFx6f BUFx12f BUFx24} {
            foreach trunk $trunk_buffers {
                $trunk swapMaster [[ord::get_db] findMaster ${trunk_size}_ASAP7_75t_R]
            }
            foreach size $buffer_sizes {
                dict for {inst_name buffer} $leaf_buffers {
                    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
                }
                estimate_parasitics -placement
                dict for {inst_name buffer} $leaf_buffers {
                    set error [expr {abs([clock_pin_arrival $inst_name rclk] - $target)}]
                    if {![dict exists $best $inst_name] || $error < [lindex [dict get $best $inst_name] 0]} {
                        dict set best $inst_name [list $error $trunk_size $size]
                    }
                }
            }
        }

        # One trunk size for a group: the one that most of its macros chose; then the leaves again against it
        foreach group [dict keys $groups] {
            set votes {}
            foreach inst_name [dict get $groups $group] {
                dict incr votes [lindex [dict get $best $inst_name] 1]
            }
            set trunk_size [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            [$block findInst "macro_clock_trunk_buffer_${port_net}_$group"] swapMaster [[ord::get_db] findMaster ${trunk_size}_ASAP7_75t_R]
        }
        dict for {inst_name buffer} $leaf_buffers {
            $buffer swapMaster [[ord::get_db] findMaster [lindex [dict get $best $inst_name] 2]_ASAP7_75t_R]
        }

        # The leaves share their trunk's load, so each is sized again while the others keep theirs, three times over
        for {set round 0} {$round < 3} {incr round} {
            estimate_parasitics -placement
            set target [expr {[register_mean_arrival $clock] - $offset}]
            dict for {inst_name buffer} $leaf_buffers {
                set best_size ""
                set best_error 1e9
                foreach size $buffer_sizes {
                    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
                    estimate_parasitics -placement
                    set error [expr {abs([clock_pin_arrival $inst_name rclk] - $target)}]
                    if {$error < $best_error} {
                        set best_error $error
                        set best_size $size
                    }
                }
                $buffer swapMaster [[ord::get_db] findMaster ${best_size}_ASAP7_75t_R]
            }
        }
        estimate_parasitics -placement
        set mean [register_mean_arrival $clock]
        dict for {inst_name buffer} $leaf_buffers {
            puts [format "post_cts: %s clocked by %s (%s) at %.1f ps, %.1f ps ahead of the %s registers' mean of %.1f ps" \
                $inst_name [$buffer getName] [[$buffer getMaster] getName] [clock_pin_arrival $inst_name rclk] \
                [expr {$mean - [clock_pin_arrival $inst_name rclk]}] $clock $mean]
        }
    }
}

# A buffer at the clock pin, where the settings name ports and sizes. In the tall outline the core_clk pin is 83 um
# from the tree's root, and the chip's driver of the constraints left the root buffers' inputs at the end of that wire
# with edges of 60 to 64 ps, and the tree builder at times hung a clock gate straight on fabric_clk's port (run
# tall-2). The buffer takes every load of the port's net, the register tree and the register-file branch alike, so
# both arrive later by the same amount.
foreach {port size} [expr {[info exists ::env(CLOCK_ENTRY_BUFFER)] ? $::env(CLOCK_ENTRY_BUFFER) : {}}] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster ${size}_ASAP7_75t_R] "clock_entry_buffer_$port"]
    set entry_net [odb::dbNet_create $block "clock_entry_$port"]
    $entry_net setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $entry_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $entry_net
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin xMin]))}] \
        [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin yMin]))}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    puts "post_cts: $port given an entry buffer ($size) at its pin"
}

# Scan chains along the tree's leaves, where the settings ask for it
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "clock_leaf"} {
    source [file join [file dirname [info script]] scan.tcl]
    set lengths [restitch_scan_chains 16 $::env(REPORTS_DIR)/4_scan_chains.rpt]
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 5} {
        error "post_cts: chain lengths [lsort -integer -unique $lengths] differ by more than 5"
    }
}
# Lockup latches clocked from the leaf whose falling edge, which a low-transparent latch takes, arrives nearest the
# registers' mean, where the settings ask for it. A kept latch stays on the leaf that the tree built for it where it
# stood before the tree, and on the tall layouts one such leaf at the die's south east corner clocked its latch 13 ps
# after the mean, the latest of all the registers (run tall-2).
if {[info exists ::env(LOCKUP_AT_MEAN)]} {
    estimate_parasitics -placement
    set latches [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]
    foreach name $latches {
        set latch [$block findInst $name]
        set port [clock_port $latch]
        set mean [register_mean_arrival $port]
        set fall_edge [expr {[get_property [get_clocks $port] period] / 2.0}]
        set old_net [[$latch findITerm CLK] getNet]
        set best ""
        set best_error 1e30
        foreach net [$block getNets] {
            if {$net eq $old_net || ![string match clknet_leaf_* [$net getName]]} {
                continue
            }
            set sink ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
                    set sink [$iterm getInst]
                    break
                }
            }
            if {$sink eq "" || [clock_port $sink] ne $port} {
                continue
            }
            set fall [get_property [sta::find_pin "[$sink getName]/CLK"] arrival_max_fall]
            set error [expr {abs($fall - $fall_edge - $mean)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
                set best_sink $sink
            }
        }
        if {$best eq ""} {
            error "post_cts: no leaf of $port for [$latch getName]"
        }
        set pin [$latch findITerm CLK]
        $pin disconnect
        $pin connect $best
        $latch setLocation {*}[$best_sink getLocation]
        if {[llength [$old_net getITerms]] == 1} {
            set driver [[$old_net getFirstOutput] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
        }
        puts [format "post_cts: %s on %s, %.1f ps from the %s registers' mean" [$latch getName] [$best getName] \
            $best_error $port]
    }
    estimate_parasitics -placement
}

# A buffer on every scan input, where the settings ask for it. The old chains' input buffers went with the old chains,
# and hold repair buffers only the inputs whose paths are short: on the first tall layout scan_in[15] reached its
# flop in the register file without one (run tall-1).
if {[info exists ::env(SCAN_IN_BUFFERS)]} {
    set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set core [$block getCoreArea]
    set added 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [$bterm getNet]
        set name "scan_in_buffer_$chain"
        set buffer [odb::dbInst_create $block $port_buffer $name]
        set out [odb::dbNet_create $block "${name}_out"]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        set pin [$bterm getBBox]
        $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], [$pin xMin]))}] \
            [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], [$pin yMin]))}]
        $buffer setPlacementStatus PLACED
        incr added
    }
    puts "post_cts: $added scan inputs given a buffer"
}

global_connect

# Port budgets count from the mean arrival at the registers, which exists only now
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SCRIPT)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_corner_slack $::env(REPORTS_DIR)/4_cts_before_repair.rpt

# Setup and hold at both corners
if {[info exists ::env(HOLD_ONLY_CELLS)]} {
    foreach cell $::env(HOLD_ONLY_CELLS) {
        unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_*]
    }
}
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slack $::env(REPORTS_DIR)/4_cts_slack.rpt
report_design_area > $::env(REPORTS_DIR)/4_cts_area.rpt
