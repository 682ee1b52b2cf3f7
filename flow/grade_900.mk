# The 900 MHz grade: revision B's sources through the whole flow at 1.111 ns in build/grade_900, with the settings of
# flow/config_900.mk over release 1.0's. Each grade-STAGE target runs the flow's STAGE target with the grade's
# folder, sources, constraints and settings, so every stage keeps its own hash as in the release flow.

GRADE_DIR := build/grade_900
GRADE_FLOW := $(CURDIR)/$(GRADE_DIR)/flow
GRADE_CONSTRAINTS := $(CURDIR)/constraints/flow_900.sdc

# From the clock tree on, the kit's delay cells HB1xp67 to HB4xp67 are let out of the bar on the xp cells, for hold
# repair. Before the tree they stay barred, so that setup repair does not take them for buffers.
GRADE_REPAIR_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
	X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The routed ECO: every end left under 3 ps of hold slack on the routed layout, timed one corner at a time on the
# router's extraction, gets a delay cell before it, round after round (specification, section Hold repair). It is the
# recovery's stage with an empty plan, so no cell of the routed layout is taken out or changed.
GRADE_ECO_DIR = $(FLOW_DIR)/eco
GRADE_ECO_FILES := eco/recover.tcl eco/eco_procs.tcl eco/recovery_timing.tcl eco/recovery.mk flow/scan.tcl flow/slack.tcl \
	tools/eco_tools.mk

define grade_routed_eco
	$(call flow_clock_start,eco)
	mkdir -p $(GRADE_ECO_DIR)
	mv $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_before_eco.odb
	echo "# no hold buffer is taken out or changed: the routed check alone adds delay cells" > $(GRADE_ECO_DIR)/plan.txt
	RECOVERY_START=5_route_before_eco.odb RECOVERY_PLAN=$(GRADE_ECO_DIR)/plan.txt RECOVERY_REPORTS=$(GRADE_ECO_DIR) \
	RECOVERY_REPORT=$(GRADE_ECO_DIR)/routed_eco.rpt RECOVERY_CHAIN_REPORT=$(GRADE_ECO_DIR)/chains.rpt \
	RECOVERY_KEEP_HOLD=$(REC_KEEP_HOLD_PS) RECOVERY_DELAY_CELL=$(REC_DELAY_CELL) RECOVERY_EXTRACT_ARGS="$(RECOVERY_EXTRACT_ARGS)" \
	RECOVERY_TIMING_SCRIPT=$(CURDIR)/eco/recovery_timing.tcl \
	    $(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_REPAIR_DONT_USE)" NUM_CORES=$(FLOW_LAYOUT_THREADS) run \
	    RUN_SCRIPT=$(CURDIR)/eco/recover.tcl RUN_LOG_NAME_STEM=5_routed_eco \
	    > /dev/null 2>&1 || { tail -n 30 $(FLOW_LOGS)/5_routed_eco.log; exit 1; }
	test -f $(FLOW_RESULTS)/5_route.odb
	cp $(GRADE_ECO_DIR)/5_route_drc.rpt $(FLOW_REPORTS)/5_route_drc.rpt
	cat $(GRADE_ECO_DIR)/routed_eco.rpt
	$(call flow_clock_stop,eco)
endef

GRADE_SETTINGS = FLOW_DIR=$(GRADE_FLOW) \
	FLOW_ROUTED_ECO=grade_routed_eco \
	FLOW_ROUTED_ECO_FILES="$(GRADE_ECO_FILES)" \
	FLOW_CONFIG=$(CURDIR)/flow/config_900.mk \
	FLOW_CONFIGS="flow/config.mk flow/config_900.mk" \
	FLOW_SOURCES="$(REVB_SOURCES)" \
	FLOW_CONSTRAINTS=$(GRADE_CONSTRAINTS) \
	FLOW_REPAIR_DONT_USE="$(GRADE_REPAIR_DONT_USE)" \
	FLOW_CTS_SLEW=$(GRADE_CTS_SLEW)

# The tree's register clock pins aim at 30 ps in place of the libraries' 37.5 ps, which also keeps the trunk's edges
# under the specification's 60 ps: at 37.5 ps, nine inputs of the tree's fourth level reached 60.4 to 72.0 ps on the
# routed layout (runs speed-5 and speed-6)
GRADE_CTS_SLEW := 30

GRADE_STAGES := synth floorplan place cts grt route final check-floorplan place-image

$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(REVB_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) $*

.PHONY: $(addprefix grade-,$(GRADE_STAGES))

# The project's checks on the grade's final layout. The chains are those that the clock tree stage stitched again.
GRADE_FINAL_DIR := $(GRADE_FLOW)/final
GRADE_CHAIN_REPORT := $(GRADE_FLOW)/reports/asap7/$(FLOW_TOP)/base/4_scan_chains.rpt
GRADE_CHECKS = CHECK_DESIGN=$(REVB_DESIGN) NETLIST=$(GRADE_FINAL_DIR)/$(FLOW_TOP).v DEF=$(GRADE_FINAL_DIR)/$(FLOW_TOP).def \
	CHAIN_REPORT=$(GRADE_CHAIN_REPORT) CHECK_DIR=build/checks/grade_900 CHECK_CORE_PERIOD_NS=1.111 \
	FIGURES_SDC=constraints/func_900.sdc FIGURES_UTILIZATION=ceiling FIGURES_PENDING=

grade-checks: $(REVB_DESIGN)
	$(MAKE) --no-print-directory checks $(GRADE_CHECKS)

.PHONY: grade-checks

# Equivalence of the grade's final netlist with revision B's RTL
grade-equivalence: $(REVB_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) FLOW_PLACED_NETLIST=$(GRADE_FINAL_DIR)/$(FLOW_TOP).v equivalence

# The grade's hand-off views, from its final layout and its own constraints
GRADE_VIEWS := build/grade_900/views

grade-views: $(REVB_DESIGN)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(GRADE_VIEWS) VIEWS_SOURCE=$(GRADE_FINAL_DIR) \
	    VIEWS_DATABASE=$(GRADE_FLOW)/results/asap7/$(FLOW_TOP)/base/6_final.odb VIEWS_SDC_SUFFIX=_900

.PHONY: grade-equivalence grade-views
