# Pin placement by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

source [file join [file dirname [info script]] pin_procs.tcl]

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
