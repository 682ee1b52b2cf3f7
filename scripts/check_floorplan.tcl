# Floorplan and scan targets, held to the placed design and to the flow's settings

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(FLOW_DEF)

# Settings of the flow, as flow/config.mk states them
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

# Targets
set target_aspect 1.6
set target_utilization 50.0
set utilization_tolerance 5.0
set target_signal_top M7
set chain_count 16
set chain_spread 5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
    upvar failures failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Outline: a rectangle at 1.6:1, long side east-west
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
result outline [expr {abs($ratio - $target_aspect) <= 0.01 * $target_aspect}] \
    [format "die %.2f x %.2f um, %.3f:1 against %s:1" $die_width $die_height $ratio $target_aspect]
result "outline setting" [expr {[dict get $settings FLOORPLAN_ASPECT] == $target_aspect}] \
    "FLOORPLAN_ASPECT [dict get $settings FLOORPLAN_ASPECT]"

# Utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), target %.0f%% within %.0f points" \
        $utilization $core_area $cell_area $macro_area $target_utilization $utilization_tolerance]
result "utilization setting" [expr {[dict get $settings FLOORPLAN_UTILIZATION] == $target_utilization}] \
    "FLOORPLAN_UTILIZATION [dict get $settings FLOORPLAN_UTILIZATION]"

