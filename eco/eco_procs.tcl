# Procedures of the physical ECOs on a routed database (eco/apply_eco.tcl, eco/recover.tcl): connections,
# scan chain tracing, legalization of the changed cells alone, and the nets that lose their wires

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set ::touched [$net getName] 1
    }
    return $old
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the database"
    }
    return $inst
}

# Setup repair may put a clock inverter on a data net that also carries a chain, so those count too
proc is_repeater {inst} {
    set iterms [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] || [$iterm isOutputSignal] ? $iterm : [continue]}}]
    return [expr {[llength $iterms] == 2 && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# The next element of a scan chain after a net: {first load on the net, element}, the element being an SI pin, a
# lockup latch's D or a scan output port, reached through repeaters that feed nothing else
proc chain_next {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return [list $bterm $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([string match DLL* [[$inst getMaster] getName]] && $pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
            return [list $iterm $iterm]
        }
        if {[is_repeater $inst]} {
            set out [[output_of $inst] getNet]
            if {$out ne "NULL"} {
                set found [chain_next $out]
                if {$found ne ""} {
                    set first [lindex $found 0]
                    set only [expr {[llength [$out getITerms]] == 2 && [llength [$out getBTerms]] == 0 && [$first getNet] eq $out}]
                    return [list [expr {$only ? $iterm : [lindex $found 1]}] [lindex $found 1]]
                }
            }
        }
    }
    return ""
}

proc element_inst {element} {
    return [expr {[string match *dbBTerm* $element] ? "" : [$element getInst]}]
}

# Legalizing: only the cells that start_cells does not list as placed may move
proc legalize {start_cells} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED}} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
        }
    }
}

# Nets of cells that were added or moved, and those whose pins changed, lose their wires
proc touch_cells {start_cells} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]
            || [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    dict set ::touched [[$iterm getNet] getName] 1
                }
            }
        }
    }
}

