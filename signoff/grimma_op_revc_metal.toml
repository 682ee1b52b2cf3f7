# Release 1.6: revision C (STATUS.error_seen, ID and IDCODE version 3) made in metal only on release 1.5's routed
# database, whose spare cells take the change
include = ["signoff/grimma_op_revc_metal.limits.toml", "signoff/grimma_op_common.toml", "signoff/grimma_op_crossings.toml", "signoff/grimma_op_bumps.toml", "signoff/grimma_op_modes.toml"]
design = "build/revc/design.json"

[files]
synth = "build/revc_metal/flow/synth/grimma_op.v"
def = "build/revc_metal/flow/final/grimma_op.def"
gds = "build/revc_metal/flow/final/grimma_op.gds"

# Revision B's crossings of the counter clear handshake, which revision C keeps
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.clear_request"]
reason = "the counter clear request after a fabric reset, held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.counter_clear_ack"]
reason = "the core's acknowledge of the counter clear, which shows that the lanes were cleared"

# Release 1.5's setup floor: release 1.2's +49.1 ps at SS less the 5 ps that the register files' lead may rise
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

# A metal-only change: spare cells are rewired, and no cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets whose pins the plan changes (eco/revc/metal_plan.tcl): 20 new nets, 24 nets of release 1.5 that gain or lose
# a pin (the spare flop's output among them), and the 12 tie nets that the spares leave; no other net is routed again
[[goal]]
figure = "nets_rerouted"
max = 56

# Release 1.5's base layers stay, and so do the masks from M6 up, since the changed nets are routed on M1 to M5
[frozen]
start = "build/spares/flow/final/grimma_op.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 1.6 is revision C made in metal on release 1.5's routed database: spare gates and one spare fabric_clk flop are rewired on M1 to M5, and every cell, the clock tree and the upper masks stay"

# The change left undone at one place each: the project's netlist simulation and shift test must see it
[[fault]]
name = "revc_flop_data_tied"
build = "python3 tests/faults/rewire_pin.py build/revc_metal/flow/final/grimma_op.v spare_11_flop_0 D spare_11_low_0 build/revc_metal/flow/final/grimma_op.v"
command = "make --no-print-directory check-revision NETLIST=build/revc_metal/flow/final/grimma_op.v CHECK_DIR=build/checks/fault"
says = "STATUS reads 00000000 after a port parity error"
needs = ["build/revc_metal/flow/final/grimma_op.v"]

[[fault]]
name = "revc_idcode_revision_b"
build = "python3 tests/faults/rewire_pin.py build/revc_metal/flow/final/grimma_op.v _51534_ B _26440_ build/revc_metal/flow/final/grimma_op.v"
command = "make --no-print-directory check-revision NETLIST=build/revc_metal/flow/final/grimma_op.v CHECK_DIR=build/checks/fault"
says = "IDCODE reads 24752001"
needs = ["build/revc_metal/flow/final/grimma_op.v"]

[[fault]]
name = "revc_scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/revc_metal/flow/final/grimma_op.v build/revc_metal/flow/eco/chains.rpt 9 build/revc_metal/flow/final/grimma_op.v"
command = "make --no-print-directory check-scan NETLIST=build/revc_metal/flow/final/grimma_op.v CHAIN_REPORT=build/revc_metal/flow/eco/chains.rpt CHECK_DESIGN=build/revc/design.json CHECK_DIR=build/checks/fault"
says = "chain 9: scan_out"
needs = ["build/revc_metal/flow/final/grimma_op.v", "build/revc_metal/flow/eco/chains.rpt"]