# Macros: orientation, grid, pins towards the centre, and the region of each kind
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set tables {}
set nodes {}
set queues {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    lassign [$inst getOrigin] x y
    result "macro $name orientation" [expr {$orient in {R0 MY}}] $orient
    result "macro $name grid" [expr {$x % $grid == 0 && $y % $grid == 0 && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "origin ([um $x], [um $y]) um, [$inst getPlacementStatus]"

    # The pins lie on the master's west edge, so R0 puts them west and MY east
    set pin_x [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
    set back_x [expr {$orient eq "MY" ? [$box xMin] : [$box xMax]}]
    result "macro $name pins" [expr {abs($pin_x - $middle_x) < abs($back_x - $middle_x)}] \
        "pin edge at [um $pin_x] um, centre at [um $middle_x] um"
    if {[string match *table_sram_* $name]} {
        lappend tables $inst
    } elseif {[string match *node_sram_* $name]} {
        lappend nodes $inst
    } elseif {[string match *queue_sram_* $name]} {
        lappend queues $inst
    } else {
        result "macro $name region" 0 "belongs to no region"
    }
}
result "macro count" [expr {[llength $tables] == 4 && [llength $nodes] == 4 && [llength $queues] == 2}] \
    "[llength $tables] lock-table, [llength $nodes] wait-list, [llength $queues] grant-queue"

# Lock table in two columns of two either side of the centre, north of the middle; wait lists outside them with a
# pin channel of 5 um; the grant queue at the south centre, one macro either side of the middle
proc columns {insts middle} {
    set west {}
    set east {}
    foreach inst $insts {
        set box [$inst getBBox]
        if {[$box xMax] <= $middle} {
            lappend west $inst
        } else {
            lappend east $inst
        }
    }
    return [list $west $east]
}
lassign [columns $tables $middle_x] west_tables east_tables
lassign [columns $nodes $middle_x] west_nodes east_nodes
lassign [columns $queues $middle_x] west_queues east_queues
result "lock-table columns" [expr {[llength $west_tables] == 2 && [llength $east_tables] == 2}] \
    "[llength $west_tables] west, [llength $east_tables] east"
result "wait-list columns" [expr {[llength $west_nodes] == 2 && [llength $east_nodes] == 2}] \
    "[llength $west_nodes] west, [llength $east_nodes] east"
result "grant-queue pair" [expr {[llength $west_queues] == 1 && [llength $east_queues] == 1}] \
    "[llength $west_queues] west, [llength $east_queues] east"
foreach inst $tables {
    set box [$inst getBBox]
    result "macro [$inst getName] north" [expr {[$box yMax] > $middle_y}] "top at [um [$box yMax]] um"
}
foreach {side tables_side nodes_side} [list west $west_tables $west_nodes east $east_tables $east_nodes] {
    foreach node $nodes_side {
        set node_box [$node getBBox]
        foreach table $tables_side {
            set table_box [$table getBBox]
            if {[$table_box yMax] <= [$node_box yMin] || [$node_box yMax] <= [$table_box yMin]} {
                continue
            }
            set gap [expr {$side eq "west" ? [$table_box xMin] - [$node_box xMax] : [$node_box xMin] - [$table_box xMax]}]
            result "channel [$node getName]" [expr {$gap >= 5.0 * $dbu}] \
                "[um $gap] um to [$table getName], on the $side, outside it"
        }
    }
}
foreach inst $queues {
    set box [$inst getBBox]
    result "macro [$inst getName] south" [expr {[$box yMax] < $middle_y}] "top at [um [$box yMax]] um"
}

# Keep-outs: no cell other than a tap within the macros' keep-out
set keepout [expr {round(0.9 * $dbu)}]
set intruders 0
foreach inst $cells {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set halo [$macro getBBox]
        if {[$box xMin] < [$halo xMax] + $keepout && [$halo xMin] - $keepout < [$box xMax] &&
            [$box yMin] < [$halo yMax] + $keepout && [$halo yMin] - $keepout < [$box yMax]} {
            incr intruders
            break
        }
    }
}
result keep-outs [expr {$intruders == 0}] "$intruders cells within 0.9 um of a macro"
set blockages [llength [$block getBlockages]]
result "pin channels" [expr {$blockages >= 2}] "$blockages placement blockages"

# Pins: edge and position of each group
proc edge_of {bterm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set best north
    foreach {edge distance} $distances {
        if {$distance < [dict get $distances $best]} {
            set best $edge
        }
    }
    return [list $best $x $y]
}
set rules {
    xbar_*             north any
    ahb_*              north east
    core_clk           north any
    core_rst_n         north any
    fabric_clk         north east
    fabric_rst_n       north east
    mc_*               south any
    tap_*              south west
    scan_*             south west
    neighbor_wdata_in* west  any
    neighbor_wdata_out* east any
}
set misplaced {}
set layers {}
set heights {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lassign [edge_of $bterm] edge x y
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    foreach {pattern want half} $rules {
        if {![string match $pattern $name]} {
            continue
        }
        set ok [expr {$edge eq $want}]
        if {$half eq "east"} {
            set ok [expr {$ok && $x > [$die xMax] / 2}]
        } elseif {$half eq "west"} {
            set ok [expr {$ok && $x < [$die xMax] / 2}]
        }
        if {!$ok} {
            lappend misplaced "$name ($edge at [um $x], [um $y])"
        }
        break
    }
    if {[regexp {^neighbor_wdata_(in|out)\[(\d+)\]$} $name -> direction bit]} {
        dict set heights $direction $bit $y
    }
}
result "pin sides" [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
set uneven 0
set lowest 1e12
set highest -1e12
foreach bit [dict keys [dict get $heights in]] {
    set y [dict get $heights in $bit]
    if {![dict exists $heights out $bit] || [dict get $heights out $bit] != $y} {
        incr uneven
    }
    set lowest [expr {min($lowest, $y)}]
    set highest [expr {max($highest, $y)}]
}
set span [expr {($highest - $lowest) / double([$core dy])}]
result "pass-through pins" [expr {$uneven == 0 && [dict size [dict get $heights in]] == 288 && $span > 0.95}] \
    [format "%d bits, %d at unequal heights, spread over %.0f%% of the core height" \
        [dict size [dict get $heights in]] $uneven [expr {100 * $span}]]

# Layers: signals on M1 to M7 by the flow's settings and by every signal pin and wire; supplies may use M8 and M9
set signal_top [dict get $settings MAX_ROUTING_LAYER]
set top_level [[[[ord::get_db] getTech] findLayer $target_signal_top] getRoutingLevel]
result "signal layer setting" [expr {$signal_top eq $target_signal_top}] "MAX_ROUTING_LAYER $signal_top"
set high_pins 0
foreach {layer count} $layers {
    if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_level} {
        incr high_pins $count
    }
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_wires
            break
        }
    }
}
result "signal layers" [expr {$high_pins == 0 && $high_wires == 0}] \
    "pins on [lsort [dict keys $layers]], $high_pins pin shapes and $high_wires nets above $target_signal_top"

