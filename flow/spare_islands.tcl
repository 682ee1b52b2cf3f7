# Spare islands: cells that a later metal-only fix can wire up (specification, section Spare cells)
#
# After global placement, SPARE_GRID gives a regular grid of points over the core, one island for each. Each island
# goes to the free spot nearest its point: the island's box inside the core, clear of every macro and its halo, the
# pass-through flops' region and the islands already placed. The pin channels' soft blockages, which only global
# placement heeds, do not keep an island out. The three islands nearest the
# register file's cells hold fabric_clk flops and the one nearest the TAP's cells the TAP's spare flops; the others
# hold core_clk flops. Every name is found by query, none is written here.

# Island contents: kind, master (RVT), count. The flops come first; their master depends on the island's clock.
set ::spare_gates {
    inv     INVx1_ASAP7_75t_R    2
    buf     BUFx2_ASAP7_75t_R    2
    nand2   NAND2x1_ASAP7_75t_R  3
    nor2    NOR2x1_ASAP7_75t_R   3
    aoi21   AOI21x1_ASAP7_75t_R  1
    oai21   OAI21x1_ASAP7_75t_R  1
    ao22    AO22x1_ASAP7_75t_R   1
    aoi22   AOI22x1_ASAP7_75t_R  1
    xor2    XOR2x2_ASAP7_75t_R   1
    delay   HB1xp67_ASAP7_75t_R  1
}
set ::spare_scan_flop SDFHx1_ASAP7_75t_R
set ::spare_tap_flop DFFASRHQNx1_ASAP7_75t_R
set ::spare_tie_low TIELOx1_ASAP7_75t_R
set ::spare_tie_high TIEHIx1_ASAP7_75t_R

proc spare_rect_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Macros with their halos, in database units
proc spare_macro_boxes {block} {
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    return $keepouts
}

# Areas where no island may stand: macros with their halos and the pass-through flops' region
proc spare_keepouts {block} {
    set keepouts [spare_macro_boxes $block]
    set regions 0
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr regions
        }
    }
    if {$regions == 0} {
        error "spares: no region for the pass-through flops"
    }
    return $keepouts
}

# Centre of the cells whose names start with one of the prefixes (hierarchy flattened with dots)
proc spare_centre {block prefixes} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach prefix $prefixes {
            if {[string match "${prefix}.*" $name]} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "spares: no cell found under $prefixes"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Net of a clock or test port, followed through the buffers that feed it alone
proc spare_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: port $name has no net"
    }
    return [port_net $bterm]
}

