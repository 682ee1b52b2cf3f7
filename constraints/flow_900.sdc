# Layout constraints of the 900 MHz grade, with scan enable, test mode and BIST select left free

set timing_mode flow
set core_period 1111
set fabric_period 2500
set core_reset_bound 10000
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.tcl

# 3% of 1.111 ns is 33.3 ps; the specification gives 33.4 ps, and the larger is kept
set_clock_uncertainty -setup 33.4 [get_clocks core_clk]
source $constraint_dir/interfaces.tcl
source $constraint_dir/exceptions.tcl

# Scan enable changes only between the last shift edge and the launch edge, a gap that the tester sets, so like the
# other scan pins it is bounded by one shift period
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_max_delay -ignore_clock_latency -from [get_ports scan_en] 10000

# Test mode is written through the TAP before any shift or capture and then held, so it is bounded by the shift
# period rather than by the core period of the TCK crossing
set_max_delay -ignore_clock_latency -through [get_pins u_test_mode_keep.u_cell/Y] 10000
set_false_path -hold -through [get_pins u_test_mode_keep.u_cell/Y]
