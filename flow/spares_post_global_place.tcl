# Release 1.5's layout after global placement: the spare islands first, so that their scan flops join the chains by
# placement, then the chains and checks of every layout
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spare_islands.tcl]
place_spare_islands $::env(REPORTS_DIR)/3_spare_islands.rpt
source [file join [file dirname [info script]] post_global_place.tcl]
