# Release 1.7: revision C's sources through the whole flow at 1.25 ns in build/tall, with release 1.2's constraints,
# the tall die and its own pins, and the settings of flow/config_tall.mk over release 1.5's. Each tall-STAGE target
# runs the flow's STAGE target with release 1.7's folder, sources and settings, so every stage keeps its own hash.

TALL_DIR := build/tall
TALL_FLOW := $(CURDIR)/$(TALL_DIR)/flow
REVC_SOURCES := $(addprefix $(REVC_DIR)/rtl/,$(notdir $(FLOW_SOURCES)))
TALL_PIN_ORDER := doc/pin_order_tall.csv

# The tree builder's skew bound for the tall tree (tools/flow_tools.mk)
TALL_CTS_SKEW := 25

TALL_SETTINGS = FLOW_DIR=$(TALL_FLOW) \
	FLOW_ROUTED_ECO=grade_routed_eco \
	FLOW_ROUTED_ECO_FILES="$(GRADE_ECO_FILES)" \
	FLOW_ROUTED_ECO_SETTINGS="keep_hold_ps=$(SPARES_ROUTED_HOLD_PS)" \
	REC_KEEP_HOLD_PS=$(SPARES_ROUTED_HOLD_PS) \
	FLOW_CONFIG=$(CURDIR)/flow/config_tall.mk \
	FLOW_CONFIGS="flow/config.mk flow/config_spares.mk flow/config_tall.mk" \
	FLOW_SOURCES="$(REVC_SOURCES)" \
	FLOW_REPAIR_DONT_USE="$(GRADE_REPAIR_DONT_USE)" \
	FLOW_CTS_SLEW=$(GRADE_CTS_SLEW) \
	FLOW_CTS_SKEW=$(TALL_CTS_SKEW) \
	FLOW_FLOORPLAN_EXTRA="flow/pins_tall.tcl flow/floorplan_tall.tcl" \
	FLOW_PLACE_EXTRA="flow/tall_post_global_place.tcl flow/spares_post_global_place.tcl flow/spare_islands.tcl" \
	FLOW_OUTLINE=tall \
	FLOW_PIN_ORDER=$(CURDIR)/$(TALL_PIN_ORDER)

TALL_STAGES := synth floorplan place cts grt route final check-floorplan place-image

$(addprefix tall-,$(TALL_STAGES)): tall-%: $(REVC_DESIGN)
	$(MAKE) --no-print-directory $(TALL_SETTINGS) $*

.PHONY: $(addprefix tall-,$(TALL_STAGES))

# The floorplan check on release 1.7's final layout, against the tall outline and its own pin order
TALL_FINAL_DIR := $(TALL_FLOW)/final
TALL_CONFIGS := flow/config.mk flow/config_spares.mk flow/config_tall.mk

tall-check-floorplan-final:
	$(MAKE) --no-print-directory check-floorplan-final FINAL_DEF=$(TALL_FINAL_DIR)/$(FLOW_TOP).def \
	    FINAL_CONFIGS="$(TALL_CONFIGS)" FLOW_OUTLINE=tall FLOW_PIN_ORDER=$(CURDIR)/$(TALL_PIN_ORDER)

# The project's checks on release 1.7's final layout: utilization against the ceiling, as for a die that this layout
# did not size, clock slew and both lead bounds with no pending row, the spare islands and revision C's registers.
# The chains are those that the clock tree stage stitched again.
TALL_CHAIN_REPORT := $(TALL_FLOW)/reports/asap7/$(FLOW_TOP)/base/4_scan_chains.rpt
TALL_CHECKS = CHECK_DESIGN=$(REVC_DESIGN) NETLIST=$(TALL_FINAL_DIR)/$(FLOW_TOP).v DEF=$(TALL_FINAL_DIR)/$(FLOW_TOP).def \
	CHAIN_REPORT=$(TALL_CHAIN_REPORT) CHECK_DIR=build/checks/tall FIGURES_UTILIZATION=ceiling FIGURES_PENDING= \
	FIGURES_OUTLINE=tall FIGURES_SPARES=24 'FIGURES_LEAD_BOUNDS=ss_max 55 ff_min 20'

tall-checks: $(REVC_DESIGN)
	$(MAKE) --no-print-directory checks check-revision $(TALL_CHECKS)

# Equivalence of release 1.7's final netlist with revision C's RTL
tall-equivalence: $(REVC_DESIGN)
	$(MAKE) --no-print-directory $(TALL_SETTINGS) FLOW_PLACED_NETLIST=$(TALL_FINAL_DIR)/$(FLOW_TOP).v equivalence

