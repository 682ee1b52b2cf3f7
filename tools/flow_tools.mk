# Synthesis, place and route and equivalence: the installed tools behind flow/flow.mk

comma := ,
empty :=
space := $(empty) $(empty)

FLOW_SYNTH_TOOL := gatesyn
FLOW_PNR_TOOL = $(or $(shell command -v laypnr),$(error laypnr is not on PATH))
FLOW_EQUIVALENCE_TOOL := eqcheck

# Synthesis: tools/synth.tcl reads its inputs from the environment
FLOW_SYNTH_SCRIPT := $(CURDIR)/tools/synth.tcl
define flow_synthesize
	mkdir -p $(FLOW_DIR)/synth
	rm -rf $(FLOW_DIR)/synth/stages
	SYNTH_TOP=$(FLOW_TOP) \
	SYNTH_SOURCES="$(abspath $(FLOW_SOURCES))" \
	SYNTH_SDC=$(FLOW_CONSTRAINTS) \
	SYNTH_NETLIST=$(FLOW_NETLIST) \
	SYNTH_REPORTS=$(FLOW_DIR)/synth/reports \
	SYNTH_STAGES=$(FLOW_DIR)/synth/stages \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	SYNTH_FLAVOURS="$(FLOW_FLAVOURS)" \
	SYNTH_MACRO_LIBS="$(FLOW_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" \
	$(FLOW_SYNTH_TOOL) $(FLOW_SYNTH_SCRIPT) > $(FLOW_DIR)/synth/synth.log 2>&1 \
	    || { tail -n 30 $(FLOW_DIR)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(FLOW_DIR)/synth/synth.log
endef

# The tree builder trades skew for setup slack unless a bound is given, and sign-off holds the registers on port
# paths to 30 ps of the mean arrival, so the whole skew is bounded at 50 ps. A bound of 25 ps made the tree about
# 60 ps deeper, which costs more in on-chip variation than it saves in skew.
FLOW_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 50

# Place and route: the stock flow's Makefile, with the router for OpenROAD
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_DIR) \
	FLOW_SCRIPTS=$(CURDIR)/flow \
	FLOW_NETLIST=$(FLOW_NETLIST) \
	FLOW_SDC=$(CURDIR)/flow/read_constraints.tcl \
	FLOW_CONSTRAINTS=$(FLOW_CONSTRAINTS) \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(FLOW_PNR_TOOL) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	CTS_ARGS="$(FLOW_CTS_ARGS)"

# Equivalence of the placed netlist with the RTL, scan held off and the scan outputs taken off both sides.
# The checker refuses links and inputs in its working folder, so it runs in the real folder with inputs below it.
# Time that the checker may spend before it answers; no answer counts as a failure
FLOW_EQUIVALENCE_SECONDS ?= 1500
FLOW_EQUIVALENCE_DIR = $(realpath $(FLOW_DIR))/eqcheck
define flow_equivalence
	rm -rf $(FLOW_EQUIVALENCE_DIR) && mkdir -p $(FLOW_EQUIVALENCE_DIR)/inputs
	$(FLOW_SYNTH_TOOL) ref --top $(FLOW_TOP) $(foreach lib,$(FLOW_EQUIVALENCE_LIBS),--lib $(lib)) \
	    $(foreach port,$(FLOW_SCAN_OUTPUTS),--remove-port $(port)) \
	    --findings $(FLOW_EQUIVALENCE_DIR)/inputs/reference.found \
	    -o $(FLOW_EQUIVALENCE_DIR)/inputs/reference.v $(abspath $(FLOW_SOURCES)) > $(FLOW_EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || { tail -n 20 $(FLOW_EQUIVALENCE_DIR)/reference.log; exit 1; }
	python3 $(CURDIR)/flow/drop_ports.py $(FLOW_PLACED_NETLIST) $(FLOW_EQUIVALENCE_DIR)/inputs/placed.v $(FLOW_SCAN_OUTPUTS)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/placed.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: '$(FLOW_TOP)'" \
	    "verilog_design2_top: '$(FLOW_TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(FLOW_EQUIVALENCE_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [core_clk, fabric_clk, tap_tck]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['$(realpath $(FLOW_DIR))/synth/stages']" \
	    "budget_wall_s: $(FLOW_EQUIVALENCE_SECONDS)" \
	    "threads: $(FLOW_THREADS)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(FLOW_EQUIVALENCE_DIR)/job.yaml
	cd $(FLOW_EQUIVALENCE_DIR) && $(FLOW_EQUIVALENCE_TOOL) --config job.yaml > result.txt 2>&1; \
	    status=$$?; tail -n 5 result.txt; exit $$status
endef