# Free spot nearest a point: the lower left corner of an island box of width by height (database units) on the row
# and site grid, searched ring by ring up to the core's size
proc spare_free_spot {core keepouts point width height site row_height} {
    lassign $core cx0 cy0 cx1 cy1
    lassign $point px py
    set best ""
    set best_distance 0
    set limit [expr {max($cx1 - $cx0, $cy1 - $cy0)}]
    for {set ring 0} {$ring * $row_height <= $limit} {incr ring} {
        # a ring no nearer than the best so far ends the search
        if {$best ne "" && ($ring - 1) * $row_height > $best_distance} {
            break
        }
        set reach [expr {$ring * $row_height}]
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
            set y [expr {$cy0 + round(($py - $height / 2.0 - $cy0) / double($row_height) + $dy) * $row_height}]
            set steps [expr {int(ceil($reach / double($site)))}]
            foreach dx [expr {abs($dy) == $ring ? [list_range -$steps $steps] : [list -$steps $steps]}] {
                set x [expr {$cx0 + round(($px - $width / 2.0 - $cx0) / double($site) + $dx) * $site}]
                set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
                if {$x < $cx0 || $y < $cy0 || $x + $width > $cx1 || $y + $height > $cy1} {
                    continue
                }
                set clear 1
                foreach keepout $keepouts {
                    if {[spare_rect_overlaps $box $keepout]} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    continue
                }
                set distance [expr {hypot($x + $width / 2.0 - $px, $y + $height / 2.0 - $py)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $x $y]
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free spot for an island near $point"
    }
    return $best
}

proc list_range {from to} {
    set values {}
    for {set value $from} {$value <= $to} {incr value} {
        lappend values $value
    }
    return $values
}

# Makes one island: its cells packed row by row into the box from its lower left corner, every input tied
proc spare_island {block index role origin box_width row_height site} {
    set db [ord::get_db]
    set tag [format "spare_%02d" $index]
    set cells {}
    switch $role {
        tap {
            lappend cells [list flop $::spare_tap_flop 2]
        }
        default {
            lappend cells [list flop $::spare_scan_flop 2]
        }
    }
    foreach {kind master count} $::spare_gates {
        lappend cells [list $kind $master $count]
    }

    set low_inputs {}
    set high_inputs {}
    set made {}
    set kept {}
    foreach entry $cells {
        lassign $entry kind master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: the kit has no $master_name"
        }
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master "${tag}_${kind}_$n"]
            lappend made $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                set pin [$mterm getName]
                set iterm [$inst findITerm $pin]
                if {$kind eq "flop"} {
                    switch $pin {
                        CLK {
                            $iterm connect [spare_port_net $block [dict get {fabric fabric_clk core core_clk tap tap_tck} $role]]
                            continue
                        }
                        SE {
                            $iterm connect [spare_port_net $block scan_en]
                            continue
                        }
                        SI {
                            # the chain's stitching joins it
                            continue
                        }
                        SETN - RESETN {
                            lappend high_inputs $iterm
                            continue
                        }
                    }
                }
                lappend low_inputs $iterm
            }
            if {$kind ne "flop" || $role eq "tap"} {
                lappend kept $inst
            }
        }
    }

    # Tie cells, each driving at most SPARE_TIE_FANOUT inputs. Their nets are named apart from the cells, since the
    # simulator warns where an instance and a net share a name.
    set fanout $::env(SPARE_TIE_FANOUT)
    set ties {}
    foreach {level inputs master_name} [list low $low_inputs $::spare_tie_low high $high_inputs $::spare_tie_high] {
        set master [$db findMaster $master_name]
        for {set first 0} {$first < [llength $inputs]} {incr first $fanout} {
            set n [expr {$first / $fanout}]
            set tie [odb::dbInst_create $block $master "${tag}_tie${level}_$n"]
            set net [odb::dbNet_create $block "${tag}_${level}_$n"]
            [$tie findITerm [expr {$level eq "low" ? "L" : "H"}]] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $fanout - 1}]] {
                $iterm connect $net
            }
            lappend kept $tie
            $net setDoNotTouch 1
            lappend made $tie
        }
    }

    # Gates, ties and the TAP's flops are kept from every repair once wired; the scan flops are left free, like any
    # flop, for the tree and the chains
    foreach inst $kept {
        $inst setDoNotTouch 1
    }

    # Packed from the lower left, row after row
    lassign $origin x0 y0
    set x $x0
    set y $y0
    foreach inst $made {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x0 + $box_width} {
            set x $x0
            set y [expr {$y + $row_height}]
        }
        set row_orient R0
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] == $y} {
                set row_orient [$row getOrient]
                break
            }
        }
        $inst setOrient $row_orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
    }
    return $made
}

