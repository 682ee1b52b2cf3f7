# Scan shift mode

set timing_mode shift
set core_period 10000
set fabric_period 10000
set core_reset_bound 10000
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.tcl

# Shift holds scan enable and test mode high and leaves the macros on the core's ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_pins u_test_mode_keep.u_cell/Y]
set_case_analysis 0 [get_pins u_bist_select_keep.u_cell/Y]

source $constraint_dir/interfaces.tcl
source $constraint_dir/exceptions.tcl
