# Layout figures of one DEF, held to their targets

set platform $::env(FIGURES_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(FIGURES_DEF)

# Targets
set utilization_target 50.0
set target_aspect 1.6
# The level's outline, wide (long side east-west) or tall (long side north-south)
set outline [expr {[info exists ::env(FIGURES_OUTLINE)] ? $::env(FIGURES_OUTLINE) : "wide"}]
if {$outline ni {wide tall}} {
    error "FIGURES_OUTLINE is '$outline', not wide or tall"
}
set slvt_limit 25.0
set chain_count 16
set chain_spread 5
set skew_limit 30.0
# Clock slew at every pin of the trees (specification, section Clock tree)
set clock_slew_limit 60.0
set macro_count 10
# The register files' designed lead on the core_clk registers' mean, and its tolerance, at each corner
set macro_offset $::env(FIGURES_MACRO_OFFSET_PS)
set macro_tolerance $::env(FIGURES_MACRO_TOLERANCE_PS)
# Bounds on every register file pin's lead, such as "ss_max 55 ff_min 20", where FIGURES_LEAD_BOUNDS sets them
set lead_bounds [expr {[info exists ::env(FIGURES_LEAD_BOUNDS)] ? $::env(FIGURES_LEAD_BOUNDS) : ""}]
if {[llength $lead_bounds] % 2} {
    error "FIGURES_LEAD_BOUNDS is $lead_bounds, not pairs of a bound and a lead in ps"
}
foreach {bound limit} $lead_bounds {
    if {![regexp {^(ss|ff)_(min|max)$} $bound] || ![string is double -strict $limit]} {
        error "FIGURES_LEAD_BOUNDS: $bound $limit is not a bound such as ss_max 55"
    }
}
set clock_ports {core_clk fabric_clk tap_tck}
# The tester leaves 2 ns between a scan_en change and the next edge of either core clock (Integration notes, section
# Test), a fifth of the 10 ns shift period
set scan_enable_window 2000.0
set shift_period 10000.0

set block [ord::get_db_block]
set failures 0

# FIGURES_ITEMS, glob patterns separated by commas, narrows the verdict to the items it names; the rest are printed
# as notes. The planted faults use it to judge one item on a layout that may still miss another.
set selection [split $::env(FIGURES_ITEMS) ,]
set selected 0

# Items that the pending list names as known misses (rows layout_figures:ITEM, spaces written as underscores) still
# fail in print, but leave the verdict alone. FIGURES_UNEXCUSED, items separated by commas, keeps the rows of those
# items from excusing a miss on this layout, such as utilization on a layout that the specification holds to the
# ceiling alone.
set listed {}
set listed_misses 0
set unexcused [expr {[info exists ::env(FIGURES_UNEXCUSED)] ? [split $::env(FIGURES_UNEXCUSED) ,] : {}}]
if {[info exists ::env(FIGURES_PENDING)] && $::env(FIGURES_PENDING) ne ""} {
    set pending [open $::env(FIGURES_PENDING)]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^layout_figures:(\S+)} $line -> item] && [lsearch -exact $unexcused $item] < 0} {
            lappend listed $item
        }
    }
    close $pending
}

