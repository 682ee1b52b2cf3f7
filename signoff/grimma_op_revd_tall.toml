# Release 1.9: revision D laid out anew with release 1.7's flow in the tall outline, release 1.2's die turned a quarter
include = ["signoff/grimma_op_revd_tall.limits.toml", "signoff/grimma_op_common.toml", "signoff/grimma_op_crossings_revd.toml", "signoff/grimma_op_modes.toml", "signoff/grimma_op_bumps_tall.toml"]
design = "build/revd/design.json"

[files]
synth = "build/revd_tall/flow/synth/grimma_op.v"
def = "build/revd_tall/flow/final/grimma_op.def"
gds = "build/revd_tall/flow/final/grimma_op.gds"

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

# release 1.9's layout and netlist, damaged the way its flow could go wrong: the project's checks must catch each
[[fault]]
name = "revd_tall_pin_other_edge"
build = "tclsh tests/faults/pins_damage.tcl edge build/revd_tall/flow/final/grimma_op.def"
command = "make --no-print-directory revd-tall-check-floorplan-final"
says = "FAIL pin edges:"
needs = ["build/revd_tall/flow/final/grimma_op.def"]

[[fault]]
name = "revd_tall_island_missing"
build = "python3 tests/faults/layout_damage.py spare_island build/revd_tall/flow/final/grimma_op.def build/revd_tall/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/revd_tall/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 FIGURES_UTILIZATION=ceiling FIGURES_PENDING= FIGURES_OUTLINE=tall FIGURES_SPARES=24 'FIGURES_ITEMS=spare*'"
says = "FAIL spare islands"
needs = ["build/revd_tall/flow/final/grimma_op.def", "build/revd_tall/flow/final/grimma_op.spef"]

[[fault]]
name = "revd_tall_scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/revd_tall/flow/final/grimma_op.v build/revd_tall/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt 9 build/revd_tall/flow/final/grimma_op.v"
command = "make --no-print-directory check-scan NETLIST=build/revd_tall/flow/final/grimma_op.v CHAIN_REPORT=build/revd_tall/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt CHECK_DESIGN=build/revd/design.json CHECK_DIR=build/checks/fault"
says = "chain 9: scan_out"
needs = ["build/revd_tall/flow/final/grimma_op.v", "build/revd_tall/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt"]
