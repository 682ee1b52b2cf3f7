# The register files' clock branch rebuilt for its edges on a routed layout, as a physical ECO. The branch of the
# tree stage (flow/clock_branch_procs.tcl) replaces the old one, with each macro clock pin held to an arrival window
# at both corners: at the fast corner a lead no less than the start's own, at the slow corner at most the start's own
# plus CLOCK_BRANCH_SS_ROOM ps, both inside the specification's lead. Every other cell keeps its place and every other
# net its wiring.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow scan.tcl]
source [file join [file dirname [info script]] .. flow slack.tcl]
source [file join [file dirname [info script]] .. flow clock_branch_procs.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
load_design $::env(CLOCK_BRANCH_START) 5_route.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(CLOCK_BRANCH_REPORT) w]
set ::touched {}
set keep_hold $::env(RECOVERY_KEEP_HOLD)
set delay_cell $::env(RECOVERY_DELAY_CELL)
set slew_aim $::env(MACRO_CLOCK_SLEW)
set ss_room $::env(CLOCK_BRANCH_SS_ROOM)
set aim_margin $::env(CLOCK_BRANCH_MARGIN)
set most_rounds 2

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set start_area [signal_area]
lassign [trace_chains $::env(RECOVERY_REPORTS)/chains_before.rpt] - - start_orders

# Macro clock pins and the clock port's net that feeds them
set ::macro_clock_pins {}
set port_net [[[$block findBTerm core_clk] getNet] getName]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {rclk wclk} {
            lappend ::macro_clock_pins [list [$inst getName] $pin $port_net]
        }
    }
}
set pins [lmap entry $::macro_clock_pins {join [lrange $entry 0 1] /}]
set macros [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]]

# The core_clk registers' clock pins, register files left out
set register_pins {}
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
    if {![string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_pins [get_full_name $pin]
    }
}

proc register_means {} {
    set means {}
    foreach scene {slow fast} {
        set times [dict values [scene_arrivals $::register_pins $scene]]
        dict set means $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

# Leads of the given pins on the registers' mean, at both corners
proc leads {names means} {
    set result {}
    foreach scene {slow fast} {
        dict for {name arrival} [scene_arrivals $names $scene] {
            dict set result $name $scene [expr {[dict get $means $scene] - $arrival}]
        }
    }
    return $result
}

proc write_leads {file title leads} {
    set stream [open $file w]
    puts $stream "# $title"
    puts $stream "pin\tslow_ps\tfast_ps"
    dict for {name lead} $leads {
        puts $stream [format "%s\t%.3f\t%.3f" $name [dict get $lead slow] [dict get $lead fast]]
    }
    close $stream
}

# Start leads on the router's parasitics, and the windows. The reference leads are the layout figures' of the start
# layout, which time it from its written SPEF, so each pin's window is moved by the difference between that and this
# session's extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(RECOVERY_EXTRACT_ARGS)
set ::start_means [register_means]
set start_leads [leads $pins $::start_means]
write_leads $::env(RECOVERY_REPORTS)/leads_start.tsv "start, extracted" $start_leads

set reference {}
set stream [open $::env(CLOCK_BRANCH_REFERENCE)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\t(ss|ff)\t(\S+)$} $line -> name corner lead]} {
        dict set reference $name [expr {$corner eq "ss" ? "slow" : "fast"}] $lead
    }
}
close $stream
lassign $::env(CLOCK_BRANCH_SS_LEAD) ss_low ss_high
lassign $::env(CLOCK_BRANCH_FF_LEAD) ff_low ff_high
set ::windows {}
puts $report "windows on the start's leads (reference from the layout figures, this session's extraction):"
foreach name $pins {
    if {![dict exists $reference $name slow] || ![dict exists $reference $name fast]} {
        error "clock branch: no reference lead for $name"
    }
    set ss_ref [dict get $reference $name slow]
    set ff_ref [dict get $reference $name fast]
    set ss_shift [expr {[dict get $start_leads $name slow] - $ss_ref}]
    set ff_shift [expr {[dict get $start_leads $name fast] - $ff_ref}]
    set ss_window [list [expr {$ss_low + $ss_shift}] [expr {min($ss_high, $ss_ref + $ss_room) + $ss_shift}]]
    set ff_window [list [expr {max($ff_low, $ff_ref) + $ff_shift}] [expr {$ff_high + $ff_shift}]]
    dict set ::windows $name [dict create slow $ss_window fast $ff_window]
    puts $report [format "  %-28s SS %.1f ps (window %.1f to %.1f), FF %.1f ps (window %.1f to %.1f), extraction %+.1f / %+.1f ps" \
        $name $ss_ref $ss_low [expr {min($ss_high, $ss_ref + $ss_room)}] $ff_ref [expr {max($ff_low, $ff_ref)}] $ff_high \
        $ss_shift $ff_shift]
}
flush $report

