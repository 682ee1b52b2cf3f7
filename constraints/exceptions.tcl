# Crossings, asynchronous inputs and test pins

# Every path between core_clk and tap_tck ends in a synchronizer or in data that a synchronized handshake holds
# steady, so it is bounded by the core period, ignoring latency, and not checked for hold
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tap_tck] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]

# Outside shift, core_clk and fabric_clk are asynchronous and meet only at synchronizers, Gray counters and
# handshake-held data, so these paths are bounded by the core period, ignoring latency
if {$timing_mode ne "shift"} {
    set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] $core_period
    set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] $core_period
}

# Hold between core_clk and fabric_clk is dropped only where they are asynchronous. In shift they run in phase,
# and the layout keeps the check too, so that the lockup latches between their chains get hold repair.
if {$timing_mode ni {shift flow}} {
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
    set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
}

# core_rst_n may change at any time. Outside test mode it reaches only the first synchronizer stage and is bounded by
# one core period. In test mode it drives the core reset directly and the tester holds it across each capture, so
# the shift period bounds it.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_reset_bound
set_false_path -hold -from [get_ports core_rst_n]

# TRST* is released with TMS held high, so the controller stays in Test-Logic-Reset at the first TCK edge whichever
# edge a flop first sees the release at. The recovery check gives way to a bound of half a TCK period, which also
# covers the falling-edge TDO flops, and removal is not checked.
set_max_delay -ignore_clock_latency -from [get_ports tap_trst_n] 10000
set_false_path -hold -from [get_ports tap_trst_n]

# The scan pins move only at the shift clock, and the chains mix both core clocks, so outside shift their paths are
# bounded by one shift period, counted from the edge that launches the pin
if {$timing_mode ne "shift"} {
    set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 10000
    set_max_delay -ignore_clock_latency -to [get_ports scan_out*] 10000
}
