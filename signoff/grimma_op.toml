include = ["signoff/grimma_op.limits.toml", "signoff/grimma_op_common.toml", "signoff/grimma_op_crossings.toml", "signoff/grimma_op_bumps.toml", "signoff/grimma_op_status_reserved.toml", "signoff/grimma_op_modes.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/grimma_op.v"
def = "build/flow/final/grimma_op.def"
gds = "build/flow/final/grimma_op.gds"

# Counter clear after a fabric reset, release 1.0's fixed hold
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_registers.counter_hold"]
reason = "the counter clear after a fabric reset, held for four fabric edges"

# Planted faults for the project's own checks. Each build damages the final netlist or layout inside sign-off's
# throw-away copy of the project, and the layout faults judge only the item they aim at.
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/flow/final/grimma_op.v build/flow/place/3_scan_chains.rpt 9 build/flow/final/grimma_op.v"
command = "make --no-print-directory check-scan NETLIST=build/flow/final/grimma_op.v CHECK_DIR=build/checks/fault"
says = "chain 9: scan_out"
needs = ["build/flow/final/grimma_op.v"]

[[fault]]
patch = "tests/faults/grant_valid_no_reset.patch"
command = "make --no-print-directory check-reset-x NETLIST=build/flow/final/grimma_op.v CHECK_DIR=build/checks/fault"
says = "mc_grant_valid is x"
needs = ["build/flow/final/grimma_op.v"]

[[fault]]
name = "weak_fabric_leaf"
build = "python3 tests/faults/layout_damage.py leaf build/flow/final/grimma_op.def build/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 'FIGURES_ITEMS=fabric_clk registers skew*'"
says = "FAIL fabric_clk registers skew ss"
needs = ["build/flow/final/grimma_op.def", "build/flow/final/grimma_op.spef"]

[[fault]]
name = "chain_imbalance"
build = "python3 tests/faults/layout_damage.py chains build/flow/final/grimma_op.def build/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 'FIGURES_ITEMS=chain lengths'"
says = "FAIL chain lengths"
needs = ["build/flow/final/grimma_op.def", "build/flow/final/grimma_op.spef"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/layout_damage.py slvt build/flow/final/grimma_op.def build/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 'FIGURES_ITEMS=SLVT share'"
says = "FAIL SLVT share"
needs = ["build/flow/final/grimma_op.def", "build/flow/final/grimma_op.spef"]

[[fault]]
name = "weak_scan_enable_tree"
build = "python3 tests/faults/scan_enable_damage.py build/flow/final/grimma_op.def build/flow/final/grimma_op.def"
command = "make --no-print-directory check-layout-figures DEF=build/flow/final/grimma_op.def CHECK_DIR=build/checks/fault FIGURES_THREADS=1 'FIGURES_ITEMS=scan_en reach*'"
says = "FAIL scan_en reach ss"
needs = ["build/flow/final/grimma_op.def", "build/flow/final/grimma_op.spef"]

# Pin order and the fixed outline, caught by the floorplan check on a damaged copy of the placed DEF. make -o keeps
# the flow's stages from being remade, so the check runs on the DEF as the fault left it.
[[fault]]
name = "pins_swapped"
build = "tclsh tests/faults/pins_damage.tcl swap build/flow/place/grimma_op.def"
command = 'make check-floorplan -o "$(pwd -P)/build/flow/place/grimma_op.def"'
says = "FAIL pin order:"
needs = ["build/flow/place/grimma_op.def"]

[[fault]]
name = "pins_moved"
build = "tclsh tests/faults/pins_damage.tcl shift build/flow/place/grimma_op.def"
command = 'make check-floorplan -o "$(pwd -P)/build/flow/place/grimma_op.def"'
says = "FAIL pin positions:"
needs = ["build/flow/place/grimma_op.def"]

[[fault]]
name = "pins_other_edge"
build = "tclsh tests/faults/pins_damage.tcl edge build/flow/place/grimma_op.def"
command = 'make check-floorplan -o "$(pwd -P)/build/flow/place/grimma_op.def"'
says = "FAIL pin edges:"
needs = ["build/flow/place/grimma_op.def"]

[[fault]]
name = "pins_other_layer"
build = "tclsh tests/faults/pins_damage.tcl layer build/flow/place/grimma_op.def"
command = 'make check-floorplan -o "$(pwd -P)/build/flow/place/grimma_op.def"'
says = "FAIL pin layers:"
needs = ["build/flow/place/grimma_op.def"]

[[fault]]
name = "pins_die_size"
build = "tclsh tests/faults/pins_damage.tcl die build/flow/place/grimma_op.def"
command = 'make check-floorplan -o "$(pwd -P)/build/flow/place/grimma_op.def"'
says = "FAIL die size:"
needs = ["build/flow/place/grimma_op.def"]

[[fault]]
name = "pins_aspect"
build = "tclsh tests/faults/pins_damage.tcl die build/flow/place/grimma_op.def"
command = 'make check-floorplan -o "$(pwd -P)/build/flow/place/grimma_op.def"'
says = "FAIL aspect ratio:"
needs = ["build/flow/place/grimma_op.def"]

[[fault]]
name = "pins_overfull"
build = "tclsh tests/faults/pins_damage.tcl fill build/flow/place/grimma_op.def"
command = 'make check-floorplan -o "$(pwd -P)/build/flow/place/grimma_op.def"'
says = "FAIL utilization:"
needs = ["build/flow/place/grimma_op.def"]