# How far a pin's lead keeps inside its windows at both corners, the least of the four sides
proc window_margin {name lead} {
    set margin 1e9
    foreach scene {slow fast} {
        lassign [dict get $::windows $name $scene] low high
        set value [dict get $lead $scene]
        set margin [expr {min($margin, $value - $low, $high - $value)}]
    }
    return $margin
}

# Errors for the branch's choices on estimated wires: each pin's lead, moved by its correction from estimated to
# extracted wires, short of the aimed margin inside its windows
proc pin_error {name lead} {
    set moved {}
    foreach scene {slow fast} {
        dict set moved $scene [expr {[dict get $lead $scene] + [dict get $::corrections $name $scene]}]
    }
    return [expr {max(0.0, $::aim_margin - [window_margin $name $moved])}]
}

proc group_window_error {group} {
    set names {}
    dict for {name leaf} [dict get $::branch leaves] {
        if {[lindex $leaf 0] eq $group} {
            lappend names $name
        }
    }
    set error 0.0
    dict for {name lead} [leads $names $::estimated_means] {
        set error [expr {$error + [pin_error $name $lead]}]
    }
    return [list $error [format "error %.2f ps short of a %.1f ps margin over %d pins" $error $::aim_margin [llength $names]]]
}

proc leaf_window_error {name} {
    return [pin_error $name [dict get [leads [list $name] $::estimated_means] $name]]
}

proc renew_means {} {
    estimate_parasitics -placement
    set ::estimated_means [register_means]
}

# The old branch on estimated wires: the corrections start from the registers' mean alone, whose estimate is off by
# the same at every pin, since the branch's own wires are new
estimate_parasitics -placement
set ::estimated_means [register_means]
set ::corrections {}
foreach name $pins {
    foreach scene {slow fast} {
        dict set ::corrections $name $scene [expr {[dict get $::start_means $scene] - [dict get $::estimated_means $scene]}]
    }
}
puts $report [format "registers' mean: SS %.1f ps extracted, %.1f ps estimated; FF %.1f ps extracted, %.1f ps estimated" \
    [dict get $::start_means slow] [dict get $::estimated_means slow] [dict get $::start_means fast] \
    [dict get $::estimated_means fast]]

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

# The branch's trunk nets go on M6 and M7, whose wider wires have about half the resistance of M4 and M5. Wire delay
# is the same at both corners, so each picosecond taken off it moves the FF lead as far as the SS lead, where a
# faster buffer moves the FF lead only half as far: the FF window needs the wire delay gone.
set_routing_layers -clock $::env(CLOCK_BRANCH_TRUNK_LAYERS)

# The old branch goes: its cells, its nets, and the macro clock pins' connections. Its root and trunks' sites are
# kept for the new ones, since the router reached their pins there.
set old_cells {}
set old_sites {}
foreach inst [$block getInsts] {
    if {[regexp {^macro_clock_(trunk_buffer|buffer)_} [$inst getName]]} {
        lappend old_cells $inst
        dict set old_sites [$inst getName] [$inst getLocation]
    }
}
foreach inst $old_cells {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set ::touched [[$iterm getNet] getName] 1
        }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            $iterm disconnect
        }
        dict unset ::touched [$output getName]
        odb::dbNet_destroy $output
    }
}
puts $report "old branch: [llength $old_cells] cells removed"

# The new branch reuses the old one's names, so those cells are new to the legalizer
set ::locked_cells $start_cells
foreach name [dict keys $old_sites] {
    dict unset ::locked_cells $name
}