proc judge {name ok detail} {
    global failures selection selected listed listed_misses
    set wanted [expr {[llength $selection] == 0}]
    foreach pattern $selection {
        if {[string match $pattern $name]} {
            set wanted 1
        }
    }
    if {!$wanted} {
        puts "NOTE not judged, $name: $detail"
        return
    }
    incr selected
    if {$ok} {
        puts "PASS $name: $detail"
    } elseif {[lsearch -exact $listed [string map {" " _} $name]] >= 0} {
        puts "FAIL $name: $detail (listed miss, see the pending list)"
        incr listed_misses
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc area_um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc has_signal_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

# Utilization as the specification defines it: macros and cells with a signal pin over the die, so taps, fillers
# and decaps are left out. The die is the smallest 1.6:1 outline on the row grid that holds the routed design at
# 50%, so a routed design must fill at most 50% of it and more than 50% of the outline one row height lower. That
# outline keeps the aspect, so it is narrower by 1.6 row heights in the wide outline and by a row height over 1.6 in
# the tall one. An unrouted design still lacks the clock tree and hold buffers, and is held to the ceiling alone. A
# layout that keeps a released die and pins (FIGURES_UTILIZATION=ceiling), such as a recovery of a released block,
# did not size the die and is held to the ceiling alone.
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set logic_cells 0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    if {![has_signal_pin $master]} {
        set physical_area [expr {$physical_area + [area_um2 $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    incr logic_cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set die_area [expr {$die_width * $die_height}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
if {$outline eq "wide"} {
    set smaller_width [expr {$die_width - $target_aspect * $row_height}]
} else {
    set smaller_width [expr {$die_width - $row_height / $target_aspect}]
}
set smaller_height [expr {$die_height - $row_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $die_area}]
set utilization_floor [expr {$utilization_target * $smaller_width * $smaller_height / $die_area}]
set detail [format "%.2f%% of the %.0f um2 die (cells %.0f um2, macros %.0f um2)" $utilization $die_area $cell_area \
    $macro_area]
if {$::env(FIGURES_UTILIZATION) ni {outline ceiling}} {
    error "FIGURES_UTILIZATION is $::env(FIGURES_UTILIZATION), not outline or ceiling"
}
if {$routed && $::env(FIGURES_UTILIZATION) eq "ceiling"} {
    judge utilization [expr {$utilization <= $utilization_target}] \
        [format "%s, routed in the released die and pins, target at most %.0f%%" $detail $utilization_target]
} elseif {$routed} {
    judge utilization [expr {$utilization <= $utilization_target && $utilization > $utilization_floor}] \
        [format "%s, routed, target at most %.0f%% and above %.2f%%, which is %.0f%% of the next smaller outline\
            of %.3f x %.3f um" $detail $utilization_target $utilization_floor $utilization_target $smaller_width \
            $smaller_height]
} else {
    judge utilization [expr {$utilization <= $utilization_target}] \
        [format "%s, not routed, target at most %.0f%%" $detail $utilization_target]
}

# The flow's own density figure, for comparison only
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "FIGURE core density: %.1f%%, cells, taps and macros over the %.0f um2 core, not the specification's\
    utilization" [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}] $core_area]

# Vt mix over the logic cells; taps, fillers and decaps carry no logic
set slvt_share [expr {$logic_cells ? 100.0 * [dict get $flavours SL] / $logic_cells : 100.0}]
judge "SLVT share" [expr {$logic_cells > 0 && $slvt_share <= $slvt_limit}] \
    [format "%.1f%% of %d cells (LVT %d, RVT %d, SLVT %d), limit %.0f%%" $slvt_share $logic_cells \
        [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $slvt_limit]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc domain_of {inst} {
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    return "[clock_port [$inst findITerm CLK]] $edge"
}

# Loads of a net, looking through buffers and inverters: hold buffers and the inverter pairs of timing repair, clock
# inverters among them, may sit on a chain, and the scan shift simulation checks the chain's polarity
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$cell getMaster] getName]]} {
            lappend loads {*}[loads_of [[$cell findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return [concat $loads [$net getBTerms]]
}

# Scan chains: from scan_in[i] through each flop's SI and QN, and each lockup latch's D and Q, to scan_out[i]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained {}
set lengths {}
set problems {}
set crossings 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "chain $chain has no scan_in"
        continue
    }
    set net [$port getNet]
    set length 0
    set previous ""
    set latch ""
    set ended 0
    while {!$ended} {
        set successors {}
        foreach load [loads_of $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                }
                continue
            }
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            set pin [[$load getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                set successors [linsert $successors 0 $cell]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend successors $cell
            }
        }
        if {[llength $successors] > 1} {
            lappend problems "chain $chain forks after $length flops into\
                [join [lmap cell $successors {$cell getName}] { and }]"
        }
        set next [expr {[llength $successors] ? [lindex $successors 0] : ""}]
        if {$ended || $next eq ""} {
            break
        }
        if {[dict exists $chained [$next getName]]} {
            lappend problems "chain $chain meets [$next getName] a second time"
            break
        }
        dict set chained [$next getName] $chain
        if {[string match DLL* [[$next getMaster] getName]]} {
            set latch $next
            set net [[$next findITerm Q] getNet]
        } else {
            incr length
            if {$previous ne "" && [domain_of $previous] ne [domain_of $next]} {
                incr crossings
                if {$latch eq ""} {
                    lappend problems "chain $chain passes from [domain_of $previous] to [domain_of $next] at\
                        [$next getName] with no lockup latch"
                } elseif {[clock_port [$latch findITerm CLK]] ne [lindex [domain_of $previous] 0]} {
                    lappend problems "lockup latch [$latch getName] is not clocked by the launching clock"
                } else {
                    incr lockups
                }
            }
            set latch ""
            set previous $next
            set net [[$next findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            break
        }
    }
    if {!$ended} {
        lappend problems "chain $chain does not reach scan_out\[$chain\] after $length flops"
    }
    lappend lengths $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
set in_chains 0
foreach name [dict keys $chained] {
    if {[string match SDF* [[[$block findInst $name] getMaster] getName]]} {
        incr in_chains
    }
}
judge "chain count" [expr {[llength $lengths] == $chain_count}] "[llength $lengths] of $chain_count chains traced"
judge "chain lengths" [expr {[llength $lengths] == $chain_count && $spread <= $chain_spread}] \
    "[lsort -integer -unique $lengths] flops, spread $spread, limit $chain_spread"
judge "chain coverage" [expr {$in_chains == $scan_flops && $scan_flops > 0}] "$in_chains of $scan_flops scan flops in a chain"
judge "chain continuity" [expr {[llength $problems] == 0}] \
    "[llength $problems] problems[expr {[llength $problems] ? ": [join [lrange $problems 0 4] {; }]" : ""}]"
judge "lockup latches" [expr {$lockups == $crossings}] "$crossings clock changes along the chains, $lockups with a lockup latch"

# Spare islands, judged where FIGURES_SPARES gives their number (specification, section Spare cells)
set spare_target [expr {[info exists ::env(FIGURES_SPARES)] ? $::env(FIGURES_SPARES) : ""}]
if {$spare_target ne ""} {
    if {![string is integer -strict $spare_target] || $spare_target <= 0} {
        error "FIGURES_SPARES is $spare_target, not a number of islands"
    }
    set reach_limit $::env(FIGURES_SPARE_REACH_UM)
    if {![string is double -strict $reach_limit]} {
        error "FIGURES_SPARE_REACH_UM is $reach_limit, not a distance in um"
    }

    # Island contents
    set gate_kinds {
        inv    INVx1_ASAP7_75t_R    2
        buf    BUFx2_ASAP7_75t_R    2
        nand2  NAND2x1_ASAP7_75t_R  3
        nor2   NOR2x1_ASAP7_75t_R   3
        aoi21  AOI21x1_ASAP7_75t_R  1
        oai21  OAI21x1_ASAP7_75t_R  1
        ao22   AO22x1_ASAP7_75t_R   1
        aoi22  AOI22x1_ASAP7_75t_R  1
        xor2   XOR2x2_ASAP7_75t_R   1
        delay  HB1xp67_ASAP7_75t_R  1
    }
    set gate_masters {}
    foreach {kind master count} $gate_kinds {
        dict set gate_masters $kind $master
    }
    set flop_count 2
    set flop_masters {core_clk SDFHx1_ASAP7_75t_R fabric_clk SDFHx1_ASAP7_75t_R tap_tck DFFASRHQNx1_ASAP7_75t_R}
    set tie_masters {tielow TIELOx1_ASAP7_75t_R tiehigh TIEHIx1_ASAP7_75t_R}
    set fabric_target 3
    set tap_target 1
    set tie_fanout_limit 8
    set kind_order {flop inv buf nand2 nor2 aoi21 oai21 ao22 aoi22 xor2 delay tielow tiehigh}

    # Spare cells by island, and the macros with their halos
    set members {}
    set spare_area 0.0
    set spare_cells 0
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> island kind]} {
            dict lappend members $island [list $kind $inst]
            set spare_area [expr {$spare_area + [area_um2 [$inst getMaster]]}]
            incr spare_cells
        } elseif {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set halo [$inst getHalo]
            lassign {0 0 0 0} left bottom right top
            if {$halo ne "NULL"} {
                lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
            }
            lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
        }
    }
    judge "spare islands" [expr {[dict size $members] == $spare_target}] \
        "[dict size $members] islands of spare cells, target $spare_target"
    puts [format "FIGURE spare cells: %d cells in %d islands, %.3f um2" $spare_cells [dict size $members] $spare_area]

    # Net helpers: tie level, port behind buffers, input loads
    proc tie_level {net} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
            return ""
        }
        switch -glob [[[$driver getInst] getMaster] getName] {
            TIELO* {return low}
            TIEHI* {return high}
        }
        return ""
    }
    proc port_behind {net masters} {
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp $masters [[[$driver getInst] getMaster] getName]]} {
                return ""
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        return ""
    }
    # The port behind a net through buffers and inverters, if the inverters are even in number; repair may
    # rebuffer a net such as scan_en with inverter pairs
    proc port_behind_even {net} {
        set inverted 0
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                return [expr {$inverted % 2 ? "" : [$bterm getName]}]
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
                return ""
            }
            if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
                incr inverted
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        return ""
    }
    proc load_count {net} {
        set count [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr count
            }
        }
        return $count
    }

    # Spares that a metal change has taken (FIGURES_SPARE_PLAN, the change's plan) keep their kind and clock, but
    # their pins are the change's; every one that the plan names must be a spare
    set used {}
    set plan_problems {}
    if {[info exists ::env(FIGURES_SPARE_PLAN)] && $::env(FIGURES_SPARE_PLAN) ne ""} {
        namespace eval spare_plan [list source $::env(FIGURES_SPARE_PLAN)]
        if {![info exists spare_plan::revc_gates] || ![info exists spare_plan::revc_flop]} {
            error "FIGURES_SPARE_PLAN $::env(FIGURES_SPARE_PLAN) lists no gates or flop"
        }
        foreach name [concat [lmap gate $spare_plan::revc_gates {lindex $gate 0}] [lindex $spare_plan::revc_flop 0]] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![regexp {^spare_\d+_[a-z0-9]+_\d+$} $name]} {
                lappend plan_problems "$name is no spare of the layout"
                continue
            }
            dict set used $name 1
        }
    }

    # Each island's cells, flops and connections
    set kind_problems {}
    set clock_problems {}
    set tie_problems {}
    set island_clocks {}
    set island_boxes {}
    set tied_inputs 0
    set open_outputs 0
    set tie_nets 0
    set most_loads 0
    set crowded {}
    set scan_spares {}
    set used_kinds {}
    set left_kinds {}
    foreach island [lsort [dict keys $members]] {
        set found {}
        set flops {}
        set edges_x {}
        set edges_y {}
        foreach entry [dict get $members $island] {
            lassign $entry kind inst
            dict incr found $kind
            set name [$inst getName]
            set master [[$inst getMaster] getName]

            set box [$inst getBBox]
            lappend edges_x [$box xMin] [$box xMax]
            lappend edges_y [$box yMin] [$box yMax]

            if {$kind eq "flop"} {
                set clock [port_behind [[$inst findITerm CLK] getNet] {^(BUF|INV|CKINV)}]
                if {$clock eq ""} {
                    set clock "no ungated clock"
                }
                lappend flops [list $master $clock]
                if {[string match SDF* $master]} {
                    lappend scan_spares $name
                }
            } elseif {[dict exists $tie_masters $kind]} {
                if {$master ne [dict get $tie_masters $kind]} {
                    lappend kind_problems "$name is a $master"
                }
            } elseif {![dict exists $gate_masters $kind]} {
                lappend kind_problems "$name is of no spare kind"
            } elseif {$master ne [dict get $gate_masters $kind]} {
                lappend kind_problems "$name is a $master"
            }

            # Inputs tied, outputs open; scan flops keep SI, QN and CLK for the chains and the tree
            if {[dict exists $used $name]} {
                dict incr used_kinds $kind
                continue
            }
            dict incr left_kinds $kind
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [$mterm getName]
                set net [$iterm getNet]
                if {[$mterm getIoType] eq "OUTPUT"} {
                    if {$kind in {tielow tiehigh}} {
                        set loads [expr {$net eq "NULL" ? 0 : [load_count $net]}]
                        set most_loads [expr {max($most_loads, $loads)}]
                        incr tie_nets
                        if {$loads > $tie_fanout_limit} {
                            lappend crowded "$name drives $loads"
                        }
                    } elseif {$kind ne "flop" || ![string match SDF* $master]} {
                        if {$net ne "NULL" && [load_count $net] > 0} {
                            lappend tie_problems "$name/$pin drives [load_count $net] loads"
                        } else {
                            incr open_outputs
                        }
                    }
                    continue
                }
                set wanted [switch -- "$kind $pin" {
                    "flop CLK" - "flop SI" {list ""}
                    "flop SE" {list scan_en}
                    "flop SETN" - "flop RESETN" {list high}
                    "flop D" {list low}
                    default {list tie}
                }]
                if {$net eq "NULL"} {
                    lappend tie_problems "$name/$pin has no net"
                    continue
                }
                switch $wanted {
                    scan_en {
                        set ok [expr {[port_behind_even $net] eq "scan_en"}]
                    }
                    low - high {
                        set ok [expr {[tie_level $net] eq $wanted}]
                    }
                    tie {
                        set ok [expr {[tie_level $net] ne ""}]
                    }
                    default {
                        continue
                    }
                }
                if {$ok} {
                    incr tied_inputs
                } else {
                    lappend tie_problems "$name/$pin is on [$net getName], not\
                        [expr {$wanted eq "scan_en" ? "scan_en" : "a tie net"}]"
                }
            }
        }
        lappend island_boxes [list [tcl::mathfunc::min {*}$edges_x] [tcl::mathfunc::min {*}$edges_y] \
            [tcl::mathfunc::max {*}$edges_x] [tcl::mathfunc::max {*}$edges_y]]

        # Cells by kind against the list; the ties are as many as the inputs need
        foreach {kind master count} [concat [list flop - $flop_count] $gate_kinds] {
            set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
            if {$have != $count} {
                lappend kind_problems "spare_$island has $have $kind, not $count"
            }
        }
        if {![dict exists $found tielow]} {
            lappend kind_problems "spare_$island has no tie-low cell"
        }

        # Both flops on one clock, the master that this clock takes
        set flop_kinds [lsort -unique $flops]
        set flop_text [join [lmap flop $flop_kinds {format "%s on %s" {*}$flop}] {, }]
        lassign [lindex $flop_kinds 0] master port
        if {[llength $flop_kinds] != 1 || ![dict exists $flop_masters $port] ||
            [dict get $flop_masters $port] ne $master} {
            lappend clock_problems "spare_$island holds [expr {[llength $flops] ? $flop_text : "no flop"}]"
            set port unclocked
        }
        dict lappend island_clocks $port $island
        set shown [lmap kind [concat $kind_order [dict keys [dict remove $found {*}$kind_order]]] {
            if {![dict exists $found $kind]} {
                continue
            }
            format "%s %d" $kind [dict get $found $kind]
        }]
        puts "FIGURE spare_$island: [join $shown {, }]; flops $flop_text"
    }
    judge "spare island cells" [expr {[llength $kind_problems] == 0 && [dict size $members] > 0}] \
        "[llength $kind_problems] problems in [dict size $members] islands[expr {[llength $kind_problems] ?\
            ": [join [lrange $kind_problems 0 4] {; }]" : ""}]"

    set count_of [lmap port {core_clk fabric_clk tap_tck} {
        expr {[dict exists $island_clocks $port] ? [llength [dict get $island_clocks $port]] : 0}}]
    lassign $count_of core_islands fabric_islands tap_islands
    judge "spare flop clocks" [expr {[llength $clock_problems] == 0 && $fabric_islands == $fabric_target &&
        $tap_islands == $tap_target && $core_islands + $fabric_islands + $tap_islands == [dict size $members]}] \
        "$core_islands islands on core_clk, $fabric_islands on fabric_clk (target $fabric_target), $tap_islands with\
            set and reset flops on tap_tck (target $tap_target)[expr {[llength $clock_problems] ?\
            "; [join [lrange $clock_problems 0 4] {; }]" : ""}]"
    judge "spare ties" [expr {[llength $tie_problems] == 0 && $tied_inputs > 0}] \
        "$tied_inputs inputs tied or on scan_en, $open_outputs outputs open, [llength $tie_problems]\
            problems[expr {[llength $tie_problems] ? ": [join [lrange $tie_problems 0 4] {; }]" : ""}]"
    if {[dict size $used] > 0 || [llength $plan_problems] > 0} {
        set kinds_text {}
        foreach kind $kind_order {
            if {[dict exists $used_kinds $kind]} {
                lappend kinds_text "$kind [dict get $used_kinds $kind]"
            }
        }
        judge "spares in use" [expr {[llength $plan_problems] == 0}] \
            "[dict size $used] spares taken by the change ([join $kinds_text {, }])[expr {[llength $plan_problems] ?\
                "; [join [lrange $plan_problems 0 4] {; }]" : ""}]"
    }
    set kinds_text {}
    foreach kind $kind_order {
        if {[dict exists $left_kinds $kind] && $kind ni {tielow tiehigh}} {
            lappend kinds_text "$kind [dict get $left_kinds $kind]"
        }
    }
    puts "FIGURE spares left: [join $kinds_text {, }]"
    judge "spare tie fanout" [expr {$tie_nets > 0 && $most_loads <= $tie_fanout_limit}] \
        "$tie_nets tie cells drive at most $most_loads inputs, limit $tie_fanout_limit[expr {[llength $crowded] ?\
            ": [join [lrange $crowded 0 4] {; }]" : ""}]"

    # Scan spares in the chains traced above
    set per_chain [lrepeat $chain_count 0]
    set unchained {}
    foreach name $scan_spares {
        if {[dict exists $chained $name]} {
            set chain [dict get $chained $name]
            lset per_chain $chain [expr {[lindex $per_chain $chain] + 1}]
        } else {
            lappend unchained $name
        }
    }
    puts "FIGURE spare scan flops by chain: [join $per_chain { }] (chains 0 to [expr {$chain_count - 1}])"
    judge "spare chains" [expr {[llength $scan_spares] > 0 && [llength $unchained] == 0}] \
        "[expr {[llength $scan_spares] - [llength $unchained]}] of [llength $scan_spares] scan spares in a\
            chain[expr {[llength $unchained] ? ", not [join [lrange $unchained 0 4] {, }]" : ""}]"

    # Reach: the farthest row site from the nearest island's box (the bounding box of its cells). Sites under a
    # macro or its halo are left out, and those in the pass-through flops' region, where no island may stand, are
    # measured apart.
    proc split_intervals {intervals cuts} {
        set outside $intervals
        set inside {}
        foreach cut $cuts {
            lassign $cut low high
            set remaining {}
            foreach interval $outside {
                lassign $interval from to
                if {$high <= $from || $low >= $to} {
                    lappend remaining $interval
                    continue
                }
                if {$from < $low} {
                    lappend remaining [list $from $low]
                }
                if {$high < $to} {
                    lappend remaining [list $high $to]
                }
                lappend inside [list [expr {max($from, $low)}] [expr {min($to, $high)}]]
            }
            set outside $remaining
        }
        return [list $outside $inside]
    }
    proc island_distance {x gaps} {
        set nearest 1e30
        foreach {x0 x1 dy} $gaps {
            set distance [expr {hypot(max($x0 - $x, 0, $x - $x1), $dy)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        return $nearest
    }
    set columns {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Sites are sampled every 20th in each row. The distance changes no faster than the position, so a sample bounds
    # every site within half a stride of it, and only samples whose bound beats the farthest site found are searched
    # site by site afterwards.
    set stride 20
    foreach area {open column} {
        set best($area) 0.0
        set at($area) {0 0}
        set sites($area) 0
        set candidates($area) {}
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set pitch [$row getSpacing]
        set first [expr {[$box xMin] + [[$row getSite] getWidth] / 2.0}]
        set last [expr {[$row getSiteCount] - 1}]

        set blocked {}
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$y > $ky0 && $y < $ky1} {
                lappend blocked [list $kx0 $kx1]
            }
        }
        set column_cuts {}
        foreach column $columns {
            lassign $column cx0 cy0 cx1 cy1
            if {$y > $cy0 && $y < $cy1} {
                lappend column_cuts [list $cx0 $cx1]
            }
        }
        lassign [split_intervals [list [list [$box xMin] [$box xMax]]] $blocked] free
        lassign [split_intervals $free $column_cuts] intervals(open) intervals(column)

        set gaps {}
        foreach island_box $island_boxes {
            lassign $island_box x0 y0 x1 y1
            lappend gaps $x0 $x1 [expr {max($y0 - $y, 0, $y - $y1)}]
        }
        foreach area {open column} {
            foreach interval $intervals($area) {
                lassign $interval from to
                set low [expr {max(0, int(ceil(($from - $first) / double($pitch))))}]
                set high [expr {min($last, int(floor(($to - $first) / double($pitch))))}]
                incr sites($area) [expr {max(0, $high - $low + 1)}]
                for {set start $low} {$start <= $high} {incr start $stride} {
                    set end [expr {min($start + $stride - 1, $high)}]
                    set middle [expr {($start + $end) / 2}]
                    set x [expr {$first + $middle * $pitch}]
                    set distance [island_distance $x $gaps]
                    if {$distance > $best($area)} {
                        set best($area) $distance
                        set at($area) [list $x $y]
                    }
                    set bound [expr {$distance + max($middle - $start, $end - $middle) * $pitch}]
                    if {$bound > $best($area)} {
                        lappend candidates($area) [list $bound $start $end $first $pitch $y $gaps]
                    }
                }
            }
        }
    }
    foreach area {open column} {
        foreach candidate $candidates($area) {
            lassign $candidate bound start end first pitch y gaps
            if {$bound <= $best($area)} {
                continue
            }
            for {set index $start} {$index <= $end} {incr index} {
                set x [expr {$first + $index * $pitch}]
                set distance [island_distance $x $gaps]
                if {$distance > $best($area)} {
                    set best($area) $distance
                    set at($area) [list $x $y]
                }
            }
        }
    }
    set reach [expr {$best(open) / $dbu}]
    puts [format "FIGURE spare reach: %.2f um from the site at (%.2f, %.2f) um to the nearest island's box, over %d\
        sites outside the macros, their halos and the pass-through region" $reach \
        {*}[lmap value $at(open) {expr {$value / $dbu}}] $sites(open)]
    judge "spare reach" [expr {$sites(open) > 0 && [llength $columns] > 0 && $reach <= $reach_limit}] \
        [format "%.2f um, limit %.1f um, over %d sites, %d pass-through region boxes" $reach $reach_limit \
            $sites(open) [llength $columns]]
    puts [format "FIGURE spare reach in the pass-through region: %.2f um from the site at (%.2f, %.2f) um, over %d\
        sites, not judged because no island may stand there" [expr {$best(column) / $dbu}] \
        {*}[lmap value $at(column) {expr {$value / $dbu}}] $sites(column)]
}

# Clock trees: a clock has one when no clock pin sits on its port's own net
set direct {}
foreach clock $clock_ports {
    set count 0
    set bterm [$block findBTerm $clock]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] ne "POWER" &&
                ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                incr count
            }
        }
    }
    dict set direct $clock $count
}
set treed {}
foreach clock $clock_ports {
    if {[dict get $direct $clock] == 0} {
        lappend treed $clock
    }
}

