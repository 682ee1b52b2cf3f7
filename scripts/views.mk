# Hand-off views of the routed block for chip integration. make views builds them in build/views from the final
# layout and reads each one back in the tool that consumes it. Include after flow/flow.mk.

VIEWS_SOURCE ?= $(FLOW_FINAL_DIR)
VIEWS_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_SCRIPTS := scripts/views
VIEWS_MODES := func shift capture bist
VIEWS_MODEL_MODES := func shift capture
VIEWS_CORNERS := ss ff
VIEWS_JOBS := 4
VIEWS_SECONDS := 600
VIEWS_OUTLINE := 165.888 x 103.680
VIEWS_LAYOUT := $(VIEWS_SOURCE)/grimma_op.gds

# Only the router reads its own database, and this file names no tool: tools/ sets the command that runs a Tcl
# script in the router. Without it the database counts as unread.
VIEWS_DATABASE_READER ?=

VIEWS_OPENROAD := openroad -exit -no_init -threads 1
VIEWS_STA := sta -no_init -no_splash -exit -threads 1
VIEWS_ENV = VIEWS_PLATFORM=$(FLOW_PLATFORM) VIEWS_DEF=$(VIEWS_DIR)/grimma_op.def VIEWS_SPEF=$(VIEWS_DIR)/grimma_op.spef \
	VIEWS_OUTLINE="$(VIEWS_OUTLINE)" VIEWS_LIBERTY=$(VIEWS_WORK)/liberty

VIEWS_FILES := grimma_op.gds grimma_op.lef grimma_op.def grimma_op.odb grimma_op.v grimma_op_physical.v grimma_op.spef \
	$(foreach mode,$(VIEWS_MODES),grimma_op_$(mode).sdc) \
	$(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),grimma_op_$(mode)_$(corner).lib \
	grimma_op_$(mode)_$(corner)_early.lib)) \
	port_timing.txt
VIEWS_CHECKS := check_gds check_abstract check_def check_physical check_database check_port_timing \
	$(foreach mode,$(VIEWS_MODES),check_netlist_$(mode)) \
	$(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),check_model_$(mode)_$(corner)))

# One tool session into its log under work/: the tool, the script, the log's name, its environment and the files
# that a failure must not leave behind
define views_run
	@mkdir -p $(VIEWS_WORK)
	@start=$$(date +%s); \
	$(VIEWS_ENV) $(4) timeout $(VIEWS_SECONDS) $(1) $(VIEWS_SCRIPTS)/$(2) > $(VIEWS_WORK)/$(3) 2>&1; status=$$?; \
	echo "$(3): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(VIEWS_WORK)/runtimes.txt; \
	if [ $$status -ne 0 ]; then tail -n 15 $(VIEWS_WORK)/$(3); rm -f $(5); echo "FAIL $(3)"; exit 1; fi
endef

# A read-back session passes only on a clean exit with its verdict as the last line
define views_check
	$(call views_run,$(1),$(2),$(3).log,$(4))
	@tail -n 1 $(VIEWS_WORK)/$(3).log | grep -q 'CHECK PASS$$' || { grep '^FAIL' $(VIEWS_WORK)/$(3).log; exit 1; }
	@touch $(VIEWS_WORK)/$(3).pass
endef

views: $(VIEWS_LAYOUT)
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(VIEWS_WORK)/runtimes.txt
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(VIEWS_JOBS) views-build || status=1; \
	python3 $(VIEWS_SCRIPTS)/summary.py $(VIEWS_DIR) $(VIEWS_WORK) "$(VIEWS_FILES)" "$(VIEWS_CHECKS)" || status=1; \
	exit $$status

views-build: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(foreach check,$(VIEWS_CHECKS),$(VIEWS_WORK)/$(check).pass)

.PHONY: views views-build

# The kit's sequential libraries with the clock gates mended, for every timing session
VIEWS_SEQUENTIAL := $(foreach vt,LVT RVT SLVT,$(foreach kit,SS FF,asap7sc7p5t_SEQ_$(vt)_$(kit)_nldm_220123.lib))
VIEWS_LIBRARY_COPIES := $(addprefix $(VIEWS_WORK)/liberty/,$(VIEWS_SEQUENTIAL))

