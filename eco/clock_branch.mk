# Release 1.2's register-file clock branch rebuilt for its edges, as a physical ECO on its routed database: the
# reference leads from release 1.2's layout figures, the ECO, and the release's final stage on the result. Every
# step hashes its inputs like flow/flow.mk.

CB_DIR := $(CURDIR)/build/clock_branch
CB_FLOW := $(CB_DIR)/flow
CB_RESULTS := $(CB_FLOW)/results/asap7/$(FLOW_TOP)/base
CB_REPORTS := $(CB_FLOW)/reports/asap7/$(FLOW_TOP)/base
CB_ECO_DIR := $(CB_FLOW)/eco
CB_FINAL_DIR := $(CB_FLOW)/final
CB_CHAIN_REPORT := $(CB_ECO_DIR)/3_scan_chains.rpt
CB_REFERENCE := $(CB_DIR)/reference/leads.tsv
CB_VIEWS := $(CB_DIR)/views

# Release 1.2's routed database, the start
CB_START_DB := $(REC_ROUTED)
CB_START_SDC := $(REC_RESULTS)/5_route.sdc

# Slew aim on estimated wires, as the 900 MHz grade's branch. The windows: the specification's lead at each corner,
# at FF no less than release 1.2's own and at SS at most its own plus CB_SS_ROOM_PS; the branch aims to keep
# CB_MARGIN_PS inside them on estimated wires.
CB_SLEW_AIM_PS := 50
CB_SS_LEAD := 40 60
CB_FF_LEAD := 17 37
CB_SS_ROOM_PS := 5
CB_MARGIN_PS := 3
# Layers of the branch's trunk nets
CB_TRUNK_LAYERS := M6-M7

# Release 1.2's leads, pin by pin, as the layout figures measure them
$(CB_DIR)/hash/reference: $(REC_FINAL_DIR)/$(FLOW_TOP).gds FORCE
	$(call flow_hash,$(REC_FINAL_DIR)/$(FLOW_TOP).def $(REC_FINAL_DIR)/$(FLOW_TOP).spef scripts/layout_figures.tcl)

$(CB_REFERENCE): $(CB_DIR)/hash/reference
	rm -f $@
	$(MAKE) --no-print-directory check-layout-figures DEF=$(REC_FINAL_DIR)/$(FLOW_TOP).def CHECK_DIR=$(CB_DIR)/reference \
	    FIGURES_UTILIZATION=ceiling 'FIGURES_ITEMS=register file*' FIGURES_LEADS=$@.new > /dev/null \
	    || { tail -n 20 $(CB_DIR)/reference/layout_figures.log; exit 1; }
	test "$$(wc -l < $@.new)" -eq 40 || { echo "FAIL clock branch: $@.new has no lead for each of the 20 pins at SS and FF"; exit 1; }
	mv $@.new $@

# The ECO on release 1.2's routed database, written as this flow's 5_route.odb
CB_ROUTED := $(CB_RESULTS)/5_route.odb

$(CB_FLOW)/hash/eco: $(CB_REFERENCE) $(REC_ROUTED) FORCE
	$(call flow_hash,$(CB_START_DB) $(CB_START_SDC) $(CB_REFERENCE) eco/clock_branch.tcl eco/eco_procs.tcl \
	    eco/recovery_timing.tcl flow/clock_branch_procs.tcl flow/scan.tcl flow/slack.tcl tools/eco_tools.mk \
	    tools/flow_tools.mk flow/config.mk,$(CB_SLEW_AIM_PS) $(CB_SS_LEAD) $(CB_FF_LEAD) $(CB_SS_ROOM_PS) $(CB_MARGIN_PS) $(CB_TRUNK_LAYERS) \
	    $(REC_KEEP_HOLD_PS) $(REC_DELAY_CELL) $(RECOVERY_EXTRACT_ARGS))

$(CB_ROUTED): FLOW_DIR = $(CB_FLOW)
$(CB_ROUTED): FLOW_NETLIST = $(REVB_NETLIST)
$(CB_ROUTED): $(CB_FLOW)/hash/eco
	rm -rf $(CB_RESULTS)/5_* $(CB_ECO_DIR)
	mkdir -p $(CB_RESULTS) $(CB_ECO_DIR)
	cp $(CB_START_DB) $(CB_RESULTS)/5_route_start.odb
	cp $(CB_START_SDC) $(CB_RESULTS)/5_route.sdc
	$(call flow_clock_start,clock_branch)
	CLOCK_BRANCH_START=5_route_start.odb CLOCK_BRANCH_REPORT=$(CB_ECO_DIR)/clock_branch.rpt \
	CLOCK_BRANCH_CHAIN_REPORT=$(CB_CHAIN_REPORT) CLOCK_BRANCH_REFERENCE=$(CB_REFERENCE) \
	CLOCK_BRANCH_SS_LEAD="$(CB_SS_LEAD)" CLOCK_BRANCH_FF_LEAD="$(CB_FF_LEAD)" CLOCK_BRANCH_SS_ROOM=$(CB_SS_ROOM_PS) \
	CLOCK_BRANCH_MARGIN=$(CB_MARGIN_PS) CLOCK_BRANCH_TRUNK_LAYERS=$(CB_TRUNK_LAYERS) MACRO_CLOCK_SLEW=$(CB_SLEW_AIM_PS) RECOVERY_REPORTS=$(CB_ECO_DIR) \
	RECOVERY_KEEP_HOLD=$(REC_KEEP_HOLD_PS) RECOVERY_DELAY_CELL=$(REC_DELAY_CELL) \
	RECOVERY_EXTRACT_ARGS="$(RECOVERY_EXTRACT_ARGS)" RECOVERY_TIMING_SCRIPT=$(CURDIR)/eco/recovery_timing.tcl \
	    $(FLOW_ORFS) NUM_CORES=$(FLOW_LAYOUT_THREADS) run RUN_SCRIPT=$(CURDIR)/eco/clock_branch.tcl \
	    RUN_LOG_NAME_STEM=5_clock_branch > /dev/null 2>&1 \
	    || { tail -n 30 $(CB_FLOW)/logs/asap7/$(FLOW_TOP)/base/5_clock_branch.log; exit 1; }
	test -f $@
	cat $(CB_ECO_DIR)/clock_branch.rpt
	$(call flow_clock_stop,clock_branch)

