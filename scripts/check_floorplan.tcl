# Floorplan and scan targets, held to the placed design and to the flow's settings

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(FLOW_DEF)

# Settings of the flow, as its config.mk files state them, a later file's over an earlier one's
set settings {}
foreach file $::env(FLOW_CONFIG) {
    set config [open $file]
    foreach line [split [read $config] \n] {
        if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}

# Targets. The block's wide outline is fixed at RTL freeze, and release 1.7's tall one is its quarter turn. A level
# names its own in FLOW_OUTLINE.
set outlines {
    wide {width 165.888 height 103.68}
    tall {width 103.68 height 165.888}
}
set outline [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : "wide"}]
if {![dict exists $outlines $outline]} {
    error "FLOW_OUTLINE is '$outline', not wide or tall"
}
set fixed_width [dict get $outlines $outline width]
set fixed_height [dict get $outlines $outline height]
set target_aspect 1.6
set target_utilization 50.0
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

# Outline: the level's fixed die, at 1.6:1 with the long side east-west (wide) or north-south (tall)
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
result "die size" [expr {[$die xMin] == 0 && [$die yMin] == 0 && \
        [$die dx] == round($fixed_width * $dbu) && [$die dy] == round($fixed_height * $dbu)}] \
    [format "die %.3f x %.3f um from (%s, %s), fixed at %.3f x %.3f um%s" \
        $die_width $die_height [um [$die xMin]] [um [$die yMin]] $fixed_width $fixed_height \
        [expr {$outline eq "tall" ? " (tall outline)" : ""}]]

# The floorplan rounds the wide core's width down to 0.432 um (eight sites), so the long side may miss 1.6 times the
# short one by less than one such step. The tall outline is held to the same step.
set aspect_step 0.432
if {$outline eq "wide"} {
    lassign [list width $die_width height $die_height] long_side long short_side short
} else {
    lassign [list height $die_height width $die_width] long_side long short_side short
}
set aspect_error [expr {round(($long - $target_aspect * $short) * $dbu) / double($dbu)}]
result "aspect ratio" [expr {abs($aspect_error) < $aspect_step}] \
    [format "%.4f:1, %s %+.3f um from %s times the %s, within %.3f um" \
        [expr {$long / $short}] $long_side $aspect_error $target_aspect $short_side $aspect_step]
lassign [dict get $settings FLOORPLAN_DIE] set_width set_height
result "outline setting" [expr {$set_width == $fixed_width && $set_height == $fixed_height}] \
    "FLOORPLAN_DIE [dict get $settings FLOORPLAN_DIE]"

# Utilization as the specification defines it: macros and cells with a signal pin (no taps, fillers or decaps) over
# the die. The placed design still lacks the clock tree and hold buffers, so it is held to the 50% ceiling alone, and
# the floor is judged on the routed design by the layout figures.
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set logic_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    lappend cells $inst
    set master_name [$master getName]
    if {![dict exists $logic_masters $master_name]} {
        set logic 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set logic 1
            }
        }
        dict set logic_masters $master_name $logic
    }
    if {[dict get $logic_masters $master_name]} {
        set cell_area [expr {$cell_area + $area}]
    } else {
        set physical_area [expr {$physical_area + $area}]
    }
}
set die_area [expr {$die_width * $die_height}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $die_area}]
result utilization [expr {$utilization <= $target_utilization}] \
    [format "%.2f%% of the %.0f um2 die (cells %.0f um2, macros %.0f um2), target at most %.0f%%" \
        $utilization $die_area $cell_area $macro_area $target_utilization]
puts [format "NOTE core density: %.1f%%, cells, taps and macros over the %.0f um2 core, not the specification's\
    utilization" [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}] $core_area]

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

# Pin order: each pin on the edge, in the order along it and on the layer that the committed pin order gives, and
# within half a track (0.024 um) of its position, so that no pin leaves its track. The supply straps are listed as
# the top face, one row per strap.
if {[info exists ::env(FLOW_PIN_ORDER)] && $::env(FLOW_PIN_ORDER) ne ""} {
    set pin_order_file $::env(FLOW_PIN_ORDER)
} else {
    set pin_order_file [file normalize [file join [file dirname [info script]] .. doc pin_order.csv]]
}
set pin_tolerance 0.024

proc along {edge x y} {
    return [expr {$edge in {west east} ? $y : $x}]
}

# The committed order, keyed by pin name and strap number
set listed {}
set listed_order {}
set unparsed {}
if {[catch {open $pin_order_file} handle]} {
    lappend unparsed "cannot open $pin_order_file"
} else {
    set line_number 0
    foreach line [split [read $handle] \n] {
        incr line_number
        if {$line eq "" || [string match #* $line] || [string match edge,* $line]} {
            continue
        }
        set fields [split $line ,]
        lassign $fields edge order name direction interface layer x y
        if {[llength $fields] != 8 || $edge ni {north east south west top} || ![string is integer -strict $order] ||
            ![string is double -strict $x] || ![string is double -strict $y]} {
            lappend unparsed "line $line_number"
            continue
        }
        set strap 1
        while {[dict exists $listed "$name $strap"]} {
            incr strap
        }
        dict set listed "$name $strap" [list $edge $layer $x $y]
        dict lappend listed_order $edge [list $order "$name $strap"]
    }
    close $handle
}

# The placed pins, keyed the same way
set placed {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [[$box getTechLayer] getName]]
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        set strap 0
        foreach shape [lsort -integer -index 0 $shapes] {
            lassign $shape x y layer
            dict set placed "$name [incr strap]" [list top $layer [um $x] [um $y]]
        }
        continue
    }
    lassign [edge_of $bterm] edge x y
    set pin_layers [lsort -unique [lmap shape $shapes {lindex $shape 2}]]
    dict set placed "$name 1" [list $edge [join $pin_layers /] [um $x] [um $y]]
}

