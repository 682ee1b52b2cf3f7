# Revision B with its register-file clock branch rebuilt for its edges: release 1.2's routed layout with the branch
# of the 900 MHz grade in place of the first one, as a physical ECO
include = ["signoff/grimma_op_revb_clock_branch.limits.toml", "signoff/grimma_op_common.toml", "signoff/grimma_op_crossings.toml", "signoff/grimma_op_bumps.toml", "signoff/grimma_op_status_reserved.toml", "signoff/grimma_op_modes.toml"]
design = "build/revb/design.json"

[files]
synth = "build/revb/flow/synth/grimma_op.v"
def = "build/clock_branch/flow/final/grimma_op.def"
gds = "build/clock_branch/flow/final/grimma_op.gds"

# Revision B's crossings of the counter clear handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.clear_request"]
reason = "the counter clear request after a fabric reset, held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.counter_clear_ack"]
reason = "the core's acknowledge of the counter clear, which shows that the lanes were cleared"

# Bounds set from the diagnosis and the plan (runs/clock-1.rst) before the ECO first ran. The old branch has 14 cells
# (root, three trunks, ten leaves); the new one reuses their names, so each may count as removed, moved or resized.
[[goal]]
figure = "cells_removed"
max = 14

[[goal]]
figure = "cells_resized"
max = 14

# no cell of the start but the branch's own may move: new cells take free sites
[[goal]]
figure = "cells_moved"
max = 14

# the branch at most: root, three trunks, 20 leaves, three delay stages per trunk and one per leaf (53); and at most
# 20 delay cells for hold ends that the routed layout leaves under 3 ps
[[goal]]
figure = "cells_added"
max = 73

# the branch's nets (the port's net, the root's, three trunks', 20 leaves' and up to 29 stages': 54), two for each
# delay cell (40), and one neighbour for each that the router reroutes
[[goal]]
figure = "nets_rerouted"
max = 188

# cells within 50% of the die with the macros' 2,715.328 um2: (17,199.268 / 2 - 2,715.328) um2
[[goal]]
figure = "cell_area_um2"
max = 5884.306

# release 1.2's workload power (run recovery-1: 68.84 mW) and at most 0.5 mW for the branch's ten more leaves and its
# stages: about 400 fF more clock capacitance, 0.16 mW at 800 MHz and 0.7 V before the buffers' own power
[[goal]]
figure = "power_mw"
max = 69.34

# no setup margin given away: release 1.2 has +49.1 ps at SS in every functional mode
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.044

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.044

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.044

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.044

# The ECO starts from release 1.2's routed layout. Its own cells are the branch's, and the ten macros' clock pins
# move onto its leaves; every other cell keeps its place, and the rest of the clock tree, the ports, pins and outline
# stay. The ECO would also add delay cells (clock_branch_hold*) for hold ends under 3 ps, and none was needed; fill,
# which the ECO takes out and puts back, is not compared.
[frozen]
start = "build/recovery/flow/final/grimma_op.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["macro_clock_*", "u_node_sram_*.u_macro", "u_table_sram_*.u_macro", "u_queue_sram_*.u_macro"]
reason = "the ECO rebuilds the register files' clock branch for its edges, which moves the macros' clock pins onto its new leaves (runs clock-1 and clock-2)"

# The ECO's layout and netlist, damaged the way a rebuilt branch could go wrong: the project's checks must catch each
[[fault]]
name = "clock_branch_weak_leaf"
build = "python3 tests/faults/layout_damage.py branch build/clock_branch/flow/final/grimma_op.def build/clock_branch/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/clock_branch/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 FIGURES_UTILIZATION=ceiling FIGURES_PENDING= 'FIGURES_ITEMS=clock_slew'"
says = "FAIL clock_slew"
needs = ["build/clock_branch/flow/final/grimma_op.def", "build/clock_branch/flow/final/grimma_op.spef"]

[[fault]]
name = "clock_branch_late_leaf"
build = "python3 tests/faults/layout_damage.py lead build/clock_branch/flow/final/grimma_op.def build/clock_branch/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/clock_branch/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 FIGURES_UTILIZATION=ceiling FIGURES_PENDING= 'FIGURES_ITEMS=register file offset*'"
says = "FAIL register file offset"
needs = ["build/clock_branch/flow/final/grimma_op.def", "build/clock_branch/flow/final/grimma_op.spef"]

[[fault]]
name = "clock_branch_scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/clock_branch/flow/final/grimma_op.v build/clock_branch/flow/eco/3_scan_chains.rpt 9 build/clock_branch/flow/final/grimma_op.v"
command = "make --no-print-directory check-scan NETLIST=build/clock_branch/flow/final/grimma_op.v CHAIN_REPORT=build/clock_branch/flow/eco/3_scan_chains.rpt CHECK_DESIGN=build/revb/design.json CHECK_DIR=build/checks/fault"
says = "chain 9: scan_out"
needs = ["build/clock_branch/flow/final/grimma_op.v", "build/clock_branch/flow/eco/3_scan_chains.rpt"]
