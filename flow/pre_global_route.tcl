# Pin access of the register files

# A register file's pins are 24 nm squares in a column on its M4 edge. Where an M5 track runs through that column,
# the router reaches every pin by a via onto the same track, and the column ends in shorts. An M5 obstruction over
# such a column keeps the access on M4. The final report removes routing obstructions before the DEF is written.
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set tracks [[$block findTrackGrid $m5] getGridX]
set blocked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set columns {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        dict set columns "[$box xMin] [$box xMax]" 1
    }
    set outline [$inst getBBox]
    foreach column [dict keys $columns] {
        lassign $column left right
        foreach x $tracks {
            if {$x >= $left && $x <= $right} {
                odb::dbObstruction_create $block $m5 $left [$outline yMin] $right [$outline yMax]
                incr blocked
                break
            }
        }
    }
}
puts "pre_global_route: $blocked register file pin columns kept off M5"
