# Read-back of the netlist with every cell and its supplies, linked against the platform's LEFs

set failures 0
proc judge {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

set platform $::env(VIEWS_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $::env(VIEWS_NETLIST)
link_design grimma_op
set block [ord::get_db_block]

set stream [open $::env(VIEWS_DEF)]
while {[gets $stream line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> components]} {
        break
    }
}
close $stream
set instances [llength [$block getInsts]]
judge "cells" [expr {$instances == $components}] "$instances cells in [file tail $::env(VIEWS_NETLIST)], $components in the DEF"

# Every cell's supply pins are connected
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
judge "supply pins" [expr {$open == 0}] "$open unconnected supply pins"
puts [expr {$failures ? "PHYSICAL NETLIST CHECK FAIL" : "PHYSICAL NETLIST CHECK PASS"}]
