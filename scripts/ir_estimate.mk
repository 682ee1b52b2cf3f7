# Static IR drop of the routed block with the register files at the specification's own power, from the bench's
# workload on the final netlist. An estimate for the integration notes; sign-off's figure stays the signed-off one.

IR_DIR ?= build/power_estimate
IR_NETLIST ?= build/flow/final/grimma_op.v
IR_DEF ?= build/flow/final/grimma_op.def
IR_SPEF ?= build/flow/final/grimma_op.spef
IR_SCRIPTS := scripts/ir_estimate
IR_PLATFORM := $(FLOW_HOME)/platforms/asap7
IR_THREADS ?= 4

# Register files at 1.5 mW each (specification, section Power grid), the typical supply, and the limit of 3% per rail
# at 1.25 times the workload's power
IR_MACRO_MW ?= 1.5
IR_SUPPLY_V := 0.7
IR_LIMIT_PCT := 3
IR_LIMIT_SCALE := 1.25

# Sign-off's own setup for a cross-check: IR_MACRO_ADD=1 adds IR_MACRO_MW to each register file's Liberty power, and
# IR_M8_M9_RESISTANCE=0.01 (kOhm per um) replaces the flow's M8 and M9 values. Give such a run its own IR_DIR.
IR_MACRO_ADD ?= 0
IR_M8_M9_RESISTANCE ?=

IR_NETS := VDD VSS
IR_SCALES := 1.0 $(IR_LIMIT_SCALE)
IR_RUNS := $(foreach net,$(IR_NETS),$(foreach scale,$(IR_SCALES),$(net)-$(scale)))
IR_DESIGN ?= design.json
IR_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('$(IR_DESIGN)'))['bench']['files']))")

# File list: kit cells as libraries, the register files' models, the final netlist, the bench and the dump
$(IR_DIR)/workload.f: $(CHECK_DIR)/cells/asap7_SL.v FORCE
	@mkdir -p $(@D)
	@test -f $(IR_NETLIST) || { echo "FAIL ir-estimate: no netlist $(IR_NETLIST)"; exit 1; }
	@{ for model in $(wildcard $(CHECK_CELLS)/asap7sc7p5t_*_RVT_*.v) $(CHECK_CELLS)/empty.v \
	       $(CHECK_DIR)/cells/asap7_L.v $(CHECK_DIR)/cells/asap7_SL.v; do echo "-v $$model"; done; \
	   echo $(CHECK_MACRO_MODELS) $(IR_NETLIST) $(IR_BENCH) $(IR_SCRIPTS)/workload_dump.sv | tr ' ' '\n'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The bench's workload run on the netlist, dumping every value change of the design
$(IR_DIR)/workload.vcd: $(IR_DIR)/workload.f $(IR_NETLIST) $(IR_SCRIPTS)/workload_dump.sv
	rm -f $@
	@start=$$(date +%s); \
	$(call workload_sim,$<,+test=workload +period_ns=1.25 +dump_file=$@,$(IR_DIR)/workload.log); status=$$?; \
	echo "workload.log: $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -h "^FIGURE\|^test " $(IR_DIR)/workload.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(IR_DIR)/workload.log)" != "BENCH PASS" ] || [ ! -s $@ ]; then \
	    rm -f $@; echo "FAIL ir-estimate: workload run, see $(IR_DIR)/workload.log"; exit 1; fi

# Power of every instance on that activity
$(IR_DIR)/instances.tsv: $(IR_DIR)/workload.vcd $(IR_DEF) $(IR_SPEF) $(IR_SCRIPTS)/power.tcl
	@start=$$(date +%s); \
	IR_PLATFORM=$(IR_PLATFORM) IR_DEF=$(IR_DEF) IR_SPEF=$(IR_SPEF) IR_SDC=constraints/func.sdc IR_VCD=$< \
	    IR_INSTANCES=$@.new openroad -exit -no_init -threads $(IR_THREADS) $(IR_SCRIPTS)/power.tcl \
	    > $(IR_DIR)/power.log 2>&1; status=$$?; \
	echo "power.log: $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(IR_DIR)/power.log)" != "IR ESTIMATE instances written" ]; then \
	    tail -n 20 $(IR_DIR)/power.log; echo "FAIL ir-estimate: power, see $(IR_DIR)/power.log"; exit 1; fi
	mv $@.new $@