# The new branch, chosen on estimated wires
# The branch's root drives a root of each group's beside it, and each group's root the long wire to its trunk: one
# root driving the 175 um of wire to all three trunks kept the east trunk's input at the 50 ps aim, so that no trunk
# could be made larger or earlier. Roots on the port's net itself made the whole core_clk tree 7 ps later at SS (the
# port's net was routed again to four loads), which took hold at FF below 3 ps at 49 ends between ports, the fabric
# clock and core_clk registers. The old root stays where it is, so the port's net keeps its wiring, and drives the
# groups' roots beside it; the trunks take the old trunks' sites.
set old_root [$block findInst macro_clock_root_buffer_$port_net]
set ::branch [branch_build $block $port_net $macros BUFx24 0 1 $old_root]
foreach group [dict keys [dict get $::branch groups]] {
    [branch_root_of $::branch $group] setLocation {*}[$old_root getLocation]
    set trunk [lindex [dict get $::branch group_cells $group] 0]
    if {[dict exists $old_sites [$trunk getName]]} {
        $trunk setLocation {*}[dict get $old_sites [$trunk getName]]
    }
}
# Leaves of the regular threshold only: lower-threshold leaves, chosen to lift a pin's FF lead on this session's
# extraction, took it 1.5 to 4.5 ps over its SS window on the final parasitics (run clock-2)
set leaf_sizes {BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set stage_sizes {BUFx2 BUFx4 BUFx2/SL BUFx4/SL}
# Small trunks too: one delay stage is about 30 ps at SS, so a group between none and one needs the trunk's own delay
set trunk_sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
# Leaves take no stage of their own: on estimated wires one looked better for one pin, which then came 8 ps late at
# SS on the extracted wires (run clock-2)
set tiers [list [lmap size $leaf_sizes {list - $size}]]

# Groups and leaves chosen in turn, twice: a leaf's own stage changes what its group's choice should be
proc choose_branch {passes} {
    for {set pass 0} {$pass < $passes} {incr pass} {
        renew_means
        branch_choose_groups [ord::get_db_block] $::branch $::slew_aim 3 $::stage_sizes $::trunk_sizes \
            group_window_error
        branch_size_leaves [ord::get_db_block] $::branch $::slew_aim 1 $::tiers [expr {$::aim_margin - 1.0}] renew_means \
            leaf_window_error
    }
}
choose_branch 2

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# New cells take free sites beside their spots; every cell of the start stays put
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
proc place_and_route {round} {
    set intended {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::locked_cells [$inst getName]]} {
            dict set intended [$inst getName] [$inst getLocation]
        }
    }
    legalize $::locked_cells
    set farthest 0.0
    dict for {name location} $intended {
        lassign $location x y
        lassign [[[ord::get_db_block] findInst $name] getLocation] new_x new_y
        set farthest [expr {max($farthest, (abs($new_x - $x) + abs($new_y - $y)) / double($::dbu))}]
    }
    touch_cells $::start_cells

    # A new cell whose pins the router can't reach moves a few sites along its row, the cells of the start staying
    for {set try 1} {[catch {route_touched $round $::route_args} unwired]} {incr try} {
        if {$try > 6 || ![regexp {No access point for (\S+)/} $unwired -> name]
                || [dict exists $::locked_cells $name]} {
            error $unwired
        }
        set inst [[ord::get_db_block] findInst $name]
        lassign [$inst getLocation] x y
        set step [expr {($try % 2 ? 1 : -1) * (($try + 1) / 2) * 4 * 54}]
        puts $::report "  $round: no access to $name's pins, moved [expr {$step / 54}] sites"
        global_route -start_incremental
        $inst setLocation [expr {$x + $step}] $y
        $inst setPlacementStatus PLACED
        legalize $::locked_cells
        touch_cells $::start_cells
    }
    return [list $unwired $farthest]
}

