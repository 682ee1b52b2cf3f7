# Macros and supplies are final once the grid is built
source [file join [file dirname [info script]] checks.tcl]
check_macros
check_supplies
