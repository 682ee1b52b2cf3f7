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
set utilization_tolerance 5.0
set slvt_limit 25.0
set chain_count 16
set chain_spread 5
set skew_limit 30.0
# The skew target is the core tree's (DR-14), held for the fabric tree too; TCK at 20 ns is only reported
set skew_clocks {core_clk fabric_clk}
set clock_ports {core_clk fabric_clk tap_tck}

set block [ord::get_db_block]
set failures 0

proc judge {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc area_um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc physical_only {master} {
    return [expr {[$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Utilization: cells, taps and macros over the core, fillers left out
set cell_area 0.0
set macro_area 0.0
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
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[physical_only $master]} {
        continue
    }
    incr logic_cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% within %.0f points" \
        $utilization $cell_area $macro_area $core_area $utilization_target $utilization_tolerance]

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

# Loads of a net, looking through buffers and inverters: hold buffers and the inverter pairs of timing repair may
# sit on a chain, and the scan shift simulation checks the chain's polarity
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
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
        $clock [dict get $direct $clock]}] {, }]): skew and insertion delay are judged once the tree is built"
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

    # Extracted wires once routed; before that, wires estimated from placement, clock wires on M5
    source $platform/setRC.tcl
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        puts "NOTE parasitics extracted from the routed wires"
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        puts "NOTE parasitics estimated from placement, clock wires on M5"
    }

    # Latency from the port to every clock pin of a clock, rising edges, at each corner
    foreach clock $treed {
        foreach corner {ss ff} {
            sta::redirect_string_begin
            set status [catch {report_clock_latency -clocks $clock -scenes $corner -digits 1} message]
            set report [sta::redirect_string_end]
            if {$status} {
                append report $message
            }
            set latency ""
            set skew ""
            set section ""
            set ends {}
            foreach line [split $report \n] {
                if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
                    set section "$from$to"
                } elseif {$section eq "riserise" && [regexp {network latency (\S+)} $line -> pin]} {
                    lappend ends $pin
                } elseif {$section eq "riserise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> low high]} {
                    set latency [list $low $high]
                } elseif {$section eq "riserise" && [regexp {^\s*([-0-9.]+)\s+skew\s*$} $line -> value]} {
                    set skew $value
                }
            }
            if {$latency eq "" || $skew eq ""} {
                judge "$clock $corner" 0 "no latency or skew in the timer's report:\n$report"
                continue
            }
            lassign $latency low high
            if {$clock in $skew_clocks} {
                judge "$clock skew $corner" [expr {$skew <= $skew_limit}] \
                    [format "%.1f ps over its clock pins, limit %.0f ps" $skew $skew_limit]
            } else {
                puts [format "FIGURE %s skew %s: %.1f ps over its clock pins" $clock $corner $skew]
            }
            puts [format "FIGURE %s insertion %s: %.1f to %.1f ps (%s)" $clock $corner $low $high [join $ends " to "]]
        }
    }
}

if {$failures} {
    puts "LAYOUT FIGURES FAIL: $failures misses"
    exit 1
}
puts "LAYOUT FIGURES PASS"
