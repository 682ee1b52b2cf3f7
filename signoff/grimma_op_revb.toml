# Revision B: release 1.0 with the counter restart handshake and IDCODE version 2, made as a functional ECO on the
# release's routed database
include = ["signoff/grimma_op_revb.limits.toml", "signoff/grimma_op_common.toml", "signoff/grimma_op_crossings.toml", "signoff/grimma_op_bumps.toml", "signoff/grimma_op_status_reserved.toml", "signoff/grimma_op_modes.toml"]
design = "build/revb/design.json"

[files]
synth = "build/revb/flow/synth/grimma_op.v"
def = "build/revb/flow/final/grimma_op.def"
gds = "build/revb/flow/final/grimma_op.gds"

# Counter clear after a fabric reset, a four-phase handshake with the core
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.clear_request"]
reason = "the counter clear request after a fabric reset, held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.counter_clear_ack"]
reason = "the core's acknowledge of the counter clear, which shows that the lanes were cleared"

# ECO bounds, set from the synthesized difference (build/revb/flow/eco/synth_difference.rpt) before the physical ECO
# 43 cells added (37 logic, 6 registers), and at most one repair cell for each
[[goal]]
figure = "cells_added"
max = 86

# 12 cells removed (8 logic, 4 registers), and at most one repair cell of the release left dead beside each
[[goal]]
figure = "cells_removed"
max = 24

# every cell of the release stays locked while the new cells are legalized
[[goal]]
figure = "cells_moved"
max = 0

# 88 nets on the pins of the cells added and removed, and up to three neighbours that the router reroutes for each
[[goal]]
figure = "nets_rerouted"
max = 352

# The ECO starts from the release's routed layout. Its own cells are the registers and logic that revision B
# removes and the registers it adds; every other cell keeps its place and its clock.
[frozen]
start = "build/flow/final/grimma_op.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_fabric.u_registers.counter_hold[0]$_DFF_P_",
    "u_fabric.u_registers.counter_hold[1]$_SDFF_PP1_",
    "u_fabric.u_registers.counter_hold[2]$_SDFF_PP1_",
    "u_fabric.u_registers.counter_hold[3]$_SDFF_PP1_",
    "_39696_", "_39697_", "_39698_", "_51362_", "_51363_", "_51364_", "_51365_", "_51366_",
    "u_fabric.u_registers.clear_request$_DFF_P_",
    "u_fabric.u_registers.clear_dropped$_SDFF_PP0_",
    "u_fabric.u_registers.counter_rebase$_DFF_P_",
    "u_fabric.u_registers.counter_clear_ack$_SDFF_PP0_",
    "u_fabric.u_registers.u_counter_ack_sync.first$_DFF_P_",
    "u_fabric.u_registers.u_counter_ack_sync.q$_DFF_P_",
]
reason = "revision B replaces the counter hold shift register by the clear handshake's registers, and the logic cells listed lose their loads to it (build/revb/flow/eco/synth_difference.rpt)"

# Revision B's own layout and netlist, damaged the way release 1.0's faults damage the release's: the project's
# checks must catch them on the ECO's results too.
[[fault]]
name = "revb_scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/revb/flow/final/grimma_op.v build/revb/flow/eco/3_scan_chains.rpt 9 build/revb/flow/final/grimma_op.v"
command = "make --no-print-directory check-scan NETLIST=build/revb/flow/final/grimma_op.v CHAIN_REPORT=build/revb/flow/eco/3_scan_chains.rpt CHECK_DESIGN=build/revb/design.json CHECK_DIR=build/checks/fault"
says = "chain 9: scan_out"
needs = ["build/revb/flow/final/grimma_op.v", "build/revb/flow/eco/3_scan_chains.rpt"]

[[fault]]
name = "revb_weak_scan_enable_tree"
build = "python3 tests/faults/scan_enable_damage.py build/revb/flow/final/grimma_op.def build/revb/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/revb/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 'FIGURES_ITEMS=scan_en reach*'"
says = "FAIL scan_en reach ss"
needs = ["build/revb/flow/final/grimma_op.def", "build/revb/flow/final/grimma_op.spef"]

[[fault]]
name = "revb_weak_fabric_leaf"
build = "python3 tests/faults/layout_damage.py leaf build/revb/flow/final/grimma_op.def build/revb/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/revb/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 'FIGURES_ITEMS=fabric_clk registers skew*'"
says = "FAIL fabric_clk registers skew ss"
needs = ["build/revb/flow/final/grimma_op.def", "build/revb/flow/final/grimma_op.spef"]