if {[llength $treed] == 0} {
    puts "NOTE no clock tree in this DEF ([join [lmap clock $clock_ports {format "%s drives %d clock pins directly" \
        $clock [dict get $direct $clock]}] {, }]): skew, insertion delay and the scan_en reach are judged once the\
        tree is built"
    foreach {bound limit} $lead_bounds {
        judge "register file lead $bound" 0 "no clock tree in this DEF"
    }
} else {
    foreach clock $clock_ports {
        judge "$clock tree" [expr {$clock in $treed}] "[dict get $direct $clock] clock pins on the port's own net"
    }

    # Timing views of both corners
    set lib_dir $platform/lib/NLDM
    define_corners ss ff
    foreach {corner tag} {ss SS ff FF} {
        foreach flavour {L R SL} {
            foreach file [list AO_${flavour}VT_${tag}_nldm_211120.lib.gz INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
                    OA_${flavour}VT_${tag}_nldm_211120.lib.gz SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz \
                    SEQ_${flavour}VT_${tag}_nldm_220123.lib] {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
            }
        }
        read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
        read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
    }
    read_sdc $::env(FIGURES_SDC)
    set_propagated_clock [all_clocks]

    # Skew is the spread of nominal arrivals: the SDC's early and late derates would add on-chip variation to it
    unset_timing_derate

    # Wires: the router's SPEF where one is given, else estimated from placement with clock wires on M5
    if {$::env(FIGURES_SPEF) ne ""} {
        read_spef $::env(FIGURES_SPEF)
        puts "NOTE parasitics from $::env(FIGURES_SPEF)"
    } else {
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        puts "NOTE parasitics estimated from placement, clock wires on M5"
    }

    # Skew groups: the flops and latches of each clock, gated or not, and the register files' rclk and wclk pins
    set macros {}
    foreach inst [$block getInsts] {
        if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
            lappend macros [$inst getName]
        }
    }
    set groups {}
    foreach clock $clock_ports {
        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {![string match fakeregfile_* [get_property $cell ref_name]]} {
                lappend pins $pin
            }
        }
        dict set groups "$clock registers" $pins
    }
    dict set groups "register files" [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*" *] \
        -filter "name == rclk || name == wclk"]

    # Every flop and latch must fall in a group, or a register cut off from its tree would drop out of the figures
    set registers 0
    foreach inst [$block getInsts] {
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
            incr registers
        }
    }
    set grouped 0
    foreach clock $clock_ports {
        incr grouped [llength [dict get $groups "$clock registers"]]
    }
    judge "register clocks" [expr {$grouped == $registers}] \
        "$grouped of $registers flops and latches clocked by [join $clock_ports {, }]"
    judge "register file clocks" [expr {[llength [dict get $groups "register files"]] == 2 * [llength $macros] && \
        [llength $macros] == $macro_count}] "[llength [dict get $groups "register files"]] clock pins on [llength $macros] register files"

    # Late arrival at each pin, without derates, of the edge that clocks it, counted from that edge at the port.
    # Negative-edge flops and low-transparent latches take the falling edge at the pin, which may come from either
    # clock edge where the tree inverts.
    proc arrivals {pins scene} {
        sta::redirect_string_begin
        foreach pin $pins {
            sta::report_line "PIN [get_full_name $pin]"
            report_arrival -scene $scene -digits 3 $pin
        }
        set report [sta::redirect_string_end]
        set falling {}
        foreach pin $pins {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            dict set falling [get_full_name $pin] [regexp {^(DFFL|SDFL|DLL)} $master]
        }
        set result {}
        set pin ""
        foreach line [split $report \n] {
            if {[regexp {^PIN (.+)$} $line -> pin]} {
                continue
            }
            if {$pin eq "" || ![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge \
                    rise_early rise_late fall_early fall_late]} {
                continue
            }
            set value [expr {[dict get $falling $pin] ? $fall_late : $rise_late}]
            if {![string is double -strict $value]} {
                continue
            }
            if {$edge eq "v"} {
                set value [expr {$value - [get_property [get_clocks $clock] period] / 2.0}]
            }
            if {![dict exists $result $pin] || $value > [dict get $result $pin]} {
                dict set result $pin $value
            }
        }
        return $result
    }

    # Reference leads for the windows, where FIGURES_LEAD_WINDOWS names a file of them
    set pin_leads {}
    set window_reference {}
    set lead_ss_room [expr {[info exists ::env(FIGURES_LEAD_SS_ROOM)] ? $::env(FIGURES_LEAD_SS_ROOM) : 5.0}]
    if {[info exists ::env(FIGURES_LEAD_WINDOWS)] && $::env(FIGURES_LEAD_WINDOWS) ne ""} {
        set stream [open $::env(FIGURES_LEAD_WINDOWS)]
        foreach line [split [read $stream] "\n"] {
            if {$line eq ""} {
                continue
            }
            if {![regexp {^(\S+)\t(ss|ff)\t(\S+)$} $line -> pin corner lead] || ![string is double -strict $lead]} {
                error "layout figures: unreadable line in $::env(FIGURES_LEAD_WINDOWS): $line"
            }
            dict set window_reference $pin $corner $lead
        }
        close $stream
        if {[dict size $window_reference] == 0} {
            error "layout figures: no reference lead in $::env(FIGURES_LEAD_WINDOWS)"
        }
    }

    # Spread of each group at each corner; the register files are held to a lead on the core_clk registers' mean
    foreach corner {ss ff} {
        set means {}
        set measured {}
        foreach group [dict keys $groups] {
            set pins [dict get $groups $group]
            set times [arrivals $pins $corner]
            dict set measured $group $times
            if {[llength $pins] == 0 || [dict size $times] < [llength $pins]} {
                judge "$group $corner" 0 "[dict size $times] of [llength $pins] clock pins have an arrival in the timer's report"
                continue
            }
            set order [lsort -real -stride 2 -index 1 $times]
            lassign [lrange $order 0 1] earliest low
            lassign [lrange $order end-1 end] latest high
            set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
            dict set means $group $mean
            puts [format "FIGURE %s %s: %d pins, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps, earliest %s, latest %s" \
                $group $corner [dict size $times] $low $high $mean [expr {$high - $low}] $earliest $latest]
            if {$group ne "register files"} {
                judge "$group skew $corner" [expr {$high - $low <= $skew_limit}] \
                    [format "%.1f ps, target %.0f ps" [expr {$high - $low}] $skew_limit]
            }
        }
        if {[dict exists $means "register files"] && [dict exists $means "core_clk registers"]} {
            set reference [dict get $means "core_clk registers"]
            set leads [lsort -real [lmap value [dict values [dict get $measured "register files"]] {expr {$reference - $value}}]]
            set least [lindex $leads 0]
            set most [lindex $leads end]
            set offset [dict get $macro_offset $corner]
            set tolerance [dict get $macro_tolerance $corner]
            judge "register file offset $corner" \
                [expr {abs($least - $offset) <= $tolerance && abs($most - $offset) <= $tolerance}] \
                [format "lead of %.1f to %.1f ps on the core_clk registers' mean of %.1f ps, target %.0f ps within %.0f ps" \
                    $least $most $reference $offset $tolerance]

            # Lead bounds: the earliest pin has the most lead, the latest the least
            set by_arrival [lsort -real -stride 2 -index 1 [dict get $measured "register files"]]
            foreach {bound limit} [dict filter $lead_bounds key ${corner}_*] {
                if {[string match *_max $bound]} {
                    judge "register file lead $bound" [expr {$most <= $limit}] [format "most lead %.1f ps at %s,\
                        at most %s ps" $most [lindex $by_arrival 0] $limit]
                } else {
                    judge "register file lead $bound" [expr {$least >= $limit}] [format "least lead %.1f ps at %s,\
                        at least %s ps" $least [lindex $by_arrival end-1] $limit]
                }
            }
        } else {
            judge "register file offset $corner" 0 "no mean arrival for the register files or the core_clk registers"
            foreach {bound limit} [dict filter $lead_bounds key ${corner}_*] {
                judge "register file lead $bound" 0 "no mean arrival for the register files or the core_clk registers"
            }
        }

        # Each register file pin's lead, written out and, against a reference layout's, held to its window: at FF no
        # less than the reference's, so that hold into the macro does not fall, and at SS at most the reference's
        # plus FIGURES_LEAD_SS_ROOM ps, so that setup into it keeps its margin
        if {[dict exists $means "core_clk registers"]} {
            set reference [dict get $means "core_clk registers"]
            dict for {pin arrival} [dict get $measured "register files"] {
                dict set pin_leads $pin $corner [expr {$reference - $arrival}]
            }
        }
        if {$window_reference ne ""} {
            set worst ""
            set count 0
            foreach pin [dict keys $window_reference] {
                if {![dict exists $pin_leads $pin $corner] || ![dict exists $window_reference $pin $corner]} {
                    set worst [list -1e9 $pin]
                    break
                }
                set lead [dict get $pin_leads $pin $corner]
                set own [dict get $window_reference $pin $corner]
                set margin [expr {$corner eq "ff" ? $lead - $own : $own + $lead_ss_room - $lead}]
                if {$worst eq "" || $margin < [lindex $worst 0]} {
                    set worst [list $margin $pin $lead $own]
                }
                incr count
            }
            if {[lindex $worst 0] <= -1e9} {
                judge "lead_window_$corner" 0 "no lead at [lindex $worst 1] on this layout or the reference"
            } else {
                lassign $worst margin pin lead own
                judge "lead_window_$corner" [expr {$count == [dict size $window_reference] && $margin >= 0}] \
                    [format "%d pins, least margin %.1f ps at %s (lead %.1f ps, reference %.1f ps, %s)" $count $margin \
                        $pin $lead $own [expr {$corner eq "ff" ? "no less than the reference" : "at most $lead_ss_room ps over it"}]]
            }
        }
    }
    if {[info exists ::env(FIGURES_LEADS)] && $::env(FIGURES_LEADS) ne ""} {
        set stream [open $::env(FIGURES_LEADS) w]
        dict for {pin values} $pin_leads {
            dict for {corner lead} $values {
                puts $stream [format "%s\t%s\t%.3f" $pin $corner $lead]
            }
        }
        close $stream
    }

    # Clock slew at every pin of the trees, from each clock port through buffers, inverters and clock gates to the
    # register and register-file clock pins, the worse of SS and FF
    set tree_pins {}
    foreach clock $clock_ports {
        set nets [list [[$block findBTerm $clock] getNet]]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                lappend tree_pins "[$inst getName]/$pin"
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|ICG)} $master] && $pin in {A CLK}} {
                    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                    if {[$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    set worst_slew 0.0
    set worst_pin ""
    set unread 0
    set over_limit {}
    foreach name $tree_pins {
        set pin [sta::find_pin $name]
        set slew [expr {$pin eq "NULL" ? "" : [get_property $pin slew_max]}]
        if {![string is double -strict $slew]} {
            incr unread
            continue
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
        if {$slew > $clock_slew_limit} {
            lappend over_limit [format "%s %.1f" $name $slew]
        }
    }
    puts [format "FIGURE clock slew: %.1f ps at %s, worst of %d tree pins at SS and FF, %d over %.0f ps" $worst_slew \
        $worst_pin [llength $tree_pins] [llength $over_limit] $clock_slew_limit]
    foreach entry [lrange $over_limit 0 19] {
        puts "NOTE clock slew over the limit: $entry ps"
    }
    judge "clock_slew" [expr {$unread == 0 && [llength $tree_pins] > 0 && $worst_slew <= $clock_slew_limit}] \
        [format "%.1f ps at the worst of %d tree pins (%d without a slew), limit %.0f ps" $worst_slew \
            [llength $tree_pins] $unread $clock_slew_limit]

    # Scan enable reach: the latest arrival at every scan flop's SE pin and every clock gate's test enable, from the
    # pin driven by the buffer that sign-off puts on every input. The SDC holds scan_en constant, so that comes off.
    unset_case_analysis [get_ports scan_en]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
    set_input_delay 0 -clock core_clk [get_ports scan_en]
    set enable_cells [get_cells -filter "ref_name =~ SDF* || ref_name =~ ICG*"]
    set enable_pins [get_pins -of_objects $enable_cells -filter "name == SE"]
    set enable_count [llength $enable_cells]
    foreach corner {ss ff} {
        sta::redirect_string_begin
        foreach pin $enable_pins {
            sta::report_line "PIN [get_full_name $pin]"
            report_arrival -scene $corner -digits 3 $pin
        }
        set report [sta::redirect_string_end]
        set reached {}
        set pin ""
        foreach line [split $report \n] {
            if {[regexp {^PIN (.+)$} $line -> pin]} {
                continue
            }
            if {$pin eq "" || ![regexp {^\(core_clk \^\) r \S+:(\S+) f \S+:(\S+)} $line -> rise_late fall_late]} {
                continue
            }
            foreach value [list $rise_late $fall_late] {
                if {![string is double -strict $value]} {
                    continue
                }
                if {![dict exists $reached $pin] || $value > [dict get $reached $pin]} {
                    dict set reached $pin $value
                }
            }
        }
        if {[dict size $reached] == 0} {
            judge "scan_en reach $corner" 0 "no arrival from scan_en at any of $enable_count scan flops and clock gates"
            continue
        }
        lassign [lrange [lsort -real -stride 2 -index 1 $reached] end-1 end] latest reach
        set share [expr {100.0 * $reach / $shift_period}]
        puts [format "FIGURE scan_en reach %s: %.1f ps at %s, %d scan-enable and test-enable pins, %.1f%% of the\
            %.0f ns shift period, window %.0f ps" $corner $reach $latest [dict size $reached] $share \
            [expr {$shift_period / 1000.0}] $scan_enable_window]
        judge "scan_en reach $corner" [expr {[dict size $reached] == $enable_count && $reach <= $scan_enable_window}] \
            [format "%.1f ps to the last of %d of %d pins, window %.0f ps" $reach [dict size $reached] $enable_count \
                $scan_enable_window]
    }
}

if {[llength $selection]} {
    if {$selected} {
        puts "NOTE the verdict covers only the $selected items that match [join $selection {, }]"
    } else {
        puts "FAIL item selection: no item matches [join $selection {, }]"
        incr failures
    }
}
if {$failures} {
    puts "LAYOUT FIGURES FAIL: $failures misses"
    exit 1
}
if {$listed_misses} {
    puts "NOTE $listed_misses listed misses"
}
puts "LAYOUT FIGURES PASS"
