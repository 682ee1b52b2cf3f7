# Releases 1.8 and 1.9: revision D laid out anew with the flows of releases 1.5 and 1.7, in release 1.2's die and pins
# (build/revd_wide) and in the tall outline (build/revd_tall). Each revd-STAGE and revd-tall-STAGE target runs the
# flow's STAGE target with that release's folder and revision D's sources over the settings of its flow.

REVD_SOURCES := $(addprefix $(REVD_DIR)/rtl/,$(notdir $(FLOW_SOURCES)))

REVD_WIDE_DIR := build/revd_wide
REVD_WIDE_FLOW := $(CURDIR)/$(REVD_WIDE_DIR)/flow
REVD_WIDE_FINAL_DIR := $(REVD_WIDE_FLOW)/final
REVD_WIDE_CONFIGS := flow/config.mk flow/config_spares.mk flow/config_revd.mk
REVD_WIDE_SETTINGS = $(SPARES_SETTINGS) FLOW_DIR=$(REVD_WIDE_FLOW) FLOW_SOURCES="$(REVD_SOURCES)" \
	FLOW_CONFIG=$(CURDIR)/flow/config_revd.mk FLOW_CONFIGS="$(REVD_WIDE_CONFIGS)"

REVD_TALL_DIR := build/revd_tall
REVD_TALL_FLOW := $(CURDIR)/$(REVD_TALL_DIR)/flow
REVD_TALL_FINAL_DIR := $(REVD_TALL_FLOW)/final
# The tree builder aims the tall tree's register clock pins at 25 ps in place of 30 ps: on release 1.7's settings the
# gated tracker lines' subtrees, three levels of BUFx4 to BUFx8 under each clock gate, reached 53 to 63 ps edges and
# left 41.7 ps of skew at SS between their registers and the earliest ungated ones (run revd-2)
REVD_TALL_CTS_SLEW := 25
REVD_TALL_SETTINGS = $(TALL_SETTINGS) FLOW_DIR=$(REVD_TALL_FLOW) FLOW_SOURCES="$(REVD_SOURCES)" \
	FLOW_CTS_SLEW=$(REVD_TALL_CTS_SLEW)

$(addprefix revd-,$(SPARES_STAGES)): revd-%: $(REVD_DESIGN) $(SPARES_PINS_DEF)
	$(MAKE) --no-print-directory $(REVD_WIDE_SETTINGS) $*

$(addprefix revd-tall-,$(TALL_STAGES)): revd-tall-%: $(REVD_DESIGN)
	$(MAKE) --no-print-directory $(REVD_TALL_SETTINGS) $*

.PHONY: $(addprefix revd-,$(SPARES_STAGES)) $(addprefix revd-tall-,$(TALL_STAGES))

# The project's checks on each final layout, as for releases 1.5 and 1.7, with revision C's registers, which
# revision D keeps. The pending list excuses only the rows that name these releases: the core_clk skew of both and
# the clock slew of release 1.9.
REVD_WIDE_CHECKS = CHECK_DESIGN=$(REVD_DESIGN) NETLIST=$(REVD_WIDE_FINAL_DIR)/$(FLOW_TOP).v \
	DEF=$(REVD_WIDE_FINAL_DIR)/$(FLOW_TOP).def CHAIN_REPORT=$(REVD_WIDE_FLOW)/reports/asap7/$(FLOW_TOP)/base/4_scan_chains.rpt \
	CHECK_DIR=build/checks/revd_wide FIGURES_UTILIZATION=ceiling FIGURES_SPARES=24 'FIGURES_LEAD_BOUNDS=ss_max 55 ff_min 20' \
	FIGURES_UNEXCUSED=utilization,clock_slew,lead_window_ss,lead_window_ff
