# Scan insertion on the database

# Port that clocks a flop, followed back through buffers, inverters and clock gates; empty if none is found
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
        set through [[$driver getInst] findITerm $input]
        if {$through eq "NULL"} {
            return ""
        }
        set net [$through getNet]
    }
    return ""
}

# Domain of a flop: its clock port and edge, so that rising and falling flops of one clock differ too
proc scan_domain {inst} {
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] || [string match DFFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    return "[clock_port $inst] $edge"
}

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [port_net [$block findBTerm scan_en]]
    set swapped 0
    set skipped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge drive flavour]} {
            continue
        }

        # The TAP holds test mode during shift and stays out of the chains
        if {[clock_port $inst] eq "tap_tck"} {
            incr skipped
            continue
        }

        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename ${name}__unscanned
        set scan [odb::dbInst_create $block $twin $name]
        foreach pin {D CLK QN} {
            if {[dict get $nets $pin] ne "NULL"} {
                [$scan findITerm $pin] connect [dict get $nets $pin]
            }
        }
        [$scan findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops, $skipped TAP flops left out"
    return $swapped
}

# Driver of a net, looking back through buffers and inverters (a flop's QN reaches the next D through one)
proc source_of {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return "NULL"
}

# A synchronizer's first stage samples a reset pin or a flop of another domain
proc first_sync_stage {inst domains} {
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} {
        return 0
    }
    if {[string match *odb__dbBTerm $source]} {
        return [expr {[$source getName] in {core_rst_n fabric_rst_n tap_trst_n}}]
    }
    set driver [$source getInst]
    if {![regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
        return 0
    }
    set other [expr {[dict exists $domains [$driver getName]] ? [dict get $domains [$driver getName]] : [scan_domain $driver]}]
    return [expr {[lindex $other 0] ne [lindex [dict get $domains [$inst getName]] 0]}]
}

# Net that reaches the chain from a port: through the port buffer, if there is one
proc port_net {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    while {[llength [$net getITerms]] == 1} {
        set load [lindex [$net getITerms] 0]
        if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
            break
        }
        set net [[[$load getInst] findITerm Y] getNet]
    }
    return $net
}

# Hands the loads of an output port's constant driver to a chain's last flop, and removes the tie cells
proc drive_port {bterm net} {
    set old [$bterm getNet]
    while {$old ne "NULL"} {
        set driver [$old getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]

        # A port buffer that restitching took off its old chain end
        if {[$input getNet] eq "NULL"} {
            $input connect $net
            return
        }
        set old [$input getNet]
    }
    if {$old eq "NULL"} {
        $bterm connect $net
        return
    }
    set tie [$old getFirstOutput]
    foreach load [$old getITerms] {
        if {$load ne $tie} {
            $load connect $net
        }
    }
    foreach port [$old getBTerms] {
        $port connect $net
    }
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$tie getInst]
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}

# Comparison of two flops by one coordinate of their places (0 for x, 1 for y)
proc by_coordinate {places axis a b} {
    set difference [expr {[lindex [dict get $places $a] $axis] - [lindex [dict get $places $b] $axis]}]
    return [expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}]
}

# Order of a strip that starts and ends at its south edge: north along its west half, back along its east half
proc u_order {flops places} {
    set by_x [lsort -command [list by_coordinate $places 0] $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lrange $by_x 0 [expr {$half - 1}]]
    set east [lrange $by_x $half end]
    return [concat [lsort -command [list by_coordinate $places 1] $west] \
        [lsort -decreasing -command [list by_coordinate $places 1] $east]]
}

proc stitch_scan_chains {chain_count report} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Scan flops with their place and domain
    set places {}
    set domains {}
    set by_domain {}
    set instances {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        dict set places $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set domain [scan_domain $inst]
        dict set domains $name $domain
        dict lappend by_domain $domain $name
        dict set instances $name $inst
    }
    set total [dict size $places]
    if {$total < $chain_count} {
        error "scan: only $total scan flops for $chain_count chains"
    }

    # Domains one after the other, largest first, each from west to east, then cut into equal chains
    set sequence {}
    foreach domain [lsort -command [list apply {{by_domain a b} {
        expr {[llength [dict get $by_domain $b]] - [llength [dict get $by_domain $a]]}
    }} $by_domain] [dict keys $by_domain]] {
        lappend sequence {*}[lsort -command [list by_coordinate $places 0] [dict get $by_domain $domain]]
    }
    return [wire_scan_chains $sequence $chain_count $domains $instances $places u_order $report]
}