set missing {}
foreach key [dict keys $listed] {
    if {![dict exists $placed $key]} {
        lappend missing [lindex $key 0]
    }
}
set unlisted {}
foreach key [dict keys $placed] {
    if {![dict exists $listed $key]} {
        lappend unlisted [lindex $key 0]
    }
}
set detail "[dict size $listed] rows in $pin_order_file"
if {[llength $unparsed]} {
    append detail ", unread: [lrange $unparsed 0 4]"
}
append detail ", [llength $missing] not in the layout"
if {[llength $missing]} {
    append detail " ([lrange [lsort -unique $missing] 0 4])"
}
append detail ", [llength $unlisted] not in the file"
if {[llength $unlisted]} {
    append detail " ([lrange [lsort -unique $unlisted] 0 4])"
}
result "pin order file" [expr {[llength $unparsed] == 0 && [dict size $listed] > 0 && [llength $missing] == 0 &&
    [llength $unlisted] == 0}] $detail

set wrong_edges {}
set wrong_layers {}
set moved {}
set worst_move 0.0
dict for {key want} $listed {
    if {![dict exists $placed $key]} {
        continue
    }
    lassign $want want_edge want_layer want_x want_y
    lassign [dict get $placed $key] edge layer x y
    if {$edge ne $want_edge} {
        lappend wrong_edges "[lindex $key 0] on $edge, listed $want_edge"
    }
    if {$layer ne $want_layer} {
        lappend wrong_layers "[lindex $key 0] on $layer, listed $want_layer"
    }
    set move [expr {max(abs($x - $want_x), abs($y - $want_y))}]
    set worst_move [expr {max($worst_move, $move)}]
    if {$move > $pin_tolerance + 1e-6} {
        lappend moved [format "%s %.3f um off (%.3f, %.3f)" [lindex $key 0] $move $x $y]
    }
}
result "pin edges" [expr {[llength $wrong_edges] == 0}] \
    "[llength $wrong_edges] pins on another edge than listed[expr {[llength $wrong_edges] ? ": [lrange $wrong_edges 0 4]" : ""}]"
result "pin layers" [expr {[llength $wrong_layers] == 0}] \
    "[llength $wrong_layers] pins on another layer than listed[expr {[llength $wrong_layers] ? ": [lrange $wrong_layers 0 4]" : ""}]"
result "pin positions" [expr {[llength $moved] == 0}] \
    [format "%d pins more than %.3f um from the listed position, largest distance %.3f um%s" [llength $moved] \
        $pin_tolerance $worst_move [expr {[llength $moved] ? ": [lrange $moved 0 4]" : ""}]]

# Order along each edge among the pins that are listed and placed on it
set out_of_order {}
foreach edge {north east south west top} {
    set want {}
    if {[dict exists $listed_order $edge]} {
        foreach row [lsort -integer -index 0 [dict get $listed_order $edge]] {
            set key [lindex $row 1]
            if {[dict exists $placed $key] && [lindex [dict get $placed $key] 0] eq $edge} {
                lappend want $key
            }
        }
    }
    set seen {}
    dict for {key value} $placed {
        lassign $value placed_edge layer x y
        if {$placed_edge eq $edge && [dict exists $listed $key] && [lindex [dict get $listed $key] 0] eq $edge} {
            lappend seen [list [along $edge $x $y] [along $edge $y $x] $key]
        }
    }
    set have [lmap entry [lsort -real -index 0 [lsort -real -index 1 [lsort -index 2 $seen]]] {lindex $entry 2}]
    for {set index 0} {$index < [llength $want]} {incr index} {
        if {[lindex $want $index] ne [lindex $have $index]} {
            set found [lindex [lindex $have $index] 0]
            set expected [lindex [lindex $want $index] 0]
            lappend out_of_order "$edge place [expr {$index + 1}]: $found where $expected is listed"
            break
        }
    }
}
result "pin order" [expr {[llength $out_of_order] == 0}] \
    "[llength $out_of_order] of 5 edges out of the listed order[expr {[llength $out_of_order] ? ": [join $out_of_order {; }]" : ""}]"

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
set decoder [odb::dbWireDecoder]
set wire_opcodes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
    $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $wire_opcodes && [[$decoder getLayer] getRoutingLevel] > $top_level} {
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

# Loads of a net, looking through buffers, and on a routed layout through the hold delay cells and the inverters of
# timing repair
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
