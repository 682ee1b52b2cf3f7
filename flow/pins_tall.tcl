# Pin placement of the tall outline by interface

source [file join [file dirname [info script]] pin_procs.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set middle [expr {$die_width / 2}]

# North: the crossbar at four M5 tracks a pin, with core_clk and core_rst_n on the die's centre line, so that the
# clock runs straight south to the tree's root; AHB-Lite east of it with fabric_clk and fabric_rst_n among its pins
set north_step 0.192
set west_crossbar [concat [ports_of xbar_req_*] [ports_of xbar_rel_*]]
set east_crossbar [concat [ports_of xbar_birsp_*] [ports_of xbar_snoop_*]]
place_row $west_crossbar north [expr {$middle - $north_step * [llength $west_crossbar]}] $north_step
place_row {core_clk core_rst_n} north $middle $north_step
set east_start [expr {$middle + 2 * $north_step}]
place_row $east_crossbar north $east_start $north_step

set ahb [ports_of ahb_*]
set half [expr {[llength $ahb] / 2}]
set ahb [concat [lrange $ahb 0 [expr {$half - 1}]] fabric_clk fabric_rst_n [lrange $ahb $half end]]
set ahb_start [expr {$east_start + [llength $east_crossbar] * $north_step + 1.0}]
place_row $ahb north $ahb_start $north_step
puts [format "pins: north crossbar %.3f to %.3f um, AHB-Lite %.3f to %.3f um" \
    [expr {$middle - $north_step * [llength $west_crossbar]}] [expr {$ahb_start - 1.0 - $north_step}] \
    $ahb_start [expr {$ahb_start + $north_step * ([llength $ahb] - 1)}]]

# South: memory controller centred under the grant engine, TAP and scan in the west part
set grant [ports_of mc_*]
set south_step 0.288
set grant_start [expr {$middle - $south_step * [llength $grant] / 2}]
place_row $grant south $grant_start $south_step
set test [concat [ports_of {tap_*}] [ports_of {scan_*}]]
set test_step 0.576
set test_start [expr {0.06 * $die_width}]
place_row $test south $test_start $test_step
if {$test_start + $test_step * [llength $test] > $grant_start} {
    error "pins: the TAP and scan pins reach into the memory controller's"
}

# West and east: pass-through bits over the whole edge, bit 0 lowest, bit i at the same height on both edges
set pass_step 0.576
place_row [ports_of neighbor_wdata_in*] west [expr {$pass_step / 2}] $pass_step
place_row [ports_of neighbor_wdata_out*] east [expr {$pass_step / 2}] $pass_step

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "pins: port [$bterm getName] was not placed"
    }
}