# Cuts a sequence of scan flops into equal chains and wires them from scan_in to scan_out. Within a chain each
# domain's flops are put in order by the procedure named in arrange.
proc wire_scan_chains {sequence chain_count domains instances places arrange report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set total [llength $sequence]
    set length [expr {$total / $chain_count}]
    set longer [expr {$total % $chain_count}]
    set start 0
    set lockups 0
    set lengths {}
    set summary [open $report w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set size [expr {$length + ($chain < $longer ? 1 : 0)}]
        set members [lrange $sequence $start [expr {$start + $size - 1}]]
        incr start $size

        # Within a chain each domain runs as one stretch
        set parts {}
        foreach name $members {
            dict lappend parts [dict get $domains $name] $name
        }
        set order {}
        set breaks {}
        foreach domain [dict keys $parts] {
            if {[llength $order] > 0} {
                lappend breaks [llength $order]
            }
            lappend order {*}[$arrange [dict get $parts $domain] $places]
        }

        # No chain ends on a synchronizer's first stage: swap it with the nearest flop before it in its stretch
        set last [expr {[llength $order] - 1}]
        set floor [expr {[llength $breaks] ? [lindex $breaks end] : 0}]
        for {set index $last} {$index >= $floor} {incr index -1} {
            if {![first_sync_stage [dict get $instances [lindex $order $index]] $domains]} {
                break
            }
        }
        if {$index < $floor} {
            error "scan: chain $chain holds only synchronizer first stages at its end"
        }
        if {$index != $last} {
            set keep [lindex $order $index]
            lset order $index [lindex $order $last]
            lset order $last $keep
        }

        # Wire the chain: scan_in, each flop's QN into the next SI, a lockup latch at each change of domain, scan_out
        set previous [port_net [$block findBTerm "scan_in\[$chain\]"]]
        set previous_inst ""
        foreach name $order {
            set inst [dict get $instances $name]
            if {$previous_inst ne "" && [dict get $domains [$previous_inst getName]] ne [dict get $domains $name]} {
                set latch [take_lockup_latch [lindex [dict get $domains [$previous_inst getName]] 0]]
                if {$latch eq ""} {
                    set flavour [lindex [split [[$previous_inst getMaster] getName] _] end]
                    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$flavour] "scan_lockup_${chain}_[incr lockups]"]
                    [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                    set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
                    [$latch findITerm Q] connect $latch_net
                    set box [$previous_inst getBBox]
                    $latch setLocation [$box xMin] [$box yMin]
                    $latch setPlacementStatus PLACED
                } else {
                    $latch rename "scan_lockup_${chain}_[incr lockups]"
                    set latch_net [[$latch findITerm Q] getNet]
                    $latch_net rename "scan_lockup_${chain}_${lockups}_q"
                }
                [$latch findITerm D] connect $previous
                set previous $latch_net
            }
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "${name}__scan_q"]
                [$inst findITerm QN] connect $previous
            }
            set previous_inst $inst
        }
        drive_port [$block findBTerm "scan_out\[$chain\]"] $previous
        lappend lengths [llength $order]
        puts $summary "chain $chain: [llength $order] flops, [llength $breaks] lockup latches,\
            scan_in\[$chain\] -> [lindex $order 0] ... [lindex $order end] -> scan_out\[$chain\]"
    }
    close $summary
    puts "scan: $total flops in $chain_count chains of [lsort -integer -unique $lengths] flops, $lockups lockup latches"
    return $lengths
}

# Chains again once the clock tree is built: the same flops, taken leaf after leaf in the order in which the tree
# reaches its leaves, so that a hop between flops of different leaves joins two leaves of one branch wherever it can
proc keep_order {flops places} {
    return $flops
}

# Leaves of a clock tree below a net, depth first, with the children of each node from west to east. A leaf is a net
# with scan flop clock pins on it.
proc clock_leaves {net} {
    set flops {}
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDF[HL]x} $master] && $pin eq "CLK"} {
            lappend flops [$inst getName]
        } elseif {[regexp {^(BUF|INV|ICG)} $master] && $pin in {A CLK}} {
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                lappend children [list [lindex [$inst getLocation] 0] [$output getNet]]
            }
        }
    }
    set leaves {}
    if {[llength $flops] > 0} {
        lappend leaves $flops
    }
    foreach child [lsort -integer -index 0 $children] {
        lappend leaves {*}[clock_leaves [lindex $child 1]]
    }
    return $leaves
}

