# Synthesis, place and route and equivalence: the installed tools behind flow/flow.mk

comma := ,
empty :=
space := $(empty) $(empty)

FLOW_SYNTH_TOOL := gatesyn
FLOW_PNR_TOOL = $(or $(shell command -v laypnr),$(error laypnr is not on PATH))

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
# 60 ps deeper, which costs more in on-chip variation than it saves in skew. Where a layout's settings give
# FLOW_CTS_SLEW (ps), the tree aims its register clock pins at that slew in place of the libraries' pace (37.5 ps),
# which also sharpens the trunk's edges. FLOW_CTS_SKEW (ps) sets another bound: release 1.7's tall tree, whose trunk is
# 31 um longer, came out 30 to 47 ps wide at 50 and 30.1 ps at 25, 12 ps deeper (run tall-2).
FLOW_CTS_SKEW ?= 50
FLOW_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew $(FLOW_CTS_SKEW)$(if $(FLOW_CTS_SLEW), -max_slew $(FLOW_CTS_SLEW))

# Place and route: the stock flow's Makefile, with the router for OpenROAD
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_DIR) \
	FLOW_SCRIPTS=$(CURDIR)/flow \
	FLOW_NETLIST=$(FLOW_NETLIST) \
	FLOW_SDC=$(CURDIR)/flow/read_constraints.tcl \
	FLOW_CONSTRAINTS=$(FLOW_CONSTRAINTS) \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(FLOW_PNR_TOOL) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	CTS_ARGS="$(FLOW_CTS_ARGS)"

include tools/equivalence.mk

# The hand-off views read the router's own database back in the router
VIEWS_DATABASE_READER = $(FLOW_PNR_TOOL) -exit -no_init -threads 1