# Bump feed points of each net, from sign-off's [power] sources (signoff/grimma_op_bumps_tall.toml for the tall outline)
IR_SOURCES_CONFIG ?= signoff/grimma_op_bumps.toml

$(IR_DIR)/VDD.vsrc: $(IR_SOURCES_CONFIG) $(IR_SCRIPTS)/sources.py
	@mkdir -p $(@D)
	python3 $(IR_SCRIPTS)/sources.py $< VDD $(IR_SUPPLY_V) $@

$(IR_DIR)/VSS.vsrc: $(IR_SOURCES_CONFIG) $(IR_SCRIPTS)/sources.py
	@mkdir -p $(@D)
	python3 $(IR_SCRIPTS)/sources.py $< VSS 0 $@

# One grid analysis per net and power scale, named NET-SCALE
ir_net = $(word 1,$(subst -, ,$(1)))
ir_scale = $(word 2,$(subst -, ,$(1)))

$(IR_DIR)/ir/%.log: $(IR_DIR)/instances.tsv $(IR_DIR)/VDD.vsrc $(IR_DIR)/VSS.vsrc $(IR_SCRIPTS)/ir.tcl flow/checks.tcl
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	IR_PLATFORM=$(IR_PLATFORM) IR_DEF=$(IR_DEF) IR_INSTANCES=$< IR_NET=$(call ir_net,$*) IR_SCALE=$(call ir_scale,$*) \
	    IR_MACRO_MW=$(IR_MACRO_MW) IR_MACRO_ADD=$(IR_MACRO_ADD) IR_M8_M9_RESISTANCE=$(IR_M8_M9_RESISTANCE) \
	    IR_SUPPLY_V=$(IR_SUPPLY_V) IR_SOURCES=$(IR_DIR)/$(call ir_net,$*).vsrc \
	    IR_VOLTAGES=$(IR_DIR)/ir/$*.voltage.csv openroad -exit -no_init -threads 1 $(IR_SCRIPTS)/ir.tcl \
	    > $@.new 2>&1; status=$$?; \
	echo "ir/$*.log: $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ]; then tail -n 20 $@.new; echo "FAIL ir-estimate: grid analysis, see $@.new"; exit 1; fi
	mv $@.new $@

# The figures; fails where a log or voltage file lacks one
ir_run_files = --run $(call ir_net,$(1)) $(call ir_scale,$(1)) $(IR_DIR)/ir/$(1).log $(IR_DIR)/ir/$(1).voltage.csv

ir-estimate: $(foreach run,$(IR_RUNS),$(IR_DIR)/ir/$(run).log)
	python3 $(IR_SCRIPTS)/summary.py --power-log $(IR_DIR)/power.log --instances $(IR_DIR)/instances.tsv \
	    $(foreach run,$(IR_RUNS),$(call ir_run_files,$(run))) \
	    --macro-mw $(IR_MACRO_MW) $(if $(filter 1,$(IR_MACRO_ADD)),--macro-add) --supply-v $(IR_SUPPLY_V) \
	    --limit-pct $(IR_LIMIT_PCT) --limit-scale $(IR_LIMIT_SCALE) --output $(IR_DIR)/summary.txt

