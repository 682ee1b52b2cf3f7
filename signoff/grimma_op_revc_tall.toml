# Release 1.7: revision C laid out anew in the tall outline, release 1.2's die turned a quarter, for chips that put
# the eight slices side by side between the crossbar and the memory controllers
include = ["signoff/grimma_op_revc_tall.limits.toml", "signoff/grimma_op_common.toml", "signoff/grimma_op_crossings.toml", "signoff/grimma_op_modes.toml", "signoff/grimma_op_bumps_tall.toml"]
design = "build/revc/design.json"

[files]
synth = "build/tall/flow/synth/grimma_op.v"
def = "build/tall/flow/final/grimma_op.def"
gds = "build/tall/flow/final/grimma_op.gds"

# Revision B's crossings of the counter clear handshake, which revision C keeps
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.clear_request"]
reason = "the counter clear request after a fabric reset, held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.counter_clear_ack"]
reason = "the core's acknowledge of the counter clear, which shows that the lanes were cleared"

# Goals from the plan (specification, section A tall derivative), set before the first routed layout was judged.
# Cells within 50% of the die with the macros' 2,715.328 um2, spares included: (17,199.268 / 2 - 2,715.328) um2.
[[goal]]
figure = "cell_area_um2"
max = 5884.306

# Release 1.6's workload power (run revc-5: 69.10 mW) and 1 mW for a layout laid out anew, as release 1.5 allowed
# against release 1.4: the trunk from the north pin grows by 31 um, and the pass-through bus crosses 103.68 um in
# place of 165.888 um
[[goal]]
figure = "power_mw"
max = 70.1

# Release 1.2's +49.1 ps at SS less the 5 ps that the register files' lead may rise at SS, as for release 1.5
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

# Release 1.7's layout and netlist, damaged the way its flow could go wrong: the project's checks must catch each
[[fault]]
name = "tall_pin_other_edge"
build = "tclsh tests/faults/pins_damage.tcl edge build/tall/flow/final/grimma_op.def"
command = "make --no-print-directory tall-check-floorplan-final"
says = "FAIL pin edges:"
needs = ["build/tall/flow/final/grimma_op.def"]

[[fault]]
name = "tall_island_missing"
build = "python3 tests/faults/layout_damage.py spare_island build/tall/flow/final/grimma_op.def build/tall/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/tall/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 FIGURES_UTILIZATION=ceiling FIGURES_PENDING= FIGURES_OUTLINE=tall FIGURES_SPARES=24 'FIGURES_ITEMS=spare*'"
says = "FAIL spare islands"
needs = ["build/tall/flow/final/grimma_op.def", "build/tall/flow/final/grimma_op.spef"]

[[fault]]
name = "tall_scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/tall/flow/final/grimma_op.v build/tall/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt 9 build/tall/flow/final/grimma_op.v"
command = "make --no-print-directory check-scan NETLIST=build/tall/flow/final/grimma_op.v CHAIN_REPORT=build/tall/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt CHECK_DESIGN=build/revc/design.json CHECK_DIR=build/checks/fault"
says = "chain 9: scan_out"
needs = ["build/tall/flow/final/grimma_op.v", "build/tall/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt"]
