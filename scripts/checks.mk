# The project's own checks on the netlist and the layout. NETLIST and DEF default to the placed design.

include tools/netlist_sim.mk

CHECK_DIR := build/checks
NETLIST ?= build/flow/place/grimma_op.v
CHAIN_REPORT ?= build/flow/place/3_scan_chains.rpt
DEF ?= build/flow/place/grimma_op.def
CHECK_SECONDS := 180
CHECK_BENCH := tests/netlist/grimma_netlist_tb.sv
CHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MACRO_MODELS := macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v
# CHECK_DESIGN=build/revb/design.json takes the RTL half of check-reset-x to revision B's sources
CHECK_DESIGN ?= design.json
CHECK_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['files']))")

# Cell models: the kit's RVT files read in place, and copies under the LVT and SLVT names
$(CHECK_DIR)/cells/asap7_SL.v: scripts/cell_models.py
	python3 scripts/cell_models.py $(CHECK_DIR)/cells

# File lists: kit cells as libraries, then the design, then the bench
$(CHECK_DIR)/netlist.f: $(CHECK_DIR)/cells/asap7_SL.v FORCE
	@mkdir -p $(@D)
	@{ for model in $(wildcard $(CHECK_CELLS)/asap7sc7p5t_*_RVT_*.v) $(CHECK_CELLS)/empty.v \
	       $(CHECK_DIR)/cells/asap7_L.v $(CHECK_DIR)/cells/asap7_SL.v; do echo "-v $$model"; done; \
	   echo $(CHECK_MACRO_MODELS) $(NETLIST) $(CHECK_BENCH) | tr ' ' '\n'; } > $@.new
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECK_DIR)/rtl.f: $(CHECK_DESIGN) FORCE
	@mkdir -p $(@D)
	@{ for model in $(wildcard $(CHECK_CELLS)/asap7sc7p5t_*_RVT_*.v); do echo "-v $$model"; done; \
	   echo $(CHECK_MACRO_MODELS) $(CHECK_RTL) $(CHECK_BENCH) | tr ' ' '\n'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Runs one bench test; passes only on a clean exit with CHECK PASS as the last line
define check_run
	@mkdir -p $(CHECK_DIR)
	@start=$$(date +%s); \
	timeout $(CHECK_SECONDS) $(call netlist_sim,$(1),grimma_netlist_tb,$(2),$(3)); status=$$?; \
	echo "$(notdir $(3)): $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -h "^chain \|run: \|readies rose\|CHECK ERROR" $(3) | head -n 40; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(3))" != "CHECK PASS" ]; then echo "FAIL $(notdir $(3)), see $(3)"; exit 1; fi; \
	echo "PASS $(notdir $(3))"
endef

# Scan shift through the 16 chains at the lengths that the flow's chain report gives
check-scan: $(CHECK_DIR)/netlist.f
	@test -f $(CHAIN_REPORT) || { echo "FAIL check-scan: no chain report $(CHAIN_REPORT)"; exit 1; }
	@sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/+chain_\1=\2/p' $(CHAIN_REPORT) > $(CHECK_DIR)/chains.f
	@test $$(wc -l < $(CHECK_DIR)/chains.f) -eq 16 || { echo "FAIL check-scan: $(CHAIN_REPORT) lists $$(wc -l < $(CHECK_DIR)/chains.f) chains"; exit 1; }
	$(call check_run,$(CHECK_DIR)/netlist.f,+test=scan $$(cat $(CHECK_DIR)/chains.f),$(CHECK_DIR)/scan.log)

# March C- on the netlist: a clean run, then injected faults found at their macro and address, at the functional
# core clock (CHECK_CORE_PERIOD_NS=1.111 for the 900 MHz grade)
CHECK_CORE_PERIOD_NS ?= 1.25

check-bist-netlist: $(CHECK_DIR)/netlist.f
	$(call check_run,$(CHECK_DIR)/netlist.f,+test=bist +core_period_ns=$(CHECK_CORE_PERIOD_NS),$(CHECK_DIR)/bist.log)

# No control output unknown after reset, from an all-unknown start, on the RTL and on the netlist
check-reset-x: $(CHECK_DIR)/rtl.f $(CHECK_DIR)/netlist.f
	$(call check_run,$(CHECK_DIR)/rtl.f,+test=reset,$(CHECK_DIR)/reset_rtl.log)
	$(call check_run,$(CHECK_DIR)/netlist.f,+test=reset,$(CHECK_DIR)/reset_netlist.log)