$(VIEWS_LIBRARY_COPIES) &: $(VIEWS_SCRIPTS)/liberty.py
	python3 $(VIEWS_SCRIPTS)/liberty.py $(VIEWS_WORK)/liberty $(addprefix $(FLOW_PLATFORM)/lib/NLDM/,$(VIEWS_SEQUENTIAL)) \
	    > $(VIEWS_WORK)/liberty.log || { cat $(VIEWS_WORK)/liberty.log; rm -f $(VIEWS_LIBRARY_COPIES); exit 1; }

# The final layout as the flow left it: the merged GDS, the DEF, the parasitics and the router's own database
$(addprefix $(VIEWS_DIR)/grimma_op.,gds def spef): $(VIEWS_DIR)/grimma_op.%: $(VIEWS_SOURCE)/grimma_op.% $(VIEWS_LAYOUT)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/grimma_op.odb: $(VIEWS_DATABASE) $(VIEWS_LAYOUT)
	@mkdir -p $(@D)
	cp $< $@

# Netlists with and without the taps, fillers and decaps
$(VIEWS_DIR)/grimma_op.v $(VIEWS_DIR)/grimma_op_physical.v &: $(VIEWS_DIR)/grimma_op.def $(VIEWS_SCRIPTS)/netlist.tcl $(VIEWS_SCRIPTS)/design.tcl
	$(call views_run,$(VIEWS_OPENROAD),netlist.tcl,netlist.log,VIEWS_LOGICAL=$(VIEWS_DIR)/grimma_op.v \
	    VIEWS_PHYSICAL=$(VIEWS_DIR)/grimma_op_physical.v,$(VIEWS_DIR)/grimma_op.v $(VIEWS_DIR)/grimma_op_physical.v)

# Abstract LEF
$(VIEWS_WORK)/closed.lef $(VIEWS_WORK)/exact.lef &: $(VIEWS_DIR)/grimma_op.def $(VIEWS_SCRIPTS)/abstract.tcl $(VIEWS_SCRIPTS)/design.tcl
	$(call views_run,$(VIEWS_OPENROAD),abstract.tcl,abstract.log,VIEWS_CLOSED=$(VIEWS_WORK)/closed.lef \
	    VIEWS_EXACT=$(VIEWS_WORK)/exact.lef,$(VIEWS_WORK)/closed.lef $(VIEWS_WORK)/exact.lef)

$(VIEWS_DIR)/grimma_op.lef: $(VIEWS_WORK)/closed.lef $(VIEWS_WORK)/exact.lef $(VIEWS_SCRIPTS)/abstract.py
	python3 $(VIEWS_SCRIPTS)/abstract.py $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(VIEWS_WORK)/closed.lef \
	    $(VIEWS_WORK)/exact.lef $(VIEWS_DIR)/grimma_op.def $@ > $(VIEWS_WORK)/abstract_lef.log 2>&1 \
	    || { cat $(VIEWS_WORK)/abstract_lef.log; rm -f $@; exit 1; }
	@grep '^abstract: M' $(VIEWS_WORK)/abstract_lef.log

# One flat SDC a mode, written with both corners loaded. VIEWS_SDC_SUFFIX=_900 takes the 900 MHz grade's constraints.
VIEWS_SDC_SUFFIX ?=

