# Pin placement by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Ports of one group in bus order: single bits first, then buses by index
proc ports_of {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -command compare_ports $names]
}

proc compare_ports {a b} {
    regexp {^([^\[]*)(\[(\d+)\])?$} $a -> base_a - index_a
    regexp {^([^\[]*)(\[(\d+)\])?$} $b -> base_b - index_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
}

# Tracks: M5 for the north and south edges, M4 for west and east, both at 0.048 um from 0.012 um
proc on_track {value} {
    return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

# One pin per step from the start, on the track nearest to each position
proc place_row {names edge start step} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
    set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
    set position $start
    foreach name $names {
        set along [on_track $position]
        switch $edge {
            north {
                place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
            }
            south {
                place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary
            }
            west {
                place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary
            }
            east {
                place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.192 0.024} -force_to_die_boundary
            }
        }
        set position [expr {$position + $step}]
    }
}

# North: crossbar over the pipeline with core_clk and core_rst_n in the middle of the edge
set north_step 0.288
set west_crossbar [concat [ports_of xbar_req_*] [ports_of xbar_rel_*]]
set east_crossbar [concat [ports_of xbar_birsp_*] [ports_of xbar_snoop_*]]
set middle [expr {$die_width / 2}]
place_row $west_crossbar north [expr {$middle - $north_step * ([llength $west_crossbar] + 1)}] $north_step
place_row {core_clk core_rst_n} north $middle $north_step
place_row $east_crossbar north [expr {$middle + 3 * $north_step}] $north_step

# North, east half: AHB-Lite with fabric_clk and fabric_rst_n among its pins
set ahb [ports_of ahb_*]
set half [expr {[llength $ahb] / 2}]
set ahb [concat [lrange $ahb 0 [expr {$half - 1}]] fabric_clk fabric_rst_n [lrange $ahb $half end]]
set crossbar_end [expr {$middle + (3 + [llength $east_crossbar]) * $north_step}]
set ahb_start [expr {max(0.72 * $die_width, $crossbar_end + 1.0)}]
set ahb_step [expr {(0.95 * $die_width - $ahb_start) / [llength $ahb]}]
place_row $ahb north $ahb_start $ahb_step

# South: memory controller centred, TAP and scan in the west part
set grant [ports_of mc_*]
set south_step 0.384
place_row $grant south [expr {$middle - $south_step * [llength $grant] / 2}] $south_step
set test [concat [ports_of {tap_*}] [ports_of {scan_*}]]
set test_start [expr {0.06 * $die_width}]
set test_step [expr {(0.30 * $die_width - $test_start) / [llength $test]}]
place_row $test south $test_start $test_step

# West and east: pass-through bits spread over the whole core height, bit 0 lowest
set pass_step [expr {($core_top - $core_bottom) / [llength [ports_of neighbor_wdata_in*]]}]
set pass_start [expr {$core_bottom + $pass_step / 2}]
place_row [ports_of neighbor_wdata_in*] west $pass_start $pass_step
place_row [ports_of neighbor_wdata_out*] east $pass_start $pass_step

# Every port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "pins: port [$bterm getName] was not placed"
    }
}