REVD_TALL_CHECKS = CHECK_DESIGN=$(REVD_DESIGN) NETLIST=$(REVD_TALL_FINAL_DIR)/$(FLOW_TOP).v \
	DEF=$(REVD_TALL_FINAL_DIR)/$(FLOW_TOP).def CHAIN_REPORT=$(REVD_TALL_FLOW)/reports/asap7/$(FLOW_TOP)/base/4_scan_chains.rpt \
	CHECK_DIR=build/checks/revd_tall FIGURES_UTILIZATION=ceiling FIGURES_OUTLINE=tall FIGURES_SPARES=24 \
	'FIGURES_LEAD_BOUNDS=ss_max 55 ff_min 20' FIGURES_UNEXCUSED=utilization,lead_window_ss,lead_window_ff

revd-checks: $(REVD_DESIGN)
	$(MAKE) --no-print-directory checks check-revision $(REVD_WIDE_CHECKS)

revd-tall-checks: $(REVD_DESIGN)
	$(MAKE) --no-print-directory checks check-revision $(REVD_TALL_CHECKS)

# Equivalence of each final netlist with revision D's RTL
revd-equivalence: $(REVD_DESIGN)
	$(MAKE) --no-print-directory $(REVD_WIDE_SETTINGS) FLOW_PLACED_NETLIST=$(REVD_WIDE_FINAL_DIR)/$(FLOW_TOP).v equivalence

revd-tall-equivalence: $(REVD_DESIGN)
	$(MAKE) --no-print-directory $(REVD_TALL_SETTINGS) FLOW_PLACED_NETLIST=$(REVD_TALL_FINAL_DIR)/$(FLOW_TOP).v equivalence

# Hand-off views
REVD_WIDE_VIEWS := build/revd_wide/views
REVD_TALL_VIEWS := build/revd_tall/views

revd-views: $(REVD_DESIGN)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(REVD_WIDE_VIEWS) VIEWS_SOURCE=$(REVD_WIDE_FINAL_DIR) \
	    VIEWS_DATABASE=$(REVD_WIDE_FLOW)/results/asap7/$(FLOW_TOP)/base/6_final.odb

revd-tall-views: $(REVD_DESIGN)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(REVD_TALL_VIEWS) VIEWS_SOURCE=$(REVD_TALL_FINAL_DIR) \
	    VIEWS_DATABASE=$(REVD_TALL_FLOW)/results/asap7/$(FLOW_TOP)/base/6_final.odb VIEWS_OUTLINE="103.680 x 165.888"

# Floorplan checks of the final layouts, against release 1.2's outline and pin order and against the tall ones
revd-check-floorplan-final:
	$(MAKE) --no-print-directory check-floorplan-final FINAL_DEF=$(REVD_WIDE_FINAL_DIR)/$(FLOW_TOP).def \
	    FINAL_CONFIGS="$(REVD_WIDE_CONFIGS)"

revd-tall-check-floorplan-final:
	$(MAKE) --no-print-directory check-floorplan-final FINAL_DEF=$(REVD_TALL_FINAL_DIR)/$(FLOW_TOP).def \
	    FINAL_CONFIGS="$(TALL_CONFIGS)" FLOW_OUTLINE=tall FLOW_PIN_ORDER=$(CURDIR)/$(TALL_PIN_ORDER)

# The tall layout's drop at the eight bump phases, and its feed points against sign-off's
revd-tall-ir-phases: $(REVD_DESIGN)
	$(MAKE) --no-print-directory -j4 ir-phases $(TALL_IR_SETTINGS) IR_DIR=build/revd_tall/ir \
	    IR_DEF=$(REVD_TALL_FINAL_DIR)/$(FLOW_TOP).def IR_SPEF=$(REVD_TALL_FINAL_DIR)/$(FLOW_TOP).spef \
	    IR_NETLIST=$(REVD_TALL_FINAL_DIR)/$(FLOW_TOP).v IR_DESIGN=$(REVD_DESIGN) CHECK_DIR=build/checks/revd_tall_ir

revd-tall-check-bumps:
	$(MAKE) --no-print-directory tall-check-bumps TALL_FINAL_DIR=$(REVD_TALL_FINAL_DIR)

.PHONY: revd-checks revd-tall-checks revd-equivalence revd-tall-equivalence revd-views revd-tall-views \
	revd-check-floorplan-final revd-tall-check-floorplan-final revd-tall-ir-phases revd-tall-check-bumps
