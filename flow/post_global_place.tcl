# Chains by placement, then the constraints checked on the whole netlist
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]

set lengths [stitch_scan_chains 16 $::env(REPORTS_DIR)/3_scan_chains.rpt]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 5} {
    error "scan: chain lengths $shortest to $longest differ by more than 5"
}

check_endpoints $::env(REPORTS_DIR)/3_unconstrained.rpt