# Release 1.7's hand-off views, from its final layout and release 1.2's constraints, with the tall outline
TALL_VIEWS := build/tall/views

tall-views: $(REVC_DESIGN)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(TALL_VIEWS) VIEWS_SOURCE=$(TALL_FINAL_DIR) \
	    VIEWS_DATABASE=$(TALL_FLOW)/results/asap7/$(FLOW_TOP)/base/6_final.odb VIEWS_OUTLINE="103.680 x 165.888"

# The pin order file of the tall outline, from the routed layout of a recorded run
tall-pin-order:
	$(MAKE) --no-print-directory pin-order PIN_ORDER_DEF=$(TALL_DIR)/flow/final/$(FLOW_TOP).def PIN_ORDER_FILE=$(TALL_PIN_ORDER)

.PHONY: tall-check-floorplan-final tall-checks tall-equivalence tall-views tall-pin-order

# Setup slack of every crossbar port at SS on the clock tree's or global route's database (review row TL-03), in
# build/tall/flow/reports: make tall-port-slack PORT_SLACK_STAGE=4_cts
PORT_SLACK_STAGE ?= 4_cts
PORT_SLACK_PARASITICS = $(if $(filter 4_cts,$(PORT_SLACK_STAGE)),-placement,-global_routing)

tall-port-slack:
	$(MAKE) --no-print-directory $(TALL_SETTINGS) port-slack PORT_SLACK_STAGE=$(PORT_SLACK_STAGE)

port-slack:
	PORT_SLACK_STAGE=$(PORT_SLACK_STAGE) PORT_SLACK_PARASITICS=$(PORT_SLACK_PARASITICS) \
	PORT_SLACK_REPORT=$(FLOW_REPORTS)/$(PORT_SLACK_STAGE)_crossbar_ports.rpt \
	    $(FLOW_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/scripts/port_slack.tcl RUN_LOG_NAME_STEM=$(PORT_SLACK_STAGE)_port_slack \
	    > /dev/null 2>&1 || { tail -n 20 $(FLOW_LOGS)/$(PORT_SLACK_STAGE)_port_slack.log; exit 1; }
	sort -k3 -n $(FLOW_REPORTS)/$(PORT_SLACK_STAGE)_crossbar_ports.rpt | head -n 5

.PHONY: tall-port-slack port-slack

# The drop at the eight bump phases of eight abutted slices, at 1.25 times the workload's power (review row TL-02),
# with sign-off's own setup: each register file's Liberty power and the specification's 1.5 mW on top, and sign-off's
# M8 and M9 resistance. With the specification's 1.5 mW alone, phase 0 read 1.07% where sign-off read 2.50% at the
# west grant queue (run tall-1).
TALL_IR_DIR ?= build/tall/ir
TALL_IR_SETTINGS = IR_DIR=$(TALL_IR_DIR) IR_MACRO_ADD=1 IR_M8_M9_RESISTANCE=0.01 IR_DEF=$(TALL_FINAL_DIR)/$(FLOW_TOP).def IR_SPEF=$(TALL_FINAL_DIR)/$(FLOW_TOP).spef \
	IR_NETLIST=$(TALL_FINAL_DIR)/$(FLOW_TOP).v IR_DESIGN=$(REVC_DESIGN) IR_SOURCES_CONFIG=signoff/grimma_op_bumps_tall.toml \
	CHECK_DIR=build/checks/tall_ir

tall-ir-phases: $(REVC_DESIGN)
	$(MAKE) --no-print-directory -j4 ir-phases $(TALL_IR_SETTINGS)

# Sign-off's feed points must be those of the final layout's M9 straps at phase 0
tall-check-bumps:
	@test -f $(TALL_FINAL_DIR)/$(FLOW_TOP).def || { echo "FAIL tall-check-bumps: no final DEF"; exit 1; }
	@mkdir -p build/checks
	python3 scripts/bumps.py $(TALL_FINAL_DIR)/$(FLOW_TOP).def --centre-row | grep '^sources' > build/checks/bumps_tall.txt
	@if diff <(grep '^sources' signoff/grimma_op_bumps_tall.toml) build/checks/bumps_tall.txt > /dev/null; then \
	    echo "PASS tall-check-bumps: signoff/grimma_op_bumps_tall.toml holds the final layout's feed points"; \
	else echo "FAIL tall-check-bumps: signoff/grimma_op_bumps_tall.toml differs from the final layout's feed points"; exit 1; fi

.PHONY: tall-ir-phases tall-check-bumps