# Rounds: route the branch, judge its leads on the extracted wires, and where a pin keeps less than half the aimed
# margin, correct its estimate by what extraction showed and size the leaves again
for {set round 1} {1} {incr round} {
    renew_means
    set estimated [leads $pins $::estimated_means]
    lassign [place_and_route $round] unwired farthest
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(RECOVERY_EXTRACT_ARGS)
    set extracted_means [register_means]
    set extracted [leads $pins $extracted_means]
    set new_cells [lmap inst [$block getInsts] {expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst}}]
    lassign [branch_worst_slew $new_cells] worst worst_pin
    set short {}
    foreach name $pins {
        set margin [window_margin $name [dict get $extracted $name]]
        if {$margin < $aim_margin / 2} {
            lappend short $name
        }
    }
    puts $report [format "round %d: %d nets routed, new cells at most %.1f um from their spots, worst branch slew %.1f ps at %s;\
        %d pins under %.1f ps inside their windows; registers' mean %.1f ps SS, %.1f ps FF" $round $unwired $farthest $worst \
        $worst_pin [llength $short] [expr {$aim_margin / 2}] [dict get $extracted_means slow] [dict get $extracted_means fast]]
    foreach name $pins {
        puts $report [format "  %-28s SS %.1f ps, FF %.1f ps, margin %.1f ps (estimate SS %+.1f, FF %+.1f ps off)" $name \
            [dict get $extracted $name slow] [dict get $extracted $name fast] [window_margin $name [dict get $extracted $name]] \
            [expr {[dict get $extracted $name slow] - [dict get $estimated $name slow]}] \
            [expr {[dict get $extracted $name fast] - [dict get $estimated $name fast]}]]
    }
    flush $report
    if {[llength $short] == 0 || $round == $most_rounds} {
        break
    }
    foreach name $pins {
        foreach scene {slow fast} {
            dict set ::corrections $name $scene [expr {[dict get $extracted $name $scene] - [dict get $estimated $name $scene]}]
        }
    }
    global_route -start_incremental
    choose_branch 1
}
write_leads $::env(RECOVERY_REPORTS)/leads_branch.tsv "rebuilt branch, extracted" $extracted

# Routed hold, one corner at a time; ends under the margin get delay cells
set misses [hold_misses $keep_hold 1]
puts $report "hold: [llength $misses] ends under $keep_hold ps of hold slack"
set added {}
for {set round 2} {$round <= 5 && [llength $misses] > 0} {incr round} {
    set before [llength $added]
    global_route -start_incremental
    set added [concat $added [add_hold_delays $misses $delay_cell clock_branch_hold $report $round]]
    lassign [place_and_route hold_$round] unwired farthest
    set misses [hold_misses $keep_hold $round]
    puts $report "hold round $round: [expr {[llength $added] - $before}] delay cells added, $unwired nets routed again;\
        [llength $misses] ends under $keep_hold ps of hold slack"
}
if {[llength $misses] > 0} {
    error "clock branch: [llength $misses] ends still under $keep_hold ps of hold slack: [lrange $misses 0 9]"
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
    error "clock branch: nets with no single driver or no load: [lrange $open 0 9]"
}
foreach name $pins {
    lassign [split $name /] inst_name pin
    if {[[[$block findInst $inst_name] findITerm $pin] getNet] eq "NULL"} {
        error "clock branch: $name has no clock"
    }
}

lassign [trace_chains $::env(CLOCK_BRANCH_CHAIN_REPORT)] lengths latches orders
if {$orders ne $start_orders} {
    error "clock branch: the scan chains changed"
}

# What the ECO did
set added_cells 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        incr added_cells
        continue
    }
    lassign [dict get $start_cells $name] master location
    incr moved [expr {$location ne [$inst getLocation]}]
    incr resized [expr {$master ne [[$inst getMaster] getName]}]
}
set end_area [signal_area]
puts $report "\ncells of the old branch removed: [llength $old_cells]"
puts $report "cells added: $added_cells, of them [llength $added] delay cells for routed hold"
puts $report "cells of the start moved: $moved, resized: $resized"
puts $report "nets routed again: [dict size $::touched]"
puts $report "fill cells removed before placement: $fill"
puts $report [format "area of the cells with a signal pin: %.1f um2 -> %.1f um2" $start_area $end_area]
puts $report "chains: [lsort -integer -unique $lengths] flops, $latches lockup latches, order unchanged"
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
