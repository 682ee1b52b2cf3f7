# The 900 MHz grade of revision B: revision B's RTL and bench laid out anew at 1.111 ns, in release 1.2's die and
# pins
include = ["signoff/grimma_op_900.limits.toml", "signoff/grimma_op_common.toml", "signoff/grimma_op_crossings.toml", "signoff/grimma_op_bumps.toml", "signoff/grimma_op_status_reserved.toml"]
design = "build/revb/design.json"

[files]
synth = "build/grade_900/flow/synth/grimma_op.v"
def = "build/grade_900/flow/final/grimma_op.def"
gds = "build/grade_900/flow/final/grimma_op.gds"

# Modes at 900 MHz; shift keeps the releases' 100 MHz constraints
[[mode]]
name = "func"
sdc = ["constraints/func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_900.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture_900.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist_900.sdc"]

# The power workload runs the bench's core clock at the grade's period
[power]
workload = "test=workload +period_ns=1.111"

# Revision B's crossings of the counter clear handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.clear_request"]
reason = "the counter clear request after a fabric reset, held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.counter_clear_ack"]
reason = "the core's acknowledge of the counter clear, which shows that the lanes were cleared"

# Goals set from the diagnosis (runs/speed-1.rst) before the grade's layout ran. Cells within 50% of the die with the
# macros' 2,715.328 um2: (17,199.268 / 2 - 2,715.328) um2.
[[goal]]
figure = "cell_area_um2"
max = 5884.306

# Setup at SS in every mode, which the limits hold too; the goals put each mode's figure in the record
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

# The grade drops into release 1.2's place in the chip: its ports, pins, pin order and outline stay
[frozen]
start = "build/recovery/flow/final/grimma_op.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new layout of revision B's function in release 1.2's die and pins, so that it takes the same place in the chip"

# The grade's netlist and layout, damaged the way its own flow could damage them: the project's checks must catch each
[[fault]]
name = "grade_scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/grade_900/flow/final/grimma_op.v build/grade_900/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt 9 build/grade_900/flow/final/grimma_op.v"
command = "make --no-print-directory check-scan NETLIST=build/grade_900/flow/final/grimma_op.v CHAIN_REPORT=build/grade_900/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt CHECK_DESIGN=build/revb/design.json CHECK_DIR=build/checks/fault"
says = "chain 9: scan_out"
needs = ["build/grade_900/flow/final/grimma_op.v", "build/grade_900/flow/reports/asap7/grimma_op/base/4_scan_chains.rpt"]

[[fault]]
name = "grade_over_ceiling"
build = "python3 tests/faults/layout_damage.py area build/grade_900/flow/final/grimma_op.def build/grade_900/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/grade_900/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 FIGURES_UTILIZATION=ceiling FIGURES_PENDING= FIGURES_SDC=constraints/func_900.sdc 'FIGURES_ITEMS=utilization'"
says = "FAIL utilization"
needs = ["build/grade_900/flow/final/grimma_op.def", "build/grade_900/flow/final/grimma_op.spef"]

[[fault]]
name = "grade_register_file_lead"
build = "python3 tests/faults/layout_damage.py lead build/grade_900/flow/final/grimma_op.def build/grade_900/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/grade_900/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 FIGURES_UTILIZATION=ceiling FIGURES_PENDING= FIGURES_SDC=constraints/func_900.sdc 'FIGURES_ITEMS=register file offset*'"
says = "FAIL register file offset ss"
needs = ["build/grade_900/flow/final/grimma_op.def", "build/grade_900/flow/final/grimma_op.spef"]
