# Before the floorplan step resizes and unbuffers: bar the platform's small cells, which later steps bar too, and
# keep the buffers that carry the modes' case analysis
set_dont_use $::env(DONT_USE_CELLS)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_keep.u_cell [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

source [file join [file dirname [info script]] floorplan.tcl]