proc unwire {} {
    set block [ord::get_db_block]
    set count 0
    foreach name [dict keys $::touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Chains, traced from each scan input, in the format of the stitching report written to path. Each chain must
# end at its own scan output, change clock only at a lockup latch and not end on a synchronizer's first stage, and
# the 16 chains must lie within 5 flops of each other. Returns the lengths, the lockup latch count and each order.
proc trace_chains {path} {
    set block [ord::get_db_block]
    set orders {}
    set lengths {}
    set chain_report [open $path w]
    set latches 0
    set chains {}
    foreach port [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
            dict set chains $chain $port
        }
    }
    foreach chain [lsort -integer [dict keys $chains]] {
        set net [[dict get $chains $chain] getNet]
        set order {}
        set chain_latches 0
        set previous ""
        set changes 0
        while 1 {
            set next [chain_next $net]
            if {$next eq ""} {
                error "eco: chain $chain breaks after [lindex $order end]"
            }
            set element [lindex $next 1]
            if {[string match *dbBTerm* $element]} {
                set out [$element getName]
                break
            }
            set inst [$element getInst]
            if {[[$element getMTerm] getName] eq "D"} {
                incr chain_latches
                set net [[$inst findITerm Q] getNet]
                continue
            }
            if {$previous ne "" && [scan_domain $previous] ne [scan_domain $inst]} {
                incr changes
            }
            lappend order [$inst getName]
            set previous $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {$changes != $chain_latches} {
            error "eco: chain $chain changes clock $changes times and has $chain_latches lockup latches"
        }
        if {$out ne "scan_out\[$chain\]"} {
            error "eco: chain $chain ends at $out"
        }
        set last [instance [lindex $order end]]
        if {[first_sync_stage $last [dict create [$last getName] [scan_domain $last]]]} {
            error "eco: chain $chain ends on a synchronizer's first stage"
        }
        incr latches $chain_latches
        lappend lengths [llength $order]
        lappend orders $order
        puts $chain_report "chain $chain: [llength $order] flops, $chain_latches lockup latches,\
            scan_in\[$chain\] -> [lindex $order 0] ... [lindex $order end] -> scan_out\[$chain\]"
    }
    close $chain_report
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {[llength $lengths] != 16 || $longest - $shortest > 5} {
        error "eco: [llength $lengths] chains of $shortest to $longest flops"
    }
    return [list $lengths $latches $orders]
}

# Area of the cells with a signal pin, fill, taps and macros left out
proc signal_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {$signal} {
            set total [expr {$total + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        }
    }
    return $total
}

proc route_touched {round route_args} {
    set unwired [unwire]
    global_route -end_incremental
    detailed_route -output_drc $::env(RECOVERY_REPORTS)/5_route_drc.rpt -verbose 1 {*}$route_args
    return $unwired
}

# Routed hold from the extracted wires, judged as the plan judged it: the flow's constraints read with all three
# corners loaded, then one corner at a time (eco/recovery_timing.tcl in the open timer on the written DEF and SPEF).
# This session's two corners would pick other registers for the port budgets to count from. Returns the ends under
# the slack to keep, with their worst slack.
proc hold_misses {keep round} {
    set dir $::env(RECOVERY_REPORTS)/timing_$round
    file delete -force $dir
    file mkdir $dir
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(RECOVERY_EXTRACT_ARGS)
    write_spef $dir/layout.spef
    write_def $dir/layout.def
    set common "DIAG_DEF=$dir/layout.def DIAG_SPEF=$dir/layout.spef DIAG_PLATFORM=$::env(PLATFORM_DIR)"
    file mkdir $dir/all
    exec sh -c "$common DIAG_SDC=$::env(FLOW_CONSTRAINTS) DIAG_CORNER=all DIAG_OUT=$dir/all\
        DIAG_WRITE_SDC=$dir/all/constraints.sdc openroad -exit -no_init -threads 4 $::env(RECOVERY_TIMING_SCRIPT)\
        > $dir/all/log 2>&1; true"
    set jobs {}
    foreach corner {FF TT SS} {
        file mkdir $dir/$corner
        lappend jobs "$common DIAG_SDC=$dir/all/constraints.sdc DIAG_CORNER=$corner DIAG_OUT=$dir/$corner\
            DIAG_HOLD_ENDS=$keep openroad -exit -no_init -threads 2 $::env(RECOVERY_TIMING_SCRIPT)\
            > $dir/$corner/log 2>&1 &"
    }
    exec sh -c "[join $jobs { }] wait"
    set worst {}
    foreach corner {all FF TT SS} {
        set log [open $dir/$corner/log]
        set lines [split [string trim [read $log]] "\n"]
        close $log
        if {[lindex $lines end] ne "DIAGNOSIS TIMING DONE"} {
            error "recover: the $corner timing of round $round did not finish: [lindex $lines end]"
        }
        if {$corner eq "all"} {
            continue
        }
        set stream [open $dir/$corner/hold_ends.tsv]
        gets $stream
        while {[gets $stream line] >= 0} {
            lassign [split $line "\t"] pin slack
            if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                dict set worst $pin $slack
            }
        }
        close $stream
    }
    return [lmap {pin slack} $worst {list $pin $slack}]
}

# One delay cell before each end that misses, named from prefix. Returns the cells added.
proc add_hold_delays {misses delay_cell prefix report round} {
    set added {}
    foreach miss $misses {
        lassign $miss pin_name slack
        set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin_name -buffer_name $prefix \
            -net_name ${prefix}_net]
        if {[catch {$buffer getName} buffer_name]} {
            set buffer_name [get_full_name $buffer]
        }
        lappend added $buffer_name
        puts $report "  round $round: $delay_cell before $pin_name at [format %.1f $slack] ps"
        foreach iterm [[[ord::get_db_block] findInst $buffer_name] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set ::touched [[$iterm getNet] getName] 1
            }
        }
    }
    return $added
}
