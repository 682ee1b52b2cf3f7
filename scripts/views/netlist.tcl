# Final netlists from the routed layout: every cell with its supplies, and the logic alone

source [file join [file dirname [info script]] design.tcl]

# Taps, fillers and decaps carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL)
write_verilog -remove_cells $physical $::env(VIEWS_LOGICAL)

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [expr {[[$inst getMaster] getName] in $physical ? "physical" : "logic"}]
}
puts "netlist: [dict get $counts logic] logic cells in $::env(VIEWS_LOGICAL),\
    [dict get $counts physical] more in $::env(VIEWS_PHYSICAL)"
