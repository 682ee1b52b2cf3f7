# Revision B as an ECO on release 1.0's routed database: synthesis of the patched copy, the synthesized difference,
# the physical change, and the release's final stage on the result. Every step hashes its inputs like flow/flow.mk.

REVB_FLOW := $(CURDIR)/build/revb/flow
REVB_RESULTS := $(REVB_FLOW)/results/asap7/$(FLOW_TOP)/base
REVB_REPORTS := $(REVB_FLOW)/reports/asap7/$(FLOW_TOP)/base
REVB_ECO_DIR := $(REVB_FLOW)/eco
REVB_FINAL_DIR := $(REVB_FLOW)/final
REVB_SOURCES := $(addprefix $(REVB_DIR)/rtl/,$(notdir $(FLOW_SOURCES)))
REVB_NETLIST := $(REVB_FLOW)/synth/$(FLOW_TOP).v
REVB_KEY_POINTS := eco/revb/key_points.txt

# Release 1.0's synthesized netlist and routed database, the ECO's start
REVB_START_NETLIST := $(FLOW_NETLIST)
REVB_START_DB := $(FLOW_RESULTS)/5_route.odb
REVB_START_SDC := $(FLOW_RESULTS)/5_route.sdc

include tools/eco_tools.mk

# Synthesis of the patched copy, with the release's script, libraries, cells barred and threads
$(REVB_FLOW)/hash/synth: $(REVB_DESIGN) FORCE
	$(call flow_hash,$(REVB_SOURCES) $(FLOW_CONSTRAINT_FILES) tools/synth.tcl tools/flow_tools.mk,$(FLOW_FLAVOURS) $(FLOW_DONT_USE) $(FLOW_THREADS))

$(REVB_NETLIST): FLOW_DIR = $(REVB_FLOW)
$(REVB_NETLIST): FLOW_SOURCES = $(REVB_SOURCES)
$(REVB_NETLIST): FLOW_NETLIST = $(REVB_NETLIST)
$(REVB_NETLIST): $(REVB_FLOW)/hash/synth
	$(call flow_clock_start,synth)
	$(flow_synthesize)
	$(call flow_clock_stop,synth)

revb-synth: $(REVB_NETLIST)

.PHONY: revb-synth

# The synthesized difference, register by register, and the patch that the physical ECO applies. Cell functions
# come from the slow RVT views, which the other flavours share.
REVB_DIFFERENCE := $(REVB_ECO_DIR)/synth_difference.rpt
REVB_PATCH := $(REVB_ECO_DIR)/patch.tcl
REVB_LIBERTY = $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*) $(FLOW_MACRO_LIBS)

$(REVB_FLOW)/hash/difference: $(REVB_NETLIST) FORCE
	$(call flow_hash,$(REVB_START_NETLIST) $(REVB_NETLIST) $(REVB_KEY_POINTS) eco/synth_difference.py)

$(REVB_DIFFERENCE): $(REVB_FLOW)/hash/difference
	@mkdir -p $(REVB_ECO_DIR)
	$(call flow_clock_start,difference)
	python3 eco/synth_difference.py --release $(REVB_START_NETLIST) --revision $(REVB_NETLIST) \
	    --key-points $(REVB_KEY_POINTS) --liberty $(REVB_LIBERTY) --report $@.new --patch $(REVB_PATCH)
	mv $@.new $@
	sed -n '/^registers added/,/^nets on/p' $@
	$(call flow_clock_stop,difference)

revb-difference: $(REVB_DIFFERENCE)

.PHONY: revb-difference

# The physical ECO on the release's routed database, written as this flow's 5_route.odb
REVB_ROUTED := $(REVB_RESULTS)/5_route.odb
REVB_CHAIN_REPORT := $(REVB_ECO_DIR)/3_scan_chains.rpt

$(REVB_FLOW)/hash/eco: $(REVB_DIFFERENCE) FORCE
	$(call flow_hash,$(REVB_START_DB) $(REVB_START_SDC) $(REVB_PATCH) eco/apply_eco.tcl eco/eco_procs.tcl flow/scan.tcl flow/slack.tcl \
	    tools/eco_tools.mk tools/flow_tools.mk flow/config.mk,$(REVB_ECO_REPAIR_ARGS))

$(REVB_ROUTED): FLOW_DIR = $(REVB_FLOW)
$(REVB_ROUTED): FLOW_NETLIST = $(REVB_NETLIST)
$(REVB_ROUTED): $(REVB_FLOW)/hash/eco
	rm -rf $(REVB_RESULTS)/5_*
	mkdir -p $(REVB_RESULTS) $(REVB_ECO_DIR)
	cp $(REVB_START_DB) $(REVB_RESULTS)/5_route_release.odb
	cp $(REVB_START_SDC) $(REVB_RESULTS)/5_route.sdc
	$(call flow_clock_start,eco)
	ECO_START=5_route_release.odb ECO_PATCH=$(REVB_PATCH) ECO_REPORTS=$(REVB_ECO_DIR) \
	ECO_REPORT=$(REVB_ECO_DIR)/physical_eco.rpt ECO_CHAIN_REPORT=$(REVB_CHAIN_REPORT) \
	ECO_REPAIR_ARGS="$(REVB_ECO_REPAIR_ARGS)" \
	    $(FLOW_ORFS) NUM_CORES=$(FLOW_LAYOUT_THREADS) run RUN_SCRIPT=$(CURDIR)/eco/apply_eco.tcl RUN_LOG_NAME_STEM=5_eco \
	    > /dev/null 2>&1 || { tail -n 30 $(REVB_FLOW)/logs/asap7/$(FLOW_TOP)/base/5_eco.log; exit 1; }
	test -f $@
	cat $(REVB_ECO_DIR)/physical_eco.rpt
	$(call flow_clock_stop,eco)

# The release's final stage on the result: extraction, timing reports and the GDS
$(REVB_FLOW)/hash/final: $(REVB_ROUTED) FORCE
	$(call flow_hash,$(REVB_ROUTED) $(FLOW_FINAL_HOOKS) tools/flow_tools.mk flow/config.mk)

$(REVB_FINAL_DIR)/$(FLOW_TOP).gds: FLOW_DIR = $(REVB_FLOW)
$(REVB_FINAL_DIR)/$(FLOW_TOP).gds: FLOW_NETLIST = $(REVB_NETLIST)
$(REVB_FINAL_DIR)/$(FLOW_TOP).gds: $(REVB_FLOW)/hash/final
	rm -rf $(REVB_RESULTS)/6_* $(REVB_FINAL_DIR)
	$(call flow_clock_start,final)
	$(FLOW_ORFS) NUM_CORES=$(FLOW_LAYOUT_THREADS) do-finish
	$(FLOW_ORFS) NUM_CORES=$(FLOW_LAYOUT_THREADS) do-gds
	mkdir -p $(REVB_FINAL_DIR)
	for kind in def v sdc spef odb; do cp $(REVB_RESULTS)/6_final.$$kind $(REVB_FINAL_DIR)/$(FLOW_TOP).$$kind; done
	cp $(REVB_REPORTS)/6_final_*.rpt $(REVB_ECO_DIR)/5_route_drc.rpt $(REVB_FINAL_DIR)/
	cp $(REVB_RESULTS)/6_final.gds $@
	$(call flow_clock_stop,final)

# Picture of the routed result, wires included
$(REVB_FINAL_DIR)/$(FLOW_TOP).png: $(REVB_FINAL_DIR)/$(FLOW_TOP).gds flow/final_image.tcl
	FLOW_DEF=$(REVB_FINAL_DIR)/$(FLOW_TOP).def FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/final_image.tcl > $(REVB_FINAL_DIR)/image.log 2>&1 \
	    || { tail -n 20 $(REVB_FINAL_DIR)/image.log; exit 1; }

revb-eco: $(REVB_FINAL_DIR)/$(FLOW_TOP).gds $(REVB_FINAL_DIR)/$(FLOW_TOP).png

# Equivalence of the ECO's netlist with revision B's RTL, as the placed netlist is proved against the release's
revb-equivalence: FLOW_DIR = $(REVB_FLOW)
revb-equivalence: FLOW_SOURCES = $(REVB_SOURCES)
revb-equivalence: FLOW_PLACED_NETLIST = $(REVB_FINAL_DIR)/$(FLOW_TOP).v
revb-equivalence: $(REVB_FINAL_DIR)/$(FLOW_TOP).gds
	$(call flow_clock_start,equivalence)
	$(flow_equivalence)
	$(call flow_clock_stop,equivalence)

.PHONY: revb-eco revb-equivalence
