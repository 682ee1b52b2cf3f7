# Die size and macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid direction} {
    set steps [expr {$value / $grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {$steps * $grid}]
}

# Macros by kind
set table_macros {}
set node_macros {}
set queue_macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match *table_sram_* $name]} {
        lappend table_macros $inst
    } elseif {[string match *node_sram_* $name]} {
        lappend node_macros $inst
    } elseif {[string match *queue_sram_* $name]} {
        lappend queue_macros $inst
    } else {
        error "floorplan: macro $name belongs to no region"
    }
}
if {[llength $table_macros] != 4 || [llength $node_macros] != 4 || [llength $queue_macros] != 2} {
    error "floorplan: expected 4 lock-table, 4 wait-list and 2 grant-queue macros"
}
set tall_width [microns [[[lindex $table_macros 0] getMaster] getWidth]]
set tall_height [microns [[[lindex $table_macros 0] getMaster] getHeight]]

# Bands and channels, um; the tall outline sets its own (flow/config_tall.mk)
proc floorplan_setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set pass_column [floorplan_setting FLOORPLAN_PASS_COLUMN 6.48]
set east_column [floorplan_setting FLOORPLAN_EAST_COLUMN $pass_column]
set edge_gap 1.08
set pin_channel 5.0
set stack_gap 2.16
set north_band [floorplan_setting FLOORPLAN_NORTH_BAND 2.16]
set south_band 2.16
set under_band 10.8
set engine_gap [floorplan_setting FLOORPLAN_ENGINE_GAP 12.96]
set pipeline_min 40.0
set keepout 1.0

# Row and track grids: rows are 0.27 um, M4 tracks 0.048 um, sites 0.054 um, M5 tracks 0.048 um
set y_grid 2.16
set x_grid 0.432

# The floorplan step sources this file before the die exists, to size it; the macro step sources it again
if {[llength [$block getRows]] == 0} {
    # The outline is fixed from RTL freeze on: the die of FLOORPLAN_DIE, the core inside it by the margin. The
    # netlist's area at the scan flops' size is printed against it, and the floorplan check holds it to 50%.
    set margin $::env(FLOORPLAN_MARGIN)
    lassign $::env(FLOORPLAN_DIE) die_width die_height
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]

        # Flops count at the size of the scan twin that replaces them after the floorplan
        if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive flavour]} {
            set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
    set min_height [expr {$north_band + 2 * $tall_height + $stack_gap + $under_band}]
    set min_width [expr {$pass_column + $east_column + max(2 * ($edge_gap + 2 * $tall_width + $pin_channel + 2 * $keepout) + \
        $pipeline_min, $engine_gap + 2 * ($tall_width + $keepout))}]
    if {$core_height < $min_height || $core_width < $min_width} {
        error [format "floorplan: the core of %.2f x %.2f um can't hold the macro plan (%.2f x %.2f um)" \
            $core_width $core_height $min_width $min_height]
    }

    set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
    set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    puts [format "floorplan: cells %.1f um2, macros %.1f um2, fixed die %.3f x %.3f um (%.1f%% of it), core %.3f x %.3f um" \
        $cell_area $macro_area $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $die_height)}] \
        $core_width $core_height]
    return
}

set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]

# Column positions, west to east: pass-through column, wait list, pin channel, lock table, pipeline, and the mirror
# image; the grant queue sits at the south edge between the lock-table columns, either side of the grant engine
set west_node_x [snap [expr {$x0 + $pass_column + $edge_gap}] $x_grid up]
set west_table_x [snap [expr {$west_node_x + $tall_width + $pin_channel}] $x_grid up]
set east_node_x [snap [expr {$x1 - $east_column - $edge_gap - $tall_width}] $x_grid down]
set east_table_x [snap [expr {$east_node_x - $pin_channel - $tall_width}] $x_grid down]
set upper_y [snap [expr {$y1 - $north_band - $tall_height}] $y_grid down]
set lower_y [snap [expr {$upper_y - $stack_gap - $tall_height}] $y_grid down]
set middle [expr {($x0 + $x1) / 2}]
set west_queue_x [snap [expr {$middle - $engine_gap / 2 - $tall_width}] $x_grid down]
set east_queue_x [snap [expr {$middle + $engine_gap / 2}] $x_grid up]
set queue_y [snap [expr {$y0 + $south_band}] $y_grid up]

# West columns are mirrored so that every macro's pins face the centre
set placements [list \
    [lindex $table_macros 0] $west_table_x $upper_y MY \
    [lindex $table_macros 1] $west_table_x $lower_y MY \
    [lindex $table_macros 2] $east_table_x $upper_y R0 \
    [lindex $table_macros 3] $east_table_x $lower_y R0 \
    [lindex $node_macros 0] $west_node_x $upper_y MY \
    [lindex $node_macros 1] $west_node_x $lower_y MY \
    [lindex $node_macros 2] $east_node_x $upper_y R0 \
    [lindex $node_macros 3] $east_node_x $lower_y R0 \
    [lindex $queue_macros 0] $west_queue_x $queue_y MY \
    [lindex $queue_macros 1] $east_queue_x $queue_y R0]

foreach {inst x y orientation} $placements {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    set halo [expr {round($keepout * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Pin channels between the wait-list and lock-table columns: global placement keeps the logic out, so that the
# macros' pins keep routing room and the hold buffers that the clock tree step adds find space beside them
foreach {x bottom top} [list \
    [expr {$west_node_x + $tall_width}] $lower_y [expr {$upper_y + $tall_height}] \
    [expr {$east_table_x + $tall_width}] $lower_y [expr {$upper_y + $tall_height}]] {
    set channel [odb::dbBlockage_create $block \
        [expr {round(($x + $keepout) * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round(($x + $pin_channel - $keepout) * $dbu)}] [expr {round($top * $dbu)}]]
    $channel setSoft
}

# Pass-through flops: every flop whose D pin comes straight from a neighbor_wdata_in port
set region [odb::dbRegion_create $block passthrough]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x0 + $pass_column) * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region passthrough]
set flop_count 0
foreach bterm [$block getBTerms] {
    if {![string match neighbor_wdata_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "D" && [regexp {^(DFF|SDF)} $master_name]} {
            $group addInst [$iterm getInst]
            incr flop_count
        }
    }
}
if {$flop_count != 288} {
    error "floorplan: found $flop_count pass-through flops, expected 288"
}
puts "floorplan: 10 macros placed, $flop_count pass-through flops in the west column"
