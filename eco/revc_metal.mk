# Release 1.6: revision C in metal on release 1.5's routed database, in build/revc_metal. Revision C synthesized with
# release 1.5's settings is the netlist that sign-off compares with, and the ECO rewires release 1.5's spares as
# eco/revc/metal_plan.tcl lists them. Every step hashes its inputs like flow/flow.mk.

RM_DIR := $(CURDIR)/build/revc_metal
RM_FLOW := $(RM_DIR)/flow
RM_RESULTS := $(RM_FLOW)/results/asap7/$(FLOW_TOP)/base
RM_REPORTS := $(RM_FLOW)/reports/asap7/$(FLOW_TOP)/base
RM_ECO_DIR := $(RM_FLOW)/eco
RM_FINAL_DIR := $(RM_FLOW)/final
RM_SOURCES := $(addprefix $(REVC_DIR)/rtl/,$(notdir $(FLOW_SOURCES)))
RM_START_DB := $(SPARES_FLOW)/results/asap7/$(FLOW_TOP)/base/5_route.odb
RM_START_SDC := $(SPARES_FLOW)/results/asap7/$(FLOW_TOP)/base/5_route.sdc

# Revision C synthesized with release 1.5's settings
revc-metal-synth: $(REVC_DESIGN)
	$(MAKE) --no-print-directory FLOW_DIR=$(RM_FLOW) FLOW_SOURCES="$(RM_SOURCES)" synth

# The ECO, written as this flow's 5_route.odb. The changed nets keep to M2-M4, so that no wire of another net on M5 has
# to make way for them.
RM_ROUTED := $(RM_RESULTS)/5_route.odb
RM_NET_LAYERS := M2-M4

$(RM_FLOW)/hash/eco: spares-final FORCE
	$(call flow_hash,$(RM_START_DB) $(RM_START_SDC) eco/revc_metal.tcl eco/revc/metal_plan.tcl eco/eco_procs.tcl \
	    eco/recovery_timing.tcl flow/scan.tcl tools/eco_tools.mk tools/flow_tools.mk flow/config.mk \
	    flow/config_spares.mk,$(SPARES_ROUTED_HOLD_PS) $(RECOVERY_EXTRACT_ARGS) $(ECO_NET_LAYERS_COMMAND) $(RM_NET_LAYERS))

$(RM_ROUTED): FLOW_DIR = $(RM_FLOW)
$(RM_ROUTED): FLOW_CONFIG = $(CURDIR)/flow/config_spares.mk
$(RM_ROUTED): FLOW_NETLIST = $(RM_FLOW)/synth/$(FLOW_TOP).v
$(RM_ROUTED): $(RM_FLOW)/hash/eco
	rm -rf $(RM_RESULTS)/5_* $(RM_ECO_DIR)
	mkdir -p $(RM_RESULTS) $(RM_ECO_DIR)
	cp $(RM_START_DB) $(RM_RESULTS)/5_route_start.odb
	cp $(RM_START_SDC) $(RM_RESULTS)/5_route.sdc
	$(call flow_clock_start,revc_metal)
	REVC_METAL_START=5_route_start.odb REVC_METAL_REPORT=$(RM_ECO_DIR)/revc_metal.rpt REVC_METAL_REPORTS=$(RM_ECO_DIR) \
	REVC_METAL_NET_LAYERS_COMMAND="$(ECO_NET_LAYERS_COMMAND)" REVC_METAL_NET_LAYERS=$(RM_NET_LAYERS) \
	RECOVERY_REPORTS=$(RM_ECO_DIR) RECOVERY_KEEP_HOLD=$(SPARES_ROUTED_HOLD_PS) \
	RECOVERY_EXTRACT_ARGS="$(RECOVERY_EXTRACT_ARGS)" RECOVERY_TIMING_SCRIPT=$(CURDIR)/eco/recovery_timing.tcl \
	    $(FLOW_ORFS) NUM_CORES=$(FLOW_LAYOUT_THREADS) run RUN_SCRIPT=$(CURDIR)/eco/revc_metal.tcl \
	    RUN_LOG_NAME_STEM=5_revc_metal > /dev/null 2>&1 \
	    || { tail -n 30 $(RM_FLOW)/logs/asap7/$(FLOW_TOP)/base/5_revc_metal.log; exit 1; }
	test -f $@
	cat $(RM_ECO_DIR)/revc_metal.rpt
	$(call flow_clock_stop,revc_metal)

revc-metal-eco: $(RM_ROUTED)

# The release's final stage on the result: extraction, timing reports and the GDS
$(RM_FLOW)/hash/final: $(RM_ROUTED) FORCE
	$(call flow_hash,$(RM_ROUTED) $(FLOW_FINAL_HOOKS) tools/flow_tools.mk flow/config.mk flow/config_spares.mk)

