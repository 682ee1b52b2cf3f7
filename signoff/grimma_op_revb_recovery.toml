# Revision B after area and power recovery: revision B's RTL and bench, with its routed layout's hold buffers taken
# out where the routed parasitics show them unneeded and the rest made the kit's delay cells, as a physical ECO
include = ["signoff/grimma_op_revb_recovery.limits.toml", "signoff/grimma_op_common.toml", "signoff/grimma_op_crossings.toml", "signoff/grimma_op_bumps.toml", "signoff/grimma_op_status_reserved.toml", "signoff/grimma_op_modes.toml"]
design = "build/revb/design.json"

[files]
synth = "build/revb/flow/synth/grimma_op.v"
def = "build/recovery/flow/final/grimma_op.def"
gds = "build/recovery/flow/final/grimma_op.gds"

# Revision B's crossings of the counter clear handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.clear_request"]
reason = "the counter clear request after a fabric reset, held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.counter_clear_ack"]
reason = "the core's acknowledge of the counter clear, which shows that the lanes were cleared"

# Bounds set from the diagnosis and the plan (build/recovery/plan.txt, runs/recovery-1.rst) before the ECO ran.
# The plan takes out 2,689 of the 3,637 hold buffers and gives 945 of the 948 kept ones a delay cell of the kit.
# (A first plan, whose port budgets counted from another register than sign-off's, had 2,723 and 911.)
[[goal]]
figure = "cells_removed"
max = 2689

[[goal]]
figure = "cells_resized"
max = 945

# delay cells for the ends that the routed layout leaves under 1 ps of hold slack: at most one for every five
# buffers that the plan keeps
[[goal]]
figure = "cells_added"
max = 189

# only the resized cells may move, where a delay cell is wider than the buffer it replaces
[[goal]]
figure = "cells_moved"
max = 945

# nets on the pins of the cells removed (2,689), resized (1,890) and added (378), and one neighbour for each that
# the router reroutes
[[goal]]
figure = "nets_rerouted"
max = 9914

# cells within 50% of the die with the macros' 2,715.328 um2: (17,199.268 / 2 - 2,715.328) um2
[[goal]]
figure = "cell_area_um2"
max = 5884.306

# below revision B's workload power (run signoff-7: 69.095 mW)
[[goal]]
figure = "power_mw"
max = 69.09

# no setup margin given away for area: revision B has +49.2 ps at SS in every functional mode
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

# The recovery starts from revision B's routed layout. Its own cells are hold buffers of repair and of revision B's
# ECO; every other cell keeps its place, and the clock tree, ports, pins and outline stay.
[frozen]
start = "build/revb/flow/final/grimma_op.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["hold*", "eco_hold*"]
reason = "the recovery takes out hold buffers that the routed parasitics show unneeded and gives the kept ones the kit's delay cells, which may move where they are wider (build/recovery/plan.txt)"

# The recovered layout and netlist, damaged the way the recovery stage could damage them: the project's checks must
# catch each.
[[fault]]
name = "recovery_scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/recovery/flow/final/grimma_op.v build/recovery/flow/eco/3_scan_chains.rpt 9 build/recovery/flow/final/grimma_op.v"
command = "make --no-print-directory check-scan NETLIST=build/recovery/flow/final/grimma_op.v CHAIN_REPORT=build/recovery/flow/eco/3_scan_chains.rpt CHECK_DESIGN=build/revb/design.json CHECK_DIR=build/checks/fault"
says = "chain 9: scan_out"
needs = ["build/recovery/flow/final/grimma_op.v", "build/recovery/flow/eco/3_scan_chains.rpt"]

[[fault]]
name = "recovery_chain_imbalance"
build = "python3 tests/faults/layout_damage.py chains build/recovery/flow/final/grimma_op.def build/recovery/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/recovery/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 FIGURES_UTILIZATION=ceiling 'FIGURES_ITEMS=chain lengths'"
says = "FAIL chain lengths"
needs = ["build/recovery/flow/final/grimma_op.def", "build/recovery/flow/final/grimma_op.spef"]

[[fault]]
name = "recovery_over_ceiling"
build = "python3 tests/faults/layout_damage.py area build/recovery/flow/final/grimma_op.def build/recovery/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/recovery/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 FIGURES_UTILIZATION=ceiling FIGURES_PENDING= 'FIGURES_ITEMS=utilization'"
says = "FAIL utilization"
needs = ["build/recovery/flow/final/grimma_op.def", "build/recovery/flow/final/grimma_op.spef"]
