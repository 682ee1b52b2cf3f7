# Pins taken from a released layout: every signal pin of PINS_LAYOUT_DEF with its layer, shape and place, so that a
# new layout keeps that release's pins and pin order. Supply pins are the power grid's own.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set source $::env(PINS_LAYOUT_DEF)
set file [open $source]
set text [read $file]
close $file

if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> source_dbu]} {
    error "pins: no units in $source"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins: no PINS section in $source"
}
set scale [expr {double($dbu) / $source_dbu}]
set placed 0
foreach entry [split [string map {"\n    - " "\x01"} $section] "\x01"] {
    set entry [string trim $entry]
    if {$entry eq "" || [string match "*+ SPECIAL*" $entry]} {
        continue
    }
    if {![regexp {^(\S+) \+ NET \S+.*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;$} \
            $entry -> name layer x0 y0 x1 y1 x y]} {
        error "pins: can't read the pin entry '$entry' of $source"
    }
    set name [string map {\\ ""} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: $source has a pin $name that the design lacks"
    }
    set centre_x [expr {($x + ($x0 + $x1) / 2.0) * $scale / $dbu}]
    set centre_y [expr {($y + ($y0 + $y1) / 2.0) * $scale / $dbu}]
    set width [expr {($x1 - $x0) * $scale / $dbu}]
    set height [expr {($y1 - $y0) * $scale / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] -pin_size [list $width $height]
    incr placed
}
puts "pins: $placed pins placed as in $source"

# Every port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "pins: port [$bterm getName] was not placed"
    }
}