clock-branch-eco: $(CB_ROUTED)

# The release's final stage on the result: extraction, timing reports and the GDS
$(CB_FLOW)/hash/final: $(CB_ROUTED) FORCE
	$(call flow_hash,$(CB_ROUTED) $(FLOW_FINAL_HOOKS) tools/flow_tools.mk flow/config.mk)

$(CB_FINAL_DIR)/$(FLOW_TOP).gds: FLOW_DIR = $(CB_FLOW)
$(CB_FINAL_DIR)/$(FLOW_TOP).gds: FLOW_NETLIST = $(REVB_NETLIST)
$(CB_FINAL_DIR)/$(FLOW_TOP).gds: $(CB_FLOW)/hash/final
	rm -rf $(CB_RESULTS)/6_* $(CB_FINAL_DIR)
	$(call flow_clock_start,final)
	$(FLOW_ORFS) NUM_CORES=$(FLOW_LAYOUT_THREADS) do-finish
	$(FLOW_ORFS) NUM_CORES=$(FLOW_LAYOUT_THREADS) do-gds
	mkdir -p $(CB_FINAL_DIR)
	for kind in def v sdc spef odb; do cp $(CB_RESULTS)/6_final.$$kind $(CB_FINAL_DIR)/$(FLOW_TOP).$$kind; done
	cp $(CB_REPORTS)/6_final_*.rpt $(CB_ECO_DIR)/5_route_drc.rpt $(CB_FINAL_DIR)/
	cp $(CB_RESULTS)/6_final.gds $@
	$(call flow_clock_stop,final)

# Picture of the routed result, wires included
$(CB_FINAL_DIR)/$(FLOW_TOP).png: $(CB_FINAL_DIR)/$(FLOW_TOP).gds flow/final_image.tcl
	FLOW_DEF=$(CB_FINAL_DIR)/$(FLOW_TOP).def FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/final_image.tcl > $(CB_FINAL_DIR)/image.log 2>&1 \
	    || { tail -n 20 $(CB_FINAL_DIR)/image.log; exit 1; }

clock-branch: $(CB_FINAL_DIR)/$(FLOW_TOP).gds $(CB_FINAL_DIR)/$(FLOW_TOP).png

# Equivalence of the ECO's netlist with revision B's RTL
clock-branch-equivalence: FLOW_DIR = $(CB_FLOW)
clock-branch-equivalence: FLOW_SOURCES = $(REVB_SOURCES)
clock-branch-equivalence: FLOW_PLACED_NETLIST = $(CB_FINAL_DIR)/$(FLOW_TOP).v
clock-branch-equivalence: FLOW_EQUIVALENCE_HINTS = $(realpath $(REVB_FLOW))/synth/stages
clock-branch-equivalence: $(CB_FINAL_DIR)/$(FLOW_TOP).gds
	$(call flow_clock_start,equivalence)
	$(flow_equivalence)
	$(call flow_clock_stop,equivalence)

# The project's checks on the ECO's layout. Its clock slew and utilization are judged with no pending row, and each
# register file pin's lead is held to its window around release 1.2's.
CB_CHECKS := CHECK_DESIGN=$(REVB_DESIGN) NETLIST=$(CB_FINAL_DIR)/$(FLOW_TOP).v DEF=$(CB_FINAL_DIR)/$(FLOW_TOP).def \
	CHAIN_REPORT=$(CB_CHAIN_REPORT) CHECK_DIR=build/checks/clock_branch FIGURES_UTILIZATION=ceiling \
	FIGURES_UNEXCUSED=utilization,clock_slew FIGURES_LEAD_WINDOWS=$(CB_REFERENCE) FIGURES_LEAD_SS_ROOM=$(CB_SS_ROOM_PS)

clock-branch-checks: $(CB_FINAL_DIR)/$(FLOW_TOP).gds $(CB_REFERENCE)
	$(MAKE) --no-print-directory checks $(CB_CHECKS)

clock-branch-views: $(CB_FINAL_DIR)/$(FLOW_TOP).gds
	$(MAKE) --no-print-directory views VIEWS_DIR=$(CB_VIEWS) VIEWS_SOURCE=$(CB_FINAL_DIR) \
	    VIEWS_DATABASE=$(CB_FINAL_DIR)/$(FLOW_TOP).odb

.PHONY: clock-branch clock-branch-eco clock-branch-equivalence clock-branch-checks clock-branch-views