$(VIEWS_DIR)/grimma_op_%.sdc: constraints/%$(VIEWS_SDC_SUFFIX).sdc $(wildcard constraints/*.tcl) $(VIEWS_DIR)/grimma_op.def \
		$(VIEWS_DIR)/grimma_op.spef $(VIEWS_SCRIPTS)/sdc.tcl $(VIEWS_SCRIPTS)/design.tcl $(VIEWS_LIBRARY_COPIES)
	$(call views_run,$(VIEWS_OPENROAD),sdc.tcl,sdc_$*.log,VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_MODE=$* \
	    VIEWS_MODE_SDC=$< VIEWS_OUTPUT=$@,$@)

# Timing models, one session a mode and corner, with the flat timing at the sampled ports beside them, finished
# with supply pins, the derates' share of each input's setup and hold, and a companion for hold
define views_model_rules
$(VIEWS_WORK)/generated_$(1)_$(2).lib $(VIEWS_WORK)/flat_$(1)_$(2).txt $(VIEWS_WORK)/arrivals_$(1)_$(2).txt \
		$(VIEWS_WORK)/ocv_$(1)_$(2).txt &: \
		$(VIEWS_DIR)/grimma_op_$(1).sdc $(VIEWS_DIR)/grimma_op.def $(VIEWS_DIR)/grimma_op.spef $(VIEWS_SCRIPTS)/model.tcl \
		$(VIEWS_SCRIPTS)/ports.tcl $(VIEWS_SCRIPTS)/design.tcl $(VIEWS_LIBRARY_COPIES)
	$$(call views_run,$(VIEWS_OPENROAD),model.tcl,model_$(1)_$(2).log,VIEWS_CORNERS=$(2) VIEWS_MODE=$(1) \
	    VIEWS_SDC=$(VIEWS_DIR)/grimma_op_$(1).sdc VIEWS_OUTPUT=$(VIEWS_WORK)/generated_$(1)_$(2).lib \
	    VIEWS_FLAT=$(VIEWS_WORK)/flat_$(1)_$(2).txt VIEWS_ARRIVALS=$(VIEWS_WORK)/arrivals_$(1)_$(2).txt \
	    VIEWS_OCV=$(VIEWS_WORK)/ocv_$(1)_$(2).txt,\
	    $(VIEWS_WORK)/generated_$(1)_$(2).lib $(VIEWS_WORK)/flat_$(1)_$(2).txt $(VIEWS_WORK)/arrivals_$(1)_$(2).txt \
	    $(VIEWS_WORK)/ocv_$(1)_$(2).txt)

$(VIEWS_DIR)/grimma_op_$(1)_$(2).lib $(VIEWS_DIR)/grimma_op_$(1)_$(2)_early.lib &: $(VIEWS_WORK)/generated_$(1)_$(2).lib \
		$(VIEWS_WORK)/arrivals_$(1)_$(2).txt $(VIEWS_WORK)/ocv_$(1)_$(2).txt $(VIEWS_SCRIPTS)/model.py
	python3 $(VIEWS_SCRIPTS)/model.py $(VIEWS_WORK)/generated_$(1)_$(2).lib $(VIEWS_WORK)/arrivals_$(1)_$(2).txt \
	    $(VIEWS_WORK)/ocv_$(1)_$(2).txt $(VIEWS_DIR)/grimma_op_$(1)_$(2).lib $(VIEWS_DIR)/grimma_op_$(1)_$(2)_early.lib \
	    > $(VIEWS_WORK)/finish_$(1)_$(2).log 2>&1 \
	    || { cat $(VIEWS_WORK)/finish_$(1)_$(2).log; rm -f $(VIEWS_DIR)/grimma_op_$(1)_$(2)*.lib; exit 1; }

$(VIEWS_WORK)/check_model_$(1)_$(2).pass $(VIEWS_WORK)/model_$(1)_$(2).txt &: $(VIEWS_DIR)/grimma_op_$(1)_$(2).lib \
		$(VIEWS_DIR)/grimma_op_$(1)_$(2)_early.lib $(VIEWS_WORK)/wrapper.v $(VIEWS_SCRIPTS)/check_model.tcl \
		$(VIEWS_SCRIPTS)/ports.tcl
	$$(call views_check,$(VIEWS_STA),check_model.tcl,check_model_$(1)_$(2),VIEWS_MODE=$(1) \
	    VIEWS_MODEL=$(VIEWS_DIR)/grimma_op_$(1)_$(2).lib VIEWS_EARLY=$(VIEWS_DIR)/grimma_op_$(1)_$(2)_early.lib \
	    VIEWS_WRAPPER=$(VIEWS_WORK)/wrapper.v VIEWS_SDC=$(VIEWS_DIR)/grimma_op_$(1).sdc \
	    VIEWS_MODEL_TIMING=$(VIEWS_WORK)/model_$(1)_$(2).txt)
endef
$(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_rules,$(mode),$(corner)))))

$(VIEWS_WORK)/wrapper.v: $(VIEWS_DIR)/grimma_op.v $(VIEWS_SCRIPTS)/wrapper.py
	python3 $(VIEWS_SCRIPTS)/wrapper.py $< $@

$(VIEWS_DIR)/port_timing.txt $(VIEWS_WORK)/check_port_timing.pass &: $(VIEWS_SCRIPTS)/port_timing.py $(VIEWS_SCRIPTS)/ports.tcl \
		$(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/flat_$(mode)_$(corner).txt \
		$(VIEWS_WORK)/check_model_$(mode)_$(corner).pass))
	python3 $(VIEWS_SCRIPTS)/port_timing.py $(VIEWS_SCRIPTS)/ports.tcl $(VIEWS_WORK) $(VIEWS_DIR)/port_timing.txt \
	    > $(VIEWS_WORK)/check_port_timing.log 2>&1 || { tail -n 5 $(VIEWS_WORK)/check_port_timing.log; exit 1; }
	@touch $(VIEWS_WORK)/check_port_timing.pass

# Read-back of the layout views
$(VIEWS_WORK)/check_gds.pass: $(VIEWS_DIR)/grimma_op.gds $(VIEWS_DIR)/grimma_op.def $(VIEWS_SCRIPTS)/check_gds.py
	@mkdir -p $(VIEWS_WORK)
	@start=$$(date +%s); \
	timeout $(VIEWS_SECONDS) klayout -zz -rd gds=$(VIEWS_DIR)/grimma_op.gds -rd def_file=$(VIEWS_DIR)/grimma_op.def \
	    -rd outline="$(VIEWS_OUTLINE)" -r $(VIEWS_SCRIPTS)/check_gds.py > $(VIEWS_WORK)/check_gds.log 2>&1; status=$$?; \
	echo "check_gds.log: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(VIEWS_WORK)/runtimes.txt; \
	tail -n 1 $(VIEWS_WORK)/check_gds.log | grep -q 'CHECK PASS$$' && [ $$status -eq 0 ] \
	    || { cat $(VIEWS_WORK)/check_gds.log; exit 1; }
	@touch $@

$(VIEWS_WORK)/check_abstract.pass: $(VIEWS_DIR)/grimma_op.lef $(VIEWS_DIR)/grimma_op.def $(VIEWS_SCRIPTS)/check_abstract.tcl
	$(call views_check,$(VIEWS_OPENROAD),check_abstract.tcl,check_abstract,VIEWS_LEF=$(VIEWS_DIR)/grimma_op.lef \
	    VIEWS_ROUTE_WRAPPER=$(VIEWS_WORK)/route.v VIEWS_ROUTE_DRC=$(VIEWS_WORK)/route_drc.rpt)

$(VIEWS_WORK)/check_def.pass: $(VIEWS_DIR)/grimma_op.def $(VIEWS_SCRIPTS)/check_def.tcl $(VIEWS_SCRIPTS)/design.tcl
	$(call views_check,$(VIEWS_OPENROAD),check_def.tcl,check_def)

$(VIEWS_WORK)/check_physical.pass: $(VIEWS_DIR)/grimma_op_physical.v $(VIEWS_DIR)/grimma_op.def $(VIEWS_SCRIPTS)/check_physical.tcl
	$(call views_check,$(VIEWS_OPENROAD),check_physical.tcl,check_physical,VIEWS_NETLIST=$(VIEWS_DIR)/grimma_op_physical.v)

$(VIEWS_WORK)/check_database.pass: $(VIEWS_DIR)/grimma_op.odb $(VIEWS_DIR)/grimma_op.def $(VIEWS_SCRIPTS)/check_database.tcl
	@if [ -z "$(VIEWS_DATABASE_READER)" ]; then \
	    mkdir -p $(VIEWS_WORK); \
	    echo "FAIL grimma_op.odb: unread, since no command for the router is set in VIEWS_DATABASE_READER" \
	        | tee $(VIEWS_WORK)/check_database.log; exit 1; fi
	$(call views_check,$(VIEWS_DATABASE_READER),check_database.tcl,check_database,VIEWS_DATABASE=$(VIEWS_DIR)/grimma_op.odb)

# Read-back of the logic netlist with the parasitics and each mode's constraints, at the slow corner
$(VIEWS_WORK)/check_netlist_%.pass: $(VIEWS_DIR)/grimma_op.v $(VIEWS_DIR)/grimma_op.spef $(VIEWS_DIR)/grimma_op_%.sdc \
		$(VIEWS_SCRIPTS)/check_netlist.tcl $(VIEWS_LIBRARY_COPIES)
	$(call views_check,$(VIEWS_STA),check_netlist.tcl,check_netlist_$*,VIEWS_CORNERS=ss VIEWS_NETLIST=$(VIEWS_DIR)/grimma_op.v \
	    VIEWS_SDC=$(VIEWS_DIR)/grimma_op_$*.sdc)