# Revision C's ID, IDCODE and STATUS.error_seen. Releases 1.0 to 1.5 are revision B and fail it, so it stays out of
# the checks list.
check-revision: $(CHECK_DIR)/netlist.f
	$(call check_run,$(CHECK_DIR)/netlist.f,+test=revision,$(CHECK_DIR)/revision.log)

# Utilization, SLVT share, chains and, once the clock tree is built, skew, insertion delay and the scan_en reach at SS
# and FF. The router's SPEF beside the DEF is read where there is one; SPEF= on the command line estimates the wires
# instead.
SPEF ?= $(wildcard $(basename $(DEF)).spef)
# The register files' clock lead on the core_clk registers at SS and FF (specification, section Clock tree)
FIGURES_MACRO_OFFSET_PS ?= ss 50 ff 27
FIGURES_MACRO_TOLERANCE_PS ?= ss 10 ff 10
FIGURES_SECONDS ?= 600
FIGURES_SDC ?= constraints/func.sdc
FIGURES_THREADS ?= 4
FIGURES_ITEMS ?=
FIGURES_PENDING ?= signoff/pending
# Items, separated by commas, whose pending rows may not excuse a miss on this layout
FIGURES_UNEXCUSED ?=
# outline: the routed design also sized the die (at most 50% of it, over 50% of the next smaller outline);
# ceiling: the layout keeps a released die and pins, and is held to the 50% ceiling alone (specification, section
# Outline)
FIGURES_UTILIZATION ?= outline
# The level's outline, wide or tall, which sets the next smaller outline's shape
FIGURES_OUTLINE ?= wide
# Per-pin leads written out (FIGURES_LEADS), and held to windows around a reference layout's (FIGURES_LEAD_WINDOWS)
FIGURES_LEADS ?=
FIGURES_LEAD_WINDOWS ?=
FIGURES_LEAD_SS_ROOM ?= 5
# Bounds on every register file pin's lead at a corner, such as "ss_max 55 ff_min 20"; empty judges none
FIGURES_LEAD_BOUNDS ?=
# Spare islands: their number, empty where the layout has none, and the farthest that a standard-cell site outside
# the pass-through region may lie from one
FIGURES_SPARES ?=
FIGURES_SPARE_REACH_UM ?= 20
# The plan of a metal change whose spares are in use, read for the names of the spares that it takes
FIGURES_SPARE_PLAN ?=

check-layout-figures:
	@test -f $(DEF) || { echo "FAIL check-layout-figures: no DEF $(DEF)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@start=$$(date +%s); \
	FIGURES_DEF=$(DEF) FIGURES_SPEF=$(SPEF) FIGURES_PLATFORM=$(FLOW_HOME)/platforms/asap7 FIGURES_SDC=$(FIGURES_SDC) \
	    FIGURES_MACRO_OFFSET_PS='$(FIGURES_MACRO_OFFSET_PS)' FIGURES_MACRO_TOLERANCE_PS='$(FIGURES_MACRO_TOLERANCE_PS)' \
	    FIGURES_ITEMS='$(FIGURES_ITEMS)' FIGURES_PENDING=$(FIGURES_PENDING) FIGURES_UTILIZATION=$(FIGURES_UTILIZATION) \
	    FIGURES_OUTLINE=$(FIGURES_OUTLINE) \
	    FIGURES_UNEXCUSED='$(FIGURES_UNEXCUSED)' FIGURES_LEADS=$(FIGURES_LEADS) FIGURES_LEAD_WINDOWS=$(FIGURES_LEAD_WINDOWS) \
	    FIGURES_LEAD_SS_ROOM=$(FIGURES_LEAD_SS_ROOM) FIGURES_LEAD_BOUNDS='$(FIGURES_LEAD_BOUNDS)' \
	    FIGURES_SPARES=$(FIGURES_SPARES) FIGURES_SPARE_REACH_UM=$(FIGURES_SPARE_REACH_UM) FIGURES_SPARE_PLAN=$(FIGURES_SPARE_PLAN) \
	    timeout $(FIGURES_SECONDS) openroad -exit -no_init -threads $(FIGURES_THREADS) scripts/layout_figures.tcl \
	    > $(CHECK_DIR)/layout_figures.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|NOTE|FIGURE|LAYOUT|Error)" $(CHECK_DIR)/layout_figures.log; \
	echo "layout_figures.log: $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(CHECK_DIR)/layout_figures.log)" != "LAYOUT FIGURES PASS" ]; then \
	    echo "FAIL layout figures of $(DEF), see $(CHECK_DIR)/layout_figures.log"; exit 1; fi

checks: check-scan check-bist-netlist check-reset-x check-layout-figures

.PHONY: check-scan check-bist-netlist check-reset-x check-revision check-layout-figures checks FORCE
FORCE:
