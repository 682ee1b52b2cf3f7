# The routed block from its DEF, with the cell libraries of the corners in VIEWS_CORNERS, if any

source [file join [file dirname [info script]] libraries.tcl]

set platform $::env(VIEWS_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

set corners [expr {[info exists ::env(VIEWS_CORNERS)] ? $::env(VIEWS_CORNERS) : ""}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libraries $corner] {
            read_liberty -corner $corner $file
        }
    }
} elseif {[llength $corners] == 1} {
    foreach file [corner_libraries $corners] {
        read_liberty $file
    }
}

read_def $::env(VIEWS_DEF)
