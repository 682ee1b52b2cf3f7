# Clocks, uncertainty and on-chip variation, shared by every mode

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
create_clock -name tap_tck -period 20000 [get_ports tap_tck]

# uncertainty
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks fabric_clk]
set_clock_uncertainty -setup 600 [get_clocks tap_tck]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks tap_tck]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have only a typical timing view, so they take twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
