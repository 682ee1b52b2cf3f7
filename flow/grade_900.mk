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

GRADE_SETTINGS = FLOW_DIR=$(GRADE_FLOW) \
	FLOW_CONFIG=$(CURDIR)/flow/config_900.mk \
	FLOW_CONFIGS="flow/config.mk flow/config_900.mk" \
	FLOW_SOURCES="$(REVB_SOURCES)" \
	FLOW_CONSTRAINTS=$(GRADE_CONSTRAINTS) \
	FLOW_REPAIR_DONT_USE="$(GRADE_REPAIR_DONT_USE)"

GRADE_STAGES := synth floorplan place cts grt route final equivalence check-floorplan place-image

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
