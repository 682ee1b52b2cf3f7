# Memory BIST mode

set timing_mode bist
set core_period 1250
set fabric_period 2500
set core_reset_bound 1250
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.tcl

# March C- runs with scan enable and test mode low and the BIST controller on the macro ports
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_test_mode_keep.u_cell/Y]
set_case_analysis 1 [get_pins u_bist_select_keep.u_cell/Y]

source $constraint_dir/interfaces.tcl
source $constraint_dir/exceptions.tcl
