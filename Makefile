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
	@echo "make signoff    the whole sign-off run on the routed design, the project's checks and the hand-off views"
	@echo "make views      hand-off views of the routed block in build/views, each read back"
	@echo "make pin-order PIN_ORDER_RUN=NAME   the pin order file doc/pin_order.csv from the routed layout"

include tools/sim.mk
include flow/flow.mk
-include model/model.mk
include scripts/checks.mk
include scripts/pins.mk
include scripts/views.mk

# sign-off groups on the sources alone
check-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/function

# constraints and taps of the placed design in every mode and corner
early: $(FLOW_PLACED_DEF)
	signoff run $(CONFIG) --early $(FLOW_PLACED_DEF) --out build/signoff/early

# The equivalence check in CI, with five minutes to answer. Anything but a proof fails CI.
equivalence-ci:
	$(MAKE) --no-print-directory equivalence FLOW_EQUIVALENCE_SECONDS=300

# what CI runs, in order of cost
ci: check-function place equivalence-ci check-floorplan early checks

.PHONY: help check-function early ci equivalence-ci

# the README's picture: the routed design's cells, macros, regions and pins, without its wires
doc/layout.png: flow/image.py
	FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLOW_DEF=build/flow/final/grimma_op.def FLOW_IMAGE=$@ \
	    FLOW_IMAGE_SIZE=800x500 klayout -zz -r flow/image.py