$(RM_FINAL_DIR)/$(FLOW_TOP).gds: FLOW_DIR = $(RM_FLOW)
$(RM_FINAL_DIR)/$(FLOW_TOP).gds: FLOW_CONFIG = $(CURDIR)/flow/config_spares.mk
$(RM_FINAL_DIR)/$(FLOW_TOP).gds: FLOW_NETLIST = $(RM_FLOW)/synth/$(FLOW_TOP).v
$(RM_FINAL_DIR)/$(FLOW_TOP).gds: $(RM_FLOW)/hash/final
	rm -rf $(RM_RESULTS)/6_* $(RM_FINAL_DIR)
	$(call flow_clock_start,final)
	$(FLOW_ORFS) NUM_CORES=$(FLOW_LAYOUT_THREADS) do-finish
	$(FLOW_ORFS) NUM_CORES=$(FLOW_LAYOUT_THREADS) do-gds
	mkdir -p $(RM_FINAL_DIR)
	for kind in def v sdc spef odb; do cp $(RM_RESULTS)/6_final.$$kind $(RM_FINAL_DIR)/$(FLOW_TOP).$$kind; done
	cp $(RM_REPORTS)/6_final_*.rpt $(RM_ECO_DIR)/5_route_drc.rpt $(RM_FINAL_DIR)/
	cp $(RM_RESULTS)/6_final.gds $@
	$(call flow_clock_stop,final)

revc-metal: revc-metal-synth $(RM_FINAL_DIR)/$(FLOW_TOP).gds

.PHONY: revc-metal-synth revc-metal-eco revc-metal

# Equivalence of the ECO's netlist with revision C's RTL. The proof finds no partner for error_seen while the spare
# flop that holds it keeps its own name (run revc-4), so it reads a copy in which that one instance takes the name
# that synthesis gives the register; rename_instance.py changes nothing else in the copy.
RM_EQUIVALENCE_NETLIST := $(RM_DIR)/equivalence/$(FLOW_TOP).v

revc-metal-equivalence: FLOW_DIR = $(RM_FLOW)
revc-metal-equivalence: FLOW_SOURCES = $(RM_SOURCES)
revc-metal-equivalence: FLOW_PLACED_NETLIST = $(RM_EQUIVALENCE_NETLIST)
revc-metal-equivalence: $(REVC_DESIGN)
	mkdir -p $(dir $(RM_EQUIVALENCE_NETLIST))
	python3 eco/rename_instance.py $(RM_FINAL_DIR)/$(FLOW_TOP).v spare_11_flop_0 'u_fabric.u_registers.error_seen$$_SDFF_PP0_' \
	    $(RM_EQUIVALENCE_NETLIST)
	$(call flow_clock_start,equivalence)
	$(flow_equivalence)
	$(call flow_clock_stop,equivalence)

.PHONY: revc-metal-equivalence

# The project's checks on release 1.6's final layout, as on release 1.5's, with the spares that the change took held
# to the plan instead of their ties, and the short simulation of revision C's identification and error summary
RM_CHECKS = CHECK_DESIGN=$(REVC_DESIGN) NETLIST=$(RM_FINAL_DIR)/$(FLOW_TOP).v DEF=$(RM_FINAL_DIR)/$(FLOW_TOP).def \
	CHAIN_REPORT=$(RM_ECO_DIR)/chains.rpt CHECK_DIR=build/checks/revc_metal FIGURES_UTILIZATION=ceiling FIGURES_PENDING= \
	FIGURES_SPARES=24 FIGURES_SPARE_PLAN=eco/revc/metal_plan.tcl 'FIGURES_LEAD_BOUNDS=ss_max 55 ff_min 20'

revc-metal-checks: $(REVC_DESIGN)
	$(MAKE) --no-print-directory checks check-revision $(RM_CHECKS)

.PHONY: revc-metal-checks

# The record of the change: cells, nets and the masks whose shapes differ from release 1.5's final layout
revc-metal-masks:
	python3 eco/revc_masks.py $(SPARES_FLOW)/final/$(FLOW_TOP).def $(RM_FINAL_DIR)/$(FLOW_TOP).def > $(RM_DIR)/masks.txt
	cat $(RM_DIR)/masks.txt

.PHONY: revc-metal-masks

# Release 1.6's hand-off views, from its final layout and release 1.2's constraints
RM_VIEWS := $(RM_DIR)/views

revc-metal-views: $(REVC_DESIGN)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(RM_VIEWS) VIEWS_SOURCE=$(RM_FINAL_DIR) \
	    VIEWS_DATABASE=$(RM_RESULTS)/6_final.odb

.PHONY: revc-metal-views
