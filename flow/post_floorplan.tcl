# Scan flops go in before placement, so that placement and repair see their real size and pins
source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops
