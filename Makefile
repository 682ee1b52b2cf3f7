# grimma_op: RTL to GDS, the bench, the protocol models and the sign-off run.
# make help lists the targets.

SHELL := /bin/bash
comma := ,
export FLOW_HOME ?= /opt/orfs/flow

CONFIG := signoff/grimma_op.toml

help:
	@echo "make ci         what CI runs: bench, mutants and coverage in sign-off, the flow to placement, equivalence,"
	@echo "                early sign-off, the floorplan check and the netlist checks on the placed design"
	@echo "make sim RUN=test=workload   one bench run in the team's simulator; make sim-all for every run"
	@echo "make model      the two Murphi protocol models (outside CI)"
	@echo "make synth | floorplan | place | equivalence | check-floorplan"
	@echo "make signoff    the eight layouts to GDS, sign-off in each configuration, the"
	@echo "                project's checks and the hand-off views"
	@echo "make clock-branch   release 1.2's register-file clock branch rebuilt as a physical ECO, in build/clock_branch"
	@echo "make grade-final   the 900 MHz grade to GDS in build/grade_900 (grade-STAGE for any stage)"
	@echo "make spares-final  release 1.5, revision B with spare islands, to GDS in build/spares (spares-STAGE)"
	@echo "make revb-eco   revision B: the patched sources, their synthesis, the ECO on release 1.0's routed database"
	@echo "make revc-sources   revision C's patched sources and bench in build/revc"
	@echo "make revc-metal   release 1.6, revision C in metal on release 1.5's routed database, in build/revc_metal"
	@echo "make tall-final   release 1.7, revision C in the tall outline, to GDS in build/tall (tall-STAGE for any stage)"
	@echo "make revd-sources   revision D's patched sources and bench in build/revd"
	@echo "make revd-final   release 1.8, revision D in release 1.2's die, to GDS in build/revd_wide (revd-STAGE)"
	@echo "make revd-tall-final   release 1.9, revision D in the tall outline, to GDS in build/revd_tall (revd-tall-STAGE)"
	@echo "make recovery   revision B's area and power recovery: routed timing, the plan, the ECO on revision B's layout"
	@echo "make views      hand-off views of the routed block in build/views, each read back"
	@echo "make ir-estimate   static IR drop of the routed block with 1.5 mW per register file, in build/power_estimate"
	@echo "make pin-order PIN_ORDER_RUN=NAME   the pin order file doc/pin_order.csv from the routed layout"

include tools/sim.mk
include flow/flow.mk
-include model/model.mk
include scripts/checks.mk
include scripts/pins.mk
include scripts/views.mk
include scripts/ir_estimate.mk
include eco/revb.mk
include eco/revc.mk
include eco/revd.mk
include eco/revb_eco.mk
include eco/recovery.mk
include eco/clock_branch.mk
include eco/clock_branch_diagnosis.mk
include flow/grade_900.mk
include flow/spares.mk
include flow/tall.mk
include flow/revd.mk
include eco/revc_metal.mk
include scripts/grade_diagnosis.mk

# The whole sign-off of the eight layouts that the build makes: release 1.0's layout, revision B's ECO on it, the
# recovery on that, the 900 MHz grade, release 1.5 with its spare islands, revision C in the tall outline, and
# revision D in release 1.2's die and in the tall outline. The clock-branch ECO (release 1.4) and revision C in metal
# (release 1.6) keep their targets but are no longer built here, since no later layout starts from them. Sign-off
# runs in each configuration, SIGNOFF_PARALLEL at a time, then the project's checks on each final layout, its
# equivalence proof, pin order and hand-off views, one layout after the other. The target fails if any part does,
# after running the rest. SIGNOFF_ARGS=--record renews runs/signoff.csv; run it with SIGNOFF_PARALLEL=1, since every
# run rewrites that file.
SIGNOFF_PARALLEL ?= 2
SIGNOFF_PARTS := release revb recovery grade spares tall revd revd-tall
REVB_VIEWS := build/revb/views
REVB_CHECKS := CHECK_DESIGN=$(REVB_DESIGN) NETLIST=$(REVB_FINAL_DIR)/$(FLOW_TOP).v DEF=$(REVB_FINAL_DIR)/$(FLOW_TOP).def \
	CHAIN_REPORT=$(REVB_CHAIN_REPORT) CHECK_DIR=build/checks/revb

signoff: $(FLOW_FINAL_GDS) $(REVB_FINAL_DIR)/$(FLOW_TOP).gds $(REC_FINAL_DIR)/$(FLOW_TOP).gds grade-final \
	spares-final tall-final revd-final revd-tall-final
	status=0; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_PARALLEL) -O $(addprefix signoff-run-,$(SIGNOFF_PARTS)) || status=1; \
	for part in $(SIGNOFF_PARTS); do $(MAKE) --no-print-directory signoff-checks-$$part || status=1; done; \
	exit $$status

$(addprefix signoff-,$(SIGNOFF_PARTS)): signoff-%:
	status=0; \
	$(MAKE) --no-print-directory signoff-run-$* || status=1; \
	$(MAKE) --no-print-directory signoff-checks-$* || status=1; \
	exit $$status

signoff-run-release: $(FLOW_FINAL_GDS)
	signoff run $(CONFIG) -j 8 --out build/signoff/full $(SIGNOFF_ARGS)

signoff-checks-release: $(FLOW_FINAL_GDS)
	status=0; \
	$(MAKE) --no-print-directory checks NETLIST=$(FLOW_FINAL_DIR)/$(FLOW_TOP).v DEF=$(FLOW_FINAL_DIR)/$(FLOW_TOP).def \
	    CHECK_DIR=build/checks/final || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

signoff-run-revb: $(REVB_FINAL_DIR)/$(FLOW_TOP).gds
	signoff run signoff/grimma_op_revb.toml -j 8 --out build/signoff/revb $(SIGNOFF_ARGS)

signoff-checks-revb: $(REVB_FINAL_DIR)/$(FLOW_TOP).gds
	status=0; \
	$(MAKE) --no-print-directory checks $(REVB_CHECKS) || status=1; \
	$(MAKE) --no-print-directory revb-equivalence || status=1; \
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_DEF=$(REVB_FINAL_DIR)/$(FLOW_TOP).def || status=1; \
	$(MAKE) --no-print-directory views VIEWS_DIR=$(REVB_VIEWS) VIEWS_SOURCE=$(REVB_FINAL_DIR) \
	    VIEWS_DATABASE=$(REVB_FINAL_DIR)/$(FLOW_TOP).odb || status=1; \
	exit $$status

# The recovered layout keeps the released die and pins, so utilization is held to the ceiling alone, and its pending
# row may not excuse it; the clock slew at every pin of the trees, which joined the layout figures after the release,
# is a listed miss. Its LEF must have the pins of revision B's.
REC_VIEWS := build/recovery/views
REC_CHECKS := CHECK_DESIGN=$(REVB_DESIGN) NETLIST=$(REC_FINAL_DIR)/$(FLOW_TOP).v DEF=$(REC_FINAL_DIR)/$(FLOW_TOP).def \
	CHAIN_REPORT=$(REC_CHAIN_REPORT) CHECK_DIR=build/checks/recovery FIGURES_UTILIZATION=ceiling \
	FIGURES_UNEXCUSED=utilization

signoff-run-recovery: $(REC_FINAL_DIR)/$(FLOW_TOP).gds
	signoff run signoff/grimma_op_revb_recovery.toml -j 8 --out build/signoff/recovery $(SIGNOFF_ARGS)

signoff-checks-recovery: $(REC_FINAL_DIR)/$(FLOW_TOP).gds
	status=0; \
	$(MAKE) --no-print-directory checks $(REC_CHECKS) || status=1; \
	$(MAKE) --no-print-directory recovery-equivalence || status=1; \
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_DEF=$(REC_FINAL_DIR)/$(FLOW_TOP).def || status=1; \
	$(MAKE) --no-print-directory views VIEWS_DIR=$(REC_VIEWS) VIEWS_SOURCE=$(REC_FINAL_DIR) \
	    VIEWS_DATABASE=$(REC_FINAL_DIR)/$(FLOW_TOP).odb || status=1; \
	python3 scripts/lef_pins.py $(REVB_VIEWS)/grimma_op.lef $(REC_VIEWS)/grimma_op.lef || status=1; \
	exit $$status

# The 900 MHz grade keeps release 1.2's die and pins: utilization is held to the ceiling alone, and its LEF must
# have release 1.2's pins
signoff-run-grade: grade-final
	signoff run signoff/grimma_op_900.toml -j 8 --out build/signoff/grade_900 $(SIGNOFF_ARGS)

signoff-checks-grade: grade-final
	status=0; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(MAKE) --no-print-directory grade-equivalence || status=1; \
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_DEF=$(GRADE_FINAL_DIR)/$(FLOW_TOP).def || status=1; \
	$(MAKE) --no-print-directory grade-views || status=1; \
	python3 scripts/lef_pins.py $(REC_VIEWS)/grimma_op.lef $(GRADE_VIEWS)/grimma_op.lef || status=1; \
	exit $$status

# The clock-branch ECO keeps release 1.2's die and pins, and is judged with no pending row at all: its LEF must have
# release 1.2's pins
signoff-run-clock-branch: $(CB_FINAL_DIR)/$(FLOW_TOP).gds
	signoff run signoff/grimma_op_revb_clock_branch.toml -j 8 --out build/signoff/clock_branch $(SIGNOFF_ARGS)

signoff-checks-clock-branch: $(CB_FINAL_DIR)/$(FLOW_TOP).gds
	status=0; \
	$(MAKE) --no-print-directory clock-branch-checks || status=1; \
	$(MAKE) --no-print-directory clock-branch-equivalence || status=1; \
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_DEF=$(CB_FINAL_DIR)/$(FLOW_TOP).def || status=1; \
	$(MAKE) --no-print-directory clock-branch-views || status=1; \
	python3 scripts/lef_pins.py $(REC_VIEWS)/grimma_op.lef $(CB_VIEWS)/grimma_op.lef || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final FINAL_DEF=$(CB_FINAL_DIR)/$(FLOW_TOP).def \
	    FINAL_CONFIGS=flow/config.mk || status=1; \
	exit $$status

# Release 1.5 keeps release 1.2's die and pins and is judged with no pending row at all: its LEF must have release
# 1.2's pins, and the floorplan check runs on its final layout
signoff-run-spares: spares-final
	signoff run signoff/grimma_op_revb_spares.toml -j 8 --out build/signoff/spares $(SIGNOFF_ARGS)

signoff-checks-spares: spares-final
	status=0; \
	$(MAKE) --no-print-directory spares-checks || status=1; \
	$(MAKE) --no-print-directory spares-equivalence || status=1; \
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_DEF=$(SPARES_FINAL_DIR)/$(FLOW_TOP).def || status=1; \
	$(MAKE) --no-print-directory spares-views || status=1; \
	python3 scripts/lef_pins.py $(REC_VIEWS)/grimma_op.lef $(SPARES_VIEWS)/grimma_op.lef || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final FINAL_DEF=$(SPARES_FINAL_DIR)/$(FLOW_TOP).def \
	    FINAL_CONFIGS="flow/config.mk flow/config_spares.mk" || status=1; \
	exit $$status

# Release 1.6 is revision C in metal on release 1.5: its own checks with the spares that the change took, the
# proof, release 1.2's pins and LEF, the floorplan check and the record of the masks that changed
signoff-run-revc-metal: revc-metal
	signoff run signoff/grimma_op_revc_metal.toml -j 8 --out build/signoff/revc_metal $(SIGNOFF_ARGS)

signoff-checks-revc-metal: revc-metal
	status=0; \
	$(MAKE) --no-print-directory revc-metal-checks || status=1; \
	$(MAKE) --no-print-directory revc-metal-equivalence || status=1; \
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_DEF=$(RM_FINAL_DIR)/$(FLOW_TOP).def || status=1; \
	$(MAKE) --no-print-directory revc-metal-views || status=1; \
	python3 scripts/lef_pins.py $(REC_VIEWS)/grimma_op.lef $(RM_VIEWS)/grimma_op.lef || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final FINAL_DEF=$(RM_FINAL_DIR)/$(FLOW_TOP).def \
	    FINAL_CONFIGS="flow/config.mk flow/config_spares.mk" || status=1; \
	$(MAKE) --no-print-directory revc-metal-masks || status=1; \
	exit $$status

# Release 1.7 is revision C laid out anew in the tall outline: its own checks, the proof, its pin order file, views,
# the floorplan check against the tall outline and the drop at the eight bump phases
signoff-run-tall: tall-final
	signoff run signoff/grimma_op_revc_tall.toml -j 8 --out build/signoff/tall $(SIGNOFF_ARGS)

signoff-checks-tall: tall-final
	status=0; \
	$(MAKE) --no-print-directory tall-checks || status=1; \
	$(MAKE) --no-print-directory tall-equivalence || status=1; \
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_DEF=$(TALL_FINAL_DIR)/$(FLOW_TOP).def \
	    PIN_ORDER_FILE=$(TALL_PIN_ORDER) || status=1; \
	$(MAKE) --no-print-directory tall-views || status=1; \
	$(MAKE) --no-print-directory tall-check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory tall-ir-phases || status=1; \
	$(MAKE) --no-print-directory tall-check-bumps || status=1; \
	exit $$status

# Release 1.8 is revision D in release 1.2's die and pins with release 1.5's flow: its own checks with revision C's
# registers, the proof, release 1.2's pin order and LEF pins, and the floorplan check
signoff-run-revd: revd-final
	signoff run signoff/grimma_op_revd.toml -j 8 --out build/signoff/revd $(SIGNOFF_ARGS)

signoff-checks-revd: revd-final
	status=0; \
	$(MAKE) --no-print-directory revd-checks || status=1; \
	$(MAKE) --no-print-directory revd-equivalence || status=1; \
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_DEF=$(REVD_WIDE_FINAL_DIR)/$(FLOW_TOP).def || status=1; \
	$(MAKE) --no-print-directory revd-views || status=1; \
	python3 scripts/lef_pins.py $(REC_VIEWS)/grimma_op.lef $(REVD_WIDE_VIEWS)/grimma_op.lef || status=1; \
	$(MAKE) --no-print-directory revd-check-floorplan-final || status=1; \
	exit $$status

# Release 1.9 is revision D in the tall outline with release 1.7's flow: the same checks as release 1.7's
signoff-run-revd-tall: revd-tall-final
	signoff run signoff/grimma_op_revd_tall.toml -j 8 --out build/signoff/revd_tall $(SIGNOFF_ARGS)

signoff-checks-revd-tall: revd-tall-final
	status=0; \
	$(MAKE) --no-print-directory revd-tall-checks || status=1; \
	$(MAKE) --no-print-directory revd-tall-equivalence || status=1; \
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_DEF=$(REVD_TALL_FINAL_DIR)/$(FLOW_TOP).def \
	    PIN_ORDER_FILE=$(TALL_PIN_ORDER) || status=1; \
	$(MAKE) --no-print-directory revd-tall-views || status=1; \
	$(MAKE) --no-print-directory revd-tall-check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory revd-tall-ir-phases || status=1; \
	$(MAKE) --no-print-directory revd-tall-check-bumps || status=1; \
	exit $$status

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_PARTS)) $(addprefix signoff-run-,$(SIGNOFF_PARTS)) \
	$(addprefix signoff-checks-,$(SIGNOFF_PARTS))

# sign-off groups on the sources alone
check-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/function

# Revision B's and revision D's benches on their patched sources, revision D's stuck-cell run, and the configurations
# of the recovery, the 900 MHz grade, releases 1.5 and 1.7 and revision D's tall layout against the lock. Where no lock
# is at hand the lock check has nothing to judge, so each run judges the sources' design check too.
check-revisions: revb-sources revc-sources revd-sources
	signoff run signoff/grimma_op_revb.toml --only lock,design,bench -j 8 --out build/signoff/function_revb
	signoff run signoff/grimma_op_revb_recovery.toml --only lock,design -j 8 --out build/signoff/lock_recovery
	signoff run signoff/grimma_op_900.toml --only lock,design -j 8 --out build/signoff/lock_900
	signoff run signoff/grimma_op_revb_spares.toml --only lock,design -j 8 --out build/signoff/lock_spares
	signoff run signoff/grimma_op_revc_tall.toml --only lock,design -j 8 --out build/signoff/lock_tall
	signoff run signoff/grimma_op_revd.toml --only lock,design,bench -j 8 --out build/signoff/function_revd
	signoff run signoff/grimma_op_revd_tall.toml --only lock,design -j 8 --out build/signoff/lock_revd_tall
	$(MAKE) --no-print-directory revd-stuck-cells

# constraints and taps of the placed design in every mode and corner
early: $(FLOW_PLACED_DEF)
	signoff run $(CONFIG) --early $(FLOW_PLACED_DEF) --out build/signoff/early

# The equivalence check in CI, with five minutes to answer. Anything but a proof fails CI.
equivalence-ci:
	$(MAKE) --no-print-directory equivalence FLOW_EQUIVALENCE_SECONDS=300

# The 900 MHz grade's constraints and taps on its placed design
grade-early: grade-place
	signoff run signoff/grimma_op_900.toml --early $(GRADE_FLOW)/place/$(FLOW_TOP).def --out build/signoff/early_900

# Release 1.7's and release 1.9's constraints and taps on their placed designs
tall-early: tall-place
	signoff run signoff/grimma_op_revc_tall.toml --early $(TALL_FLOW)/place/$(FLOW_TOP).def --out build/signoff/early_tall

revd-tall-early: revd-tall-place
	signoff run signoff/grimma_op_revd_tall.toml --early $(REVD_TALL_FLOW)/place/$(FLOW_TOP).def --out build/signoff/early_revd_tall

# What CI runs: the patched sources first, then five groups side by side, each in order. The groups share no build
# folder, and the sources they hash are made before them.
CI_PARALLEL ?= 3
CI_GROUPS := ci-function ci-revisions ci-release ci-grade ci-revd-tall

ci: revb-sources revc-sources revd-sources
	$(MAKE) --no-print-directory -j$(CI_PARALLEL) -O $(CI_GROUPS)

ci-function:
	$(MAKE) --no-print-directory -j1 check-function

ci-revisions:
	$(MAKE) --no-print-directory -j1 check-revisions

ci-release:
	$(MAKE) --no-print-directory -j1 place equivalence-ci check-floorplan early checks

ci-grade:
	$(MAKE) --no-print-directory -j1 grade-place grade-check-floorplan grade-early

ci-revd-tall:
	$(MAKE) --no-print-directory -j1 revd-tall-place revd-tall-check-floorplan revd-tall-early

.PHONY: help check-function check-revisions early ci $(CI_GROUPS) equivalence-ci grade-early tall-early revd-tall-early

# the README's picture: the routed design's cells, macros, regions and pins, without its wires
doc/layout.png: flow/image.py
	FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLOW_DEF=build/flow/final/grimma_op.def FLOW_IMAGE=$@ \
	    FLOW_IMAGE_SIZE=800x500 klayout -zz -r flow/image.py

# the same picture of release 1.2, the recovered layout
doc/layout_release_1_2.png: flow/image.py
	FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLOW_DEF=build/recovery/flow/final/grimma_op.def FLOW_IMAGE=$@ \
	    FLOW_IMAGE_SIZE=800x500 klayout -zz -r flow/image.py

# the same picture of release 1.3, the 900 MHz grade
doc/layout_release_1_3.png: flow/image.py
	FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLOW_DEF=build/grade_900/flow/final/grimma_op.def FLOW_IMAGE=$@ \
	    FLOW_IMAGE_SIZE=800x500 klayout -zz -r flow/image.py

# the same picture of release 1.5, with its spare islands
doc/layout_release_1_5.png: flow/image.py
	FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLOW_DEF=build/spares/flow/final/grimma_op.def FLOW_IMAGE=$@ \
	    FLOW_IMAGE_SIZE=800x500 klayout -zz -r flow/image.py

# the same picture of release 1.6, with the nets that revision C's metal change routed again
doc/layout_release_1_6.png: flow/image.py eco/revc_masks.py
	python3 eco/revc_masks.py --nets build/spares/flow/final/grimma_op.def build/revc_metal/flow/final/grimma_op.def \
	    > build/revc_metal/changed_nets.txt
	FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLOW_DEF=build/revc_metal/flow/final/grimma_op.def FLOW_IMAGE=$@ \
	    FLOW_IMAGE_SIZE=800x500 FLOW_MARK_NETS=build/revc_metal/changed_nets.txt klayout -zz -r flow/image.py

# the same picture of release 1.4, the clock-branch ECO
doc/layout_release_1_4.png: flow/image.py
	FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLOW_DEF=build/clock_branch/flow/final/grimma_op.def FLOW_IMAGE=$@ \
	    FLOW_IMAGE_SIZE=800x500 klayout -zz -r flow/image.py

# the same picture of release 1.7, the tall outline
doc/layout_release_1_7.png: flow/image.py
	FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLOW_DEF=build/tall/flow/final/grimma_op.def FLOW_IMAGE=$@ \
	    FLOW_IMAGE_SIZE=500x800 klayout -zz -r flow/image.py

# the same pictures of releases 1.8 and 1.9, revision D in the wide and the tall outline
doc/layout_release_1_8.png: flow/image.py
	FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLOW_DEF=build/revd_wide/flow/final/grimma_op.def FLOW_IMAGE=$@ \
	    FLOW_IMAGE_SIZE=800x500 klayout -zz -r flow/image.py

doc/layout_release_1_9.png: flow/image.py
	FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLOW_DEF=build/revd_tall/flow/final/grimma_op.def FLOW_IMAGE=$@ \
	    FLOW_IMAGE_SIZE=500x800 klayout -zz -r flow/image.py