# Scan: chains from scan_in[i] to scan_out[i], through each flop's SI and QN and each lockup latch's D and Q
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        if {[$cell findITerm $input] eq "NULL"} {
            return ""
        }
        set net [[$cell findITerm $input] getNet]
    }
    return ""
}

proc domain_of {inst} {
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    return "[clock_of $inst] $edge"
}

# Loads of a net, looking through buffers
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        if {[string match BUF* [[$cell getMaster] getName]]} {
            lappend loads {*}[loads_of [[$cell findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads $bterm
    }
    return $loads
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
# A synchronizer's first stage samples a reset pin or a flop of another clock, through buffers and inverters at most
proc first_sync_stage {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] in {core_rst_n fabric_rst_n tap_trst_n}}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[regexp {^(SDF|DFF)} $master]} {
            return [expr {[clock_of $driver] ne [clock_of $inst]}]
        }
        return 0
    }
    return 0
}

set visited {}
set sync_ends {}
set lengths {}
set missing_lockups 0
set lockups 0
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set previous ""
    set last ""
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        set next ""
        foreach load [loads_of $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                }
                continue
            }
            set pin [[$load getMTerm] getName]
            set master [[[$load getInst] getMaster] getName]
            if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                set next $load
            }
        }
        if {$ended || $next eq ""} {
            break
        }
        set inst [$next getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            incr lockups
            set net [[$inst findITerm Q] getNet]
            set previous "lockup [clock_of $inst]"
            continue
        }
        if {[dict exists $visited [$inst getName]]} {
            lappend broken "chain $chain loops at [$inst getName]"
            break
        }
        dict set visited [$inst getName] $chain
        set domain [domain_of $inst]
        if {$previous ne "" && [lindex $previous 0] ne "lockup" && [lindex $previous 0] ne [lindex $domain 0]} {
            incr missing_lockups
        }
        set previous $domain
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {!$ended} {
        lappend broken "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [first_sync_stage $last]} {
        lappend sync_ends "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
}
result "scan chains" [expr {[llength $broken] == 0 && [llength $lengths] == $chain_count}] \
    "[llength $lengths] chains[expr {[llength $broken] ? ", [lrange $broken 0 3]" : ""}]"
if {[llength $lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    result "chain lengths" [expr {$longest - $shortest <= $chain_spread}] "$shortest to $longest flops"
}
result "chain ends" [expr {[llength $sync_ends] == 0}] \
    "[llength $sync_ends] chains end on a synchronizer's first stage[expr {[llength $sync_ends] ? ": [lrange $sync_ends 0 3]" : ""}]"
result "chain coverage" [expr {[dict size $visited] == $scan_flops}] \
    "[dict size $visited] of $scan_flops scan flops on a chain"
result "lockup latches" [expr {$missing_lockups == 0}] \
    "$lockups lockup latches, $missing_lockups clock changes without one"

# Every other flop belongs to the TAP, which stays out of the chains
set unscanned 0
set outside_tap 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
        incr unscanned
        if {[clock_of $inst] ne "tap_tck"} {
            incr outside_tap
        }
    }
}
result "unscanned flops" [expr {$outside_tap == 0}] "$unscanned flops off the chains, $outside_tap of them outside the TAP"

# Pass-through flops: all 288 on a chain
set passthrough 0
foreach bterm [$block getBTerms] {
    if {![string match neighbor_wdata_in* [$bterm getName]]} {
        continue
    }
    foreach load [loads_of [$bterm getNet]] {
        if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "D" && [dict exists $visited [[$load getInst] getName]]} {
            incr passthrough
        }
    }
}
result "pass-through flops" [expr {$passthrough == 288}] "$passthrough of 288 on a chain"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
