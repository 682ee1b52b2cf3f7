# Pin placement procedures shared by the wide and tall outlines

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
