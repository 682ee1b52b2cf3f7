# Release 1.8: revision D laid out anew with release 1.5's flow and spare islands, in release 1.2's die and pins
include = ["signoff/grimma_op_revd.limits.toml", "signoff/grimma_op_common.toml", "signoff/grimma_op_crossings_revd.toml", "signoff/grimma_op_bumps.toml", "signoff/grimma_op_modes.toml"]
design = "build/revd/design.json"

[files]
synth = "build/revd_wide/flow/synth/grimma_op.v"
def = "build/revd_wide/flow/final/grimma_op.def"
gds = "build/revd_wide/flow/final/grimma_op.gds"

# Goals of release 1.5, whose flow this layout takes: cells within 50% of the die with the macros' 2,715.328 um2,
# spares included, (17,199.268 / 2 - 2,715.328) um2
[[goal]]
figure = "cell_area_um2"
max = 5884.306

# Release 1.6's workload power (run revc-5: 69.10 mW) and 1 mW for a layout laid out anew, as release 1.5 allowed
# against release 1.4
[[goal]]
figure = "power_mw"
max = 70.1

# Release 1.2's +49.1 ps at SS less the 5 ps that the register files' lead may rise at SS, as for releases 1.5 to 1.7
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

# Release 1.8 takes release 1.6's place in the chip: its ports, pins, pin order and outline stay release 1.2's
[frozen]
start = "build/recovery/flow/final/grimma_op.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.8 is a new layout of revision D in release 1.2's die and pins, so that it takes the same place in the chip"

# Release 1.8's layout and netlist, damaged the way its flow could go wrong: the project's checks must catch each
[[fault]]
name = "revd_island_missing"
build = "python3 tests/faults/layout_damage.py spare_island build/revd_wide/flow/final/grimma_op.def build/revd_wide/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/revd_wide/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 FIGURES_UTILIZATION=ceiling FIGURES_PENDING= FIGURES_SPARES=24 'FIGURES_ITEMS=spare*'"
says = "FAIL spare islands"
needs = ["build/revd_wide/flow/final/grimma_op.def", "build/revd_wide/flow/final/grimma_op.spef"]

[[fault]]
name = "revd_late_leaf"
build = "python3 tests/faults/layout_damage.py lead build/revd_wide/flow/final/grimma_op.def build/revd_wide/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/revd_wide/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 FIGURES_UTILIZATION=ceiling FIGURES_PENDING= 'FIGURES_LEAD_BOUNDS=ss_max 55 ff_min 20' 'FIGURES_ITEMS=register file lead*'"
says = "FAIL register file lead"
needs = ["build/revd_wide/flow/final/grimma_op.def", "build/revd_wide/flow/final/grimma_op.spef"]

[[fault]]
name = "revd_scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/revd_wide/flow/final/grimma_op.v build/revd_wide/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt 9 build/revd_wide/flow/final/grimma_op.v"
command = "make --no-print-directory check-scan NETLIST=build/revd_wide/flow/final/grimma_op.v CHAIN_REPORT=build/revd_wide/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt CHECK_DESIGN=build/revd/design.json CHECK_DIR=build/checks/fault"
says = "chain 9: scan_out"
needs = ["build/revd_wide/flow/final/grimma_op.v", "build/revd_wide/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt"]
