# Release 1.5: revision B's sources through the whole flow at 1.25 ns in build/spares, with release 1.2's constraints,
# die and pins and the settings of flow/config_spares.mk over release 1.0's. Each spares-STAGE target runs the flow's
# STAGE target with release 1.5's folder, sources, constraints and settings, so every stage keeps its own hash, and
# release 1.0's and the grade's databases stay as they are.

SPARES_DIR := build/spares
SPARES_FLOW := $(CURDIR)/$(SPARES_DIR)/flow
SPARES_PINS_DEF := $(REC_FINAL_DIR)/$(FLOW_TOP).def

# The routed ECO gives every end under 8 ps of hold slack a delay cell, where the grade's takes 3 ps: release 1.5
# keeps at least 5 ps at FF, and sign-off's timing of the pass-through ports came out 1.7 ps under the flow's on
# release 1.5's first signed-off layout (+4.6 ps against +6.3 ps, run spares-2)
SPARES_ROUTED_HOLD_PS := 8

SPARES_SETTINGS = FLOW_DIR=$(SPARES_FLOW) \
	FLOW_ROUTED_ECO=grade_routed_eco \
	FLOW_ROUTED_ECO_FILES="$(GRADE_ECO_FILES)" \
	FLOW_ROUTED_ECO_SETTINGS="keep_hold_ps=$(SPARES_ROUTED_HOLD_PS)" \
	REC_KEEP_HOLD_PS=$(SPARES_ROUTED_HOLD_PS) \
	FLOW_CONFIG=$(CURDIR)/flow/config_spares.mk \
	FLOW_CONFIGS="flow/config.mk flow/config_spares.mk" \
	FLOW_SOURCES="$(REVB_SOURCES)" \
	FLOW_REPAIR_DONT_USE="$(GRADE_REPAIR_DONT_USE)" \
	FLOW_CTS_SLEW=$(GRADE_CTS_SLEW) \
	FLOW_FLOORPLAN_EXTRA="flow/pins_from_layout.tcl $(SPARES_PINS_DEF)" \
	FLOW_PLACE_EXTRA="flow/spares_post_global_place.tcl flow/spare_islands.tcl" \
	PINS_LAYOUT_DEF=$(SPARES_PINS_DEF)

SPARES_STAGES := synth floorplan place cts grt route final check-floorplan place-image

$(addprefix spares-,$(SPARES_STAGES)): spares-%: $(REVB_DESIGN) $(SPARES_PINS_DEF)
	$(MAKE) --no-print-directory $(SPARES_SETTINGS) $*

.PHONY: $(addprefix spares-,$(SPARES_STAGES))

# The project's checks on release 1.5's final layout: utilization against the ceiling, clock slew and both lead
# bounds with no pending row, and the spare islands. The chains are those that the clock tree stage stitched again.
SPARES_FINAL_DIR := $(SPARES_FLOW)/final
SPARES_CHAIN_REPORT := $(SPARES_FLOW)/reports/asap7/$(FLOW_TOP)/base/4_scan_chains.rpt
SPARES_CHECKS = CHECK_DESIGN=$(REVB_DESIGN) NETLIST=$(SPARES_FINAL_DIR)/$(FLOW_TOP).v DEF=$(SPARES_FINAL_DIR)/$(FLOW_TOP).def \
	CHAIN_REPORT=$(SPARES_CHAIN_REPORT) CHECK_DIR=build/checks/spares FIGURES_UTILIZATION=ceiling FIGURES_PENDING= \
	FIGURES_SPARES=24 'FIGURES_LEAD_BOUNDS=ss_max 55 ff_min 20'

spares-checks: $(REVB_DESIGN)
	$(MAKE) --no-print-directory checks $(SPARES_CHECKS)

# Equivalence of release 1.5's final netlist with revision B's RTL
spares-equivalence: $(REVB_DESIGN)
	$(MAKE) --no-print-directory $(SPARES_SETTINGS) FLOW_PLACED_NETLIST=$(SPARES_FINAL_DIR)/$(FLOW_TOP).v equivalence

# Release 1.5's hand-off views, from its final layout and release 1.2's constraints
SPARES_VIEWS := build/spares/views

spares-views: $(REVB_DESIGN)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(SPARES_VIEWS) VIEWS_SOURCE=$(SPARES_FINAL_DIR) \
	    VIEWS_DATABASE=$(SPARES_FLOW)/results/asap7/$(FLOW_TOP)/base/6_final.odb

.PHONY: spares-checks spares-equivalence spares-views