# Bump phases. Eight tall slices abutted at 103.68 um see the 50 um bump array shifted east by 3.68 um from one to the
# next, so the drop is judged at 1.25 times the workload's power with the feed points of each phase. IR_CENTRE_ROW=1
# puts the die centre on a bump row (the tall outline); IR_CENTRE_ROW=0 between two rows, as the wide outline's sources.
IR_PHASES ?= 0 3.68 7.36 11.04 14.72 18.4 22.08 25.76
IR_CENTRE_ROW ?= 1
IR_PHASE_DIR = $(IR_DIR)/phases
IR_PHASE_RUNS = $(foreach phase,$(IR_PHASES),$(foreach net,$(IR_NETS),$(phase)/$(net)))

$(IR_PHASE_DIR)/%/sources.toml: $(IR_DEF) scripts/bumps.py
	@mkdir -p $(@D)
	{ echo "[power]"; python3 scripts/bumps.py $(IR_DEF) --phase $* $(if $(filter 1,$(IR_CENTRE_ROW)),--centre-row); } \
	    > $@.new
	mv $@.new $@

$(IR_PHASE_DIR)/%/VDD.vsrc: $(IR_PHASE_DIR)/%/sources.toml $(IR_SCRIPTS)/sources.py
	python3 $(IR_SCRIPTS)/sources.py $< VDD $(IR_SUPPLY_V) $@

$(IR_PHASE_DIR)/%/VSS.vsrc: $(IR_PHASE_DIR)/%/sources.toml $(IR_SCRIPTS)/sources.py
	python3 $(IR_SCRIPTS)/sources.py $< VSS 0 $@

# One grid analysis per phase and net, named PHASE/NET; run them with make -j4 at most, one thread each
$(IR_PHASE_DIR)/%.log: $(IR_PHASE_DIR)/%.vsrc $(IR_DIR)/instances.tsv $(IR_SCRIPTS)/ir.tcl flow/checks.tcl
	@rm -f $(IR_PHASE_DIR)/$*.voltage.csv
	@start=$$(date +%s); \
	IR_PLATFORM=$(IR_PLATFORM) IR_DEF=$(IR_DEF) IR_INSTANCES=$(IR_DIR)/instances.tsv IR_NET=$(notdir $*) \
	    IR_SCALE=$(IR_LIMIT_SCALE) IR_MACRO_MW=$(IR_MACRO_MW) IR_MACRO_ADD=$(IR_MACRO_ADD) \
	    IR_M8_M9_RESISTANCE=$(IR_M8_M9_RESISTANCE) IR_SUPPLY_V=$(IR_SUPPLY_V) IR_SOURCES=$< \
	    IR_VOLTAGES=$(IR_PHASE_DIR)/$*.voltage.csv openroad -exit -no_init -threads 1 $(IR_SCRIPTS)/ir.tcl \
	    > $@.new 2>&1; status=$$?; \
	echo "phases/$*.log: $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ]; then tail -n 20 $@.new; echo "FAIL ir-phases: grid analysis, see $@.new"; exit 1; fi
	mv $@.new $@

# The table; fails on a drop over the limit at any phase, and where a file is missing or lacks a figure. The bumps
# and feed points are named here as well, so that make keeps them beside the table.
ir-phases: $(foreach phase,$(IR_PHASES),$(IR_PHASE_DIR)/$(phase)/sources.toml) \
	$(foreach run,$(IR_PHASE_RUNS),$(IR_PHASE_DIR)/$(run).vsrc $(IR_PHASE_DIR)/$(run).log)
	python3 $(IR_SCRIPTS)/phases.py --power-log $(IR_DIR)/power.log --instances $(IR_DIR)/instances.tsv \
	    $(foreach run,$(IR_PHASE_RUNS),--run $(subst /, ,$(run)) $(addprefix $(IR_PHASE_DIR)/$(run),.vsrc .log .voltage.csv)) \
	    --macro-mw $(IR_MACRO_MW) $(if $(filter 1,$(IR_MACRO_ADD)),--macro-add) --supply-v $(IR_SUPPLY_V) \
	    --scale $(IR_LIMIT_SCALE) --limit-pct $(IR_LIMIT_PCT) --output $(IR_PHASE_DIR)/summary.txt

.PHONY: ir-estimate ir-phases