proc place_spare_islands {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_box [$block getCoreArea]
    set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
    set first_row [lindex [$block getRows] 0]
    set site [[$first_row getSite] getWidth]
    set row_height [[$first_row getSite] getHeight]
    set box_width [expr {round($::env(SPARE_ISLAND_WIDTH) * $dbu / double($site)) * $site}]
    set box_height [expr {$::env(SPARE_ISLAND_ROWS) * $row_height}]
    set keepouts [spare_keepouts $block]

    # Grid points: columns by rows over the core, each at the centre of its cell of the grid
    lassign $::env(SPARE_GRID) columns rows
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list \
                [expr {[lindex $core 0] + ($column + 0.5) * ([lindex $core 2] - [lindex $core 0]) / double($columns)}] \
                [expr {[lindex $core 1] + ($row + 0.5) * ([lindex $core 3] - [lindex $core 1]) / double($rows)}]]
        }
    }

    # Each island at the free spot nearest its point; an island keeps a margin of one box around it clear of the next
    set spots {}
    foreach point $points {
        set spot [spare_free_spot $core $keepouts $point $box_width $box_height $site $row_height]
        lappend spots $spot
        lassign $spot x y
        lappend keepouts [list [expr {$x - $box_width}] [expr {$y - $box_height}] \
            [expr {$x + 2 * $box_width}] [expr {$y + 2 * $box_height}]]
    }

    # Roles: the island nearest the TAP's cells, then the three nearest the register file's
    set centre_of {}
    foreach spot $spots {
        lassign $spot x y
        lappend centre_of [list [expr {$x + $box_width / 2.0}] [expr {$y + $box_height / 2.0}]]
    }
    proc nearest_of {centres target exclude count} {
        lassign $target tx ty
        set ranked {}
        for {set i 0} {$i < [llength $centres]} {incr i} {
            if {$i in $exclude} {
                continue
            }
            lassign [lindex $centres $i] x y
            lappend ranked [list $i [expr {hypot($x - $tx, $y - $ty)}]]
        }
        return [lmap entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$count - 1}]] {lindex $entry 0}]
    }
    set tap_centre [spare_centre $block $::env(SPARE_TAP_UNITS)]
    set fabric_centre [spare_centre $block $::env(SPARE_FABRIC_UNITS)]
    set tap_island [nearest_of $centre_of $tap_centre {} 1]
    set fabric_islands [nearest_of $centre_of $fabric_centre $tap_island $::env(SPARE_FABRIC_ISLANDS)]

    set out [open $report w]
    puts $out "# Spare islands placed after global placement (flow/spare_islands.tcl): island, clock of its flops,\
        grid point, lower left corner of its box (um), distance from the point (um), cells"
    puts $out "# register file cells centred at ([format %.2f [expr {[lindex $fabric_centre 0] / $dbu}]],\
        [format %.2f [expr {[lindex $fabric_centre 1] / $dbu}]]) um over [lindex $fabric_centre 2] cells;\
        TAP cells at ([format %.2f [expr {[lindex $tap_centre 0] / $dbu}]], [format %.2f [expr {[lindex $tap_centre 1] / $dbu}]]) um\
        over [lindex $tap_centre 2] cells"
    set total 0
    set area 0.0
    for {set index 0} {$index < [llength $spots]} {incr index} {
        set role [expr {$index in $tap_island ? "tap" : ($index in $fabric_islands ? "fabric" : "core")}]
        set made [spare_island $block $index $role [lindex $spots $index] $box_width $row_height $site]
        set island_area 0.0
        foreach inst $made {
            set master [$inst getMaster]
            set island_area [expr {$island_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
        incr total [llength $made]
        set area [expr {$area + $island_area}]
        lassign [lindex $points $index] px py
        lassign [lindex $spots $index] x y
        lassign [lindex $centre_of $index] cx cy
        puts $out [format "spare_%02d %-11s point (%7.2f, %6.2f) box (%7.2f, %6.2f) moved %5.2f  %d cells %.3f um2" \
            $index [dict get {fabric fabric_clk core core_clk tap tap_tck} $role] [expr {$px / $dbu}] [expr {$py / $dbu}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {hypot($cx - $px, $cy - $py) / $dbu}] \
            [llength $made] $island_area]
    }
    puts $out [format "total: %d islands, %d cells, %.3f um2" [llength $spots] $total $area]

    # Farthest standard-cell site from an island's centre: every fourth row, every 20th site, outside the macros and
    # their halos
    set macros [spare_macro_boxes $block]
    set far 0.0
    set far_at {}
    set rows_seen 0
    foreach row [$block getRows] {
        if {[incr rows_seen] % 4} {
            continue
        }
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        for {set x [expr {[$box xMin] + $site / 2.0}]} {$x < [$box xMax]} {set x [expr {$x + 20 * $site}]} {
            set inside 0
            foreach keepout $macros {
                lassign $keepout kx0 ky0 kx1 ky1
                if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                continue
            }
            set nearest ""
            foreach centre $centre_of {
                lassign $centre cx cy
                set distance [expr {hypot($cx - $x, $cy - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $far} {
                set far $nearest
                set far_at [list $x $y]
            }
        }
    }
    puts $out [format "farthest standard-cell site from an island: %.2f um, at (%.2f, %.2f) um" [expr {$far / $dbu}] \
        [expr {[lindex $far_at 0] / $dbu}] [expr {[lindex $far_at 1] / $dbu}]]
    close $out
    puts "spares: [llength $spots] islands, $total cells, [format %.3f $area] um2, farthest site [format %.2f [expr {$far / $dbu}]] um"
}