# Flops of one leaf, each followed by the nearest one left, starting nearest the given point
proc nearest_order {flops places x y} {
    set order {}
    while {[llength $flops] > 0} {
        set best 0
        set best_distance ""
        set index 0
        foreach name $flops {
            lassign [dict get $places $name] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set name [lindex $flops $best]
        lappend order $name
        lassign [dict get $places $name] x y
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# Takes a buffer out where its output drives nothing any more, and the buffers before it that this leaves idle. A
# cell kept from repair (a spare island's buffer, whose output is open by design) stays.
proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
                continue
            }
            if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

proc restitch_scan_chains {chain_count report} {
    set block [ord::get_db_block]

    # The old chains come apart: scan inputs free, lockup latches out, each scan_out buffer off its old chain end
    set places {}
    set domains {}
    set by_domain {}
    set instances {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        [$inst findITerm SI] disconnect
        set box [$inst getBBox]
        dict set places $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set domain [scan_domain $inst]
        dict set domains $name $domain
        dict lappend by_domain $domain $name
        dict set instances $name $inst
    }
    # The lockup latches stay where the tree balanced them, on their leaves, and wait to be used again
    set ::lockup_pool {}
    set latches 0
    foreach inst [$block getInsts] {
        if {[string match scan_lockup_* [$inst getName]]} {
            [$inst findITerm D] disconnect
            $inst rename "scan_lockup_kept_[incr latches]"
            [[$inst findITerm Q] getNet] rename "scan_lockup_kept_${latches}_q"
            dict lappend ::lockup_pool [clock_port $inst] $inst
        }
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set input ""
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set input [[$driver getInst] findITerm A]
            set net [$input getNet]

            # A chain end's QN may also feed logic through a buffer: the port's path leaves that net here, and
            # the buffer before it stays with the logic
            if {$net ne "NULL" && ([llength [$net getITerms]] > 2 || [llength [$net getBTerms]] > 0)} {
                break
            }
        }
        if {$input eq ""} {
            error "scan: scan_out\[$chain\] has no buffer to take off its chain"
        }
        $input disconnect
    }
    set idle [remove_idle_buffers]

    # Each domain, largest first, leaf by leaf along its tree; flops that no leaf reaches go last, west to east
    set sequence {}
    set unreached 0
    foreach domain [lsort -command [list apply {{by_domain a b} {
        expr {[llength [dict get $by_domain $b]] - [llength [dict get $by_domain $a]]}
    }} $by_domain] [dict keys $by_domain]] {
        set members [dict create]
        foreach name [dict get $by_domain $domain] {
            dict set members $name 1
        }
        set x 0
        set y 0
        foreach leaf [clock_leaves [[$block findBTerm [lindex $domain 0]] getNet]] {
            set flops {}
            foreach name $leaf {
                if {[dict exists $members $name]} {
                    lappend flops $name
                    dict unset members $name
                }
            }
            if {[llength $flops] == 0} {
                continue
            }
            set ordered [nearest_order $flops $places $x $y]
            lappend sequence {*}$ordered
            lassign [dict get $places [lindex $ordered end]] x y
        }
        incr unreached [dict size $members]
        lappend sequence {*}[lsort -command [list by_coordinate $places 0] [dict keys $members]]
    }
    set lengths [wire_scan_chains $sequence $chain_count $domains $instances $places keep_order $report]

    # Latches that no chain needs any more go
    set unused 0
    dict for {port pooled} $::lockup_pool {
        foreach inst $pooled {
            set net [[$inst findITerm Q] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr unused
        }
    }
    unset ::lockup_pool
    puts "scan: $latches lockup latches kept for use again ($unused of them unused and taken out), $idle idle buffers\
        taken out, $unreached flops on no leaf of their tree"
    return $lengths
}

# A lockup latch of the stitching before the tree, clocked from the given port, or nothing
proc take_lockup_latch {port} {
    if {![info exists ::lockup_pool] || ![dict exists $::lockup_pool $port]} {
        return ""
    }
    set pooled [dict get $::lockup_pool $port]
    if {[llength $pooled] == 0} {
        return ""
    }
    dict set ::lockup_pool $port [lrange $pooled 1 end]
    return [lindex $pooled 0]
}
