# Launch-off-capture mode at 900 MHz

set timing_mode capture
set core_period 1111
set fabric_period 2500
set core_reset_bound 10000
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.tcl

# 3% of 1.111 ns is 33.3 ps; the specification gives 33.4 ps, and the larger is kept
set_clock_uncertainty -setup 33.4 [get_clocks core_clk]

# Capture holds scan enable low and test mode high, so the resets follow their pins, and leaves the macros on the
# core's ports
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_test_mode_keep.u_cell/Y]
set_case_analysis 0 [get_pins u_bist_select_keep.u_cell/Y]

source $constraint_dir/interfaces.tcl
source $constraint_dir/exceptions.tcl
