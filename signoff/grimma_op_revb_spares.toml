# Release 1.5: revision B laid out anew at 800 MHz with 24 spare islands, in release 1.2's die and pins, so that the
# chip takes it in release 1.4's place and later fixes can be made in metal
include = ["signoff/grimma_op_revb_spares.limits.toml", "signoff/grimma_op_common.toml", "signoff/grimma_op_crossings.toml", "signoff/grimma_op_bumps.toml", "signoff/grimma_op_status_reserved.toml", "signoff/grimma_op_modes.toml"]
design = "build/revb/design.json"

[files]
synth = "build/spares/flow/synth/grimma_op.v"
def = "build/spares/flow/final/grimma_op.def"
gds = "build/spares/flow/final/grimma_op.gds"

# Revision B's crossings of the counter clear handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.clear_request"]
reason = "the counter clear request after a fabric reset, held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.counter_clear_ack"]
reason = "the core's acknowledge of the counter clear, which shows that the lanes were cleared"

# Goals from the plan (specification, section Spare cells), set before the first routed layout was judged.
# Cells within 50% of the die with the macros' 2,715.328 um2, spares included: (17,199.268 / 2 - 2,715.328) um2.
[[goal]]
figure = "cell_area_um2"
max = 5884.306

# release 1.4's workload power (run clock-3: 68.896 mW) and 1 mW for a layout laid out anew: the 46 scan spares add
# about 22 fF of clock pins (under 0.01 mW at 800 MHz and 0.7 V with their leaf buffers), and the tree aims its
# register pins at 30 ps as the grade's does, which cost the grade about 0.7 mW of clock power against release 1.2's
[[goal]]
figure = "power_mw"
max = 69.9

# release 1.2's +49.1 ps at SS less the 5 ps that the register files' lead may rise at SS (review row SP-02)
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

# Release 1.5 takes release 1.4's place in the chip: its ports, pins, pin order and outline stay release 1.2's
[frozen]
start = "build/recovery/flow/final/grimma_op.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is a new layout of revision B's function in release 1.2's die and pins, so that it takes the same place in the chip"

# Release 1.5's layout and netlist, damaged the way its flow could go wrong: the project's checks must catch each
[[fault]]
name = "spares_island_missing"
build = "python3 tests/faults/layout_damage.py spare_island build/spares/flow/final/grimma_op.def build/spares/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/spares/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 FIGURES_UTILIZATION=ceiling FIGURES_PENDING= FIGURES_SPARES=24 'FIGURES_ITEMS=spare*'"
says = "FAIL spare islands"
needs = ["build/spares/flow/final/grimma_op.def", "build/spares/flow/final/grimma_op.spef"]

[[fault]]
name = "spares_input_open"
build = "python3 tests/faults/layout_damage.py spare_open build/spares/flow/final/grimma_op.def build/spares/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/spares/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 FIGURES_UTILIZATION=ceiling FIGURES_PENDING= FIGURES_SPARES=24 'FIGURES_ITEMS=spare*'"
says = "FAIL spare ties"
needs = ["build/spares/flow/final/grimma_op.def", "build/spares/flow/final/grimma_op.spef"]

[[fault]]
name = "spares_late_leaf"
build = "python3 tests/faults/layout_damage.py lead build/spares/flow/final/grimma_op.def build/spares/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/spares/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 FIGURES_UTILIZATION=ceiling FIGURES_PENDING= 'FIGURES_LEAD_BOUNDS=ss_max 55 ff_min 20' 'FIGURES_ITEMS=register file lead*'"
says = "FAIL register file lead"
needs = ["build/spares/flow/final/grimma_op.def", "build/spares/flow/final/grimma_op.spef"]

[[fault]]
name = "spares_scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/spares/flow/final/grimma_op.v build/spares/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt 9 build/spares/flow/final/grimma_op.v"
command = "make --no-print-directory check-scan NETLIST=build/spares/flow/final/grimma_op.v CHAIN_REPORT=build/spares/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt CHECK_DESIGN=build/revb/design.json CHECK_DIR=build/checks/fault"
says = "chain 9: scan_out"
needs = ["build/spares/flow/final/grimma_op.v", "build/spares/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt"]
