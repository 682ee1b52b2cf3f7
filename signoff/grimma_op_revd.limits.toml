# Grimma-OP revision D at 800 MHz in the wide outline: the specification's limits for the flat block grimma_op,
# unchanged from the first release, in release 1.2's die and pins

kind = "block"
kit = "asap7"

# Size setting for sign-off's synthesized-cell ceiling, set at twice the estimate of about 48,000 cells because
# synthesis settings alone move the count by half. It states no requirement on the size.
cells = 96000

[limits]
# 3% per rail at 1.25 times the workload's power; static drop scales with current, so 3 / 1.25
ir_drop_pct = 2.4

[power]
mode = "func"
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks in scan shift: both tester clocks at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# clocks in functional, capture and BIST modes
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "capture", "bist"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "tap_tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.600]

# crossbar, north edge
[[timing.port]]
name = "xbar_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# memory controller, south edge
[[timing.port]]
name = "mc_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AHB-Lite, north edge
[[timing.port]]
name = "ahb_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# pass-through bus, west in and east out
[[timing.port]]
name = "neighbor_wdata_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# TAP, south edge
[[timing.port]]
name = "tap_tms"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tap_tdi"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tap_tdo*"
modes = ["func", "shift", "capture", "bist"]
output_ns = [0.0, 8.0]

# scan, south edge
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained full-rate workload
[[goal]]
figure = "bench_ops_per_1000_cycles"
min = 1000

[[goal]]
figure = "bench_grants_per_1000_cycles"
min = 1000

[[goal]]
figure = "bench_uncontended_latency_cycles"
max = 7

# Release 1.2's 1.6:1 die of 165.888 x 103.68 um, which revision D keeps
[[goal]]
figure = "die_area_um2"
max = 17200

[[goal]]
figure = "die_width_um"
min = 165.88
max = 165.89

[[goal]]
figure = "die_height_um"
min = 103.67
max = 103.69
