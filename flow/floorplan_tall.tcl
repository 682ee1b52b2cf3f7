# Macro placement of the tall outline, and regions that hold units to the data flow

source [file join [file dirname [info script]] floorplan.tcl]

# The snoop scheduler's output and spare registers stand under the snoop pins, so that the 49 output bits and the
# ready that steers both registers stay in the north band. The TAP and BIST stand beside their pins in the south
# west. Both regions act as fences in global placement, which keeps every other cell out of them, so they hold only
# these cells: fences round whole units also kept out the synthesized logic between them, and the first tries of
# this floorplan lost up to 470 ps of setup with them (run tall-1). The regions guide global placement only;
# flow/tall_post_global_place.tcl takes them out again before the spare islands.
set west_queue_x $x1
set queue_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *queue_sram_* [$inst getName]]} {
        set box [$inst getBBox]
        set queue_top [expr {max($queue_top, [microns [$box yMax]])}]
        set west_queue_x [expr {min($west_queue_x, [microns [$box xMin]])}]
    }
}
proc pin_span {pattern} {
    set block [ord::get_db_block]
    set left 1e9
    set right -1e9
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            set left [expr {min($left, [microns [$box xMin]])}]
            set right [expr {max($right, [microns [$box xMax]])}]
        }
    }
    return [list $left $right]
}
lassign [pin_span xbar_snoop_*] snoop_left snoop_right
lassign [pin_span ahb_*] ahb_left ahb_right
set block_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set block_top [expr {max($block_top, [microns [[$inst getBBox] yMax]])}]
    }
}
set band_bottom [snap [expr {$block_top + $keepout}] 0.27 up]
set test_top [snap [expr {$queue_top + $keepout}] 0.27 up]
set regions [list \
    snoop_ports [list $snoop_left [expr {$y1 - $::env(FLOORPLAN_PORT_DEPTH)}] $snoop_right $y1] \
        $::env(FLOORPLAN_PORT_REGISTERS) \
    register_file [list $ahb_left $band_bottom $x1 $y1] $::env(FLOORPLAN_REGISTER_UNITS) \
    test_corner [list [expr {$x0 + $pass_column + $edge_gap}] $y0 [expr {$west_queue_x - $keepout}] $test_top] \
        $::env(FLOORPLAN_TEST_UNITS)]

foreach {name box prefixes} $regions {
    if {[llength $prefixes] == 0} {
        continue
    }
    lassign $box left bottom right top
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ ""} [$inst getName]]
        foreach prefix $prefixes {
            if {[string match "${prefix}*" $inst_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "floorplan: no cell for region $name"
    }
    puts [format "floorplan: region %s (%.2f, %.2f) to (%.2f, %.2f) um holds %d cells of %s" \
        $name $left $bottom $right $top $members $prefixes]
}
