# Area and power recovery of revision B as a physical ECO on its routed database: the routed timing of revision B's
# final layout at FF, TT and SS, the plan for its hold buffers, the ECO, and the release's final stage on the result.
# Every step hashes its inputs like flow/flow.mk.

REC_DIR := $(CURDIR)/build/recovery
REC_FLOW := $(REC_DIR)/flow
REC_RESULTS := $(REC_FLOW)/results/asap7/$(FLOW_TOP)/base
REC_REPORTS := $(REC_FLOW)/reports/asap7/$(FLOW_TOP)/base
REC_ECO_DIR := $(REC_FLOW)/eco
REC_FINAL_DIR := $(REC_FLOW)/final
REC_TIMING := $(REC_DIR)/timing
REC_PLAN := $(REC_DIR)/plan.txt
REC_CHAIN_REPORT := $(REC_ECO_DIR)/3_scan_chains.rpt

# Revision B's final layout, the start
REC_START_DEF := $(REVB_FINAL_DIR)/$(FLOW_TOP).def
REC_START_SPEF := $(REVB_FINAL_DIR)/$(FLOW_TOP).spef
REC_START_DB := $(REVB_ROUTED)
REC_START_SDC := $(REVB_RESULTS)/5_route.sdc

# The rule by which a hold buffer goes (specification, section Hold repair): each pin below it keeps this much hold
# slack at every corner over the 10 ps uncertainty, and a buffer that changes cell keeps this much setup slack at SS
REC_HOLD_MARGIN_PS := 5
REC_SETUP_KEEP_PS := 60
# Hold slack that every end keeps on the routed result, and the delay cell that mends an end under it
REC_KEEP_HOLD_PS := 3
REC_DELAY_CELL := HB1xp67_ASAP7_75t_R
REC_CORNERS := FF TT SS

# Routed timing of revision B at each corner, with the flow's constraints and its routed SPEF: the constraints are
# first read with all three corners loaded, which fixes the registers that the port budgets count from, and written
# out for the one-corner sessions
$(REC_DIR)/hash/timing: $(REVB_FINAL_DIR)/$(FLOW_TOP).gds FORCE
	$(call flow_hash,$(REC_START_DEF) $(REC_START_SPEF) eco/recovery_timing.tcl $(FLOW_CONSTRAINT_FILES))

$(REC_TIMING)/SS/pins.tsv: $(REC_DIR)/hash/timing
	rm -rf $(REC_TIMING)
	mkdir -p $(REC_TIMING)/all
	DIAG_DEF=$(REC_START_DEF) DIAG_SPEF=$(REC_START_SPEF) DIAG_PLATFORM=$(FLOW_PLATFORM) DIAG_SDC=$(FLOW_CONSTRAINTS) \
	DIAG_CORNER=all DIAG_OUT=$(REC_TIMING)/all DIAG_WRITE_SDC=$(REC_TIMING)/all/constraints.sdc \
	    openroad -exit -no_init -threads 4 eco/recovery_timing.tcl > $(REC_TIMING)/all/log 2>&1 \
	    || { tail -n 5 $(REC_TIMING)/all/log; exit 1; }
	status=0; \
	for corner in $(REC_CORNERS); do \
	    mkdir -p $(REC_TIMING)/$$corner; \
	    DIAG_DEF=$(REC_START_DEF) DIAG_SPEF=$(REC_START_SPEF) DIAG_PLATFORM=$(FLOW_PLATFORM) \
	    DIAG_SDC=$(REC_TIMING)/all/constraints.sdc DIAG_CORNER=$$corner DIAG_OUT=$(REC_TIMING)/$$corner \
	    DIAG_STRUCTURE=$$([ $$corner = FF ] && echo 1 || echo 0) DIAG_HOLD_PATHS=$$([ $$corner = FF ] && echo 1 || echo 0) \
	        openroad -exit -no_init -threads 2 eco/recovery_timing.tcl > $(REC_TIMING)/$$corner/log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in $(REC_CORNERS); do \
	    if [ "$$(tail -n 1 $(REC_TIMING)/$$corner/log)" != "DIAGNOSIS TIMING DONE" ]; then \
	        tail -n 5 $(REC_TIMING)/$$corner/log; status=1; fi; \
	done; \
	exit $$status

# The plan: which hold buffers go, and which cell each kept one becomes
$(REC_DIR)/hash/plan: $(REC_TIMING)/SS/pins.tsv FORCE
	$(call flow_hash,$(foreach corner,$(REC_CORNERS),$(REC_TIMING)/$(corner)/pins.tsv $(REC_TIMING)/$(corner)/hold_buffer_loads.tsv) \
	    $(REC_TIMING)/FF/hold_buffers.tsv $(REC_TIMING)/FF/cells.tsv eco/recovery_plan.py eco/liberty_delay.py,$(REC_HOLD_MARGIN_PS) $(REC_SETUP_KEEP_PS))

$(REC_PLAN): $(REC_DIR)/hash/plan
	python3 eco/recovery_plan.py --ff $(REC_TIMING)/FF --tt $(REC_TIMING)/TT --ss $(REC_TIMING)/SS \
	    --liberty $(FLOW_PLATFORM)/lib/NLDM --margin $(REC_HOLD_MARGIN_PS) --setup $(REC_SETUP_KEEP_PS) --plan $@.new \
	    --ends $(REC_DIR)/plan_ends.tsv
	mv $@.new $@

recovery-plan: $(REC_PLAN)

# The ECO on revision B's routed database, written as this flow's 5_route.odb
REC_ROUTED := $(REC_RESULTS)/5_route.odb

$(REC_FLOW)/hash/eco: $(REC_PLAN) FORCE
	$(call flow_hash,$(REC_START_DB) $(REC_START_SDC) $(REC_PLAN) eco/recover.tcl eco/eco_procs.tcl eco/recovery_timing.tcl flow/scan.tcl \
	    flow/slack.tcl tools/eco_tools.mk tools/flow_tools.mk flow/config.mk,$(REC_KEEP_HOLD_PS) $(REC_DELAY_CELL) $(RECOVERY_EXTRACT_ARGS))

$(REC_ROUTED): FLOW_DIR = $(REC_FLOW)
$(REC_ROUTED): FLOW_NETLIST = $(REVB_NETLIST)
$(REC_ROUTED): $(REC_FLOW)/hash/eco
	rm -rf $(REC_RESULTS)/5_* $(REC_ECO_DIR)
	mkdir -p $(REC_RESULTS) $(REC_ECO_DIR)
	cp $(REC_START_DB) $(REC_RESULTS)/5_route_revb.odb
	cp $(REC_START_SDC) $(REC_RESULTS)/5_route.sdc
	$(call flow_clock_start,recovery)
	RECOVERY_START=5_route_revb.odb RECOVERY_PLAN=$(REC_PLAN) RECOVERY_REPORTS=$(REC_ECO_DIR) \
	RECOVERY_REPORT=$(REC_ECO_DIR)/recovery.rpt RECOVERY_CHAIN_REPORT=$(REC_CHAIN_REPORT) \
	RECOVERY_KEEP_HOLD=$(REC_KEEP_HOLD_PS) RECOVERY_DELAY_CELL=$(REC_DELAY_CELL) RECOVERY_EXTRACT_ARGS="$(RECOVERY_EXTRACT_ARGS)" \
	RECOVERY_TIMING_SCRIPT=$(CURDIR)/eco/recovery_timing.tcl \
	    $(FLOW_ORFS) NUM_CORES=$(FLOW_LAYOUT_THREADS) run RUN_SCRIPT=$(CURDIR)/eco/recover.tcl RUN_LOG_NAME_STEM=5_recovery \
	    > /dev/null 2>&1 || { tail -n 30 $(REC_FLOW)/logs/asap7/$(FLOW_TOP)/base/5_recovery.log; exit 1; }
	test -f $@
	cat $(REC_ECO_DIR)/recovery.rpt
	$(call flow_clock_stop,recovery)

# The release's final stage on the result: extraction, timing reports and the GDS
$(REC_FLOW)/hash/final: $(REC_ROUTED) FORCE
	$(call flow_hash,$(REC_ROUTED) $(FLOW_FINAL_HOOKS) tools/flow_tools.mk flow/config.mk)

$(REC_FINAL_DIR)/$(FLOW_TOP).gds: FLOW_DIR = $(REC_FLOW)
$(REC_FINAL_DIR)/$(FLOW_TOP).gds: FLOW_NETLIST = $(REVB_NETLIST)
$(REC_FINAL_DIR)/$(FLOW_TOP).gds: $(REC_FLOW)/hash/final
	rm -rf $(REC_RESULTS)/6_* $(REC_FINAL_DIR)
	$(call flow_clock_start,final)
	$(FLOW_ORFS) NUM_CORES=$(FLOW_LAYOUT_THREADS) do-finish
	$(FLOW_ORFS) NUM_CORES=$(FLOW_LAYOUT_THREADS) do-gds
	mkdir -p $(REC_FINAL_DIR)
	for kind in def v sdc spef odb; do cp $(REC_RESULTS)/6_final.$$kind $(REC_FINAL_DIR)/$(FLOW_TOP).$$kind; done
	cp $(REC_REPORTS)/6_final_*.rpt $(REC_ECO_DIR)/5_route_drc.rpt $(REC_FINAL_DIR)/
	cp $(REC_RESULTS)/6_final.gds $@
	$(call flow_clock_stop,final)

# Picture of the routed result, wires included
$(REC_FINAL_DIR)/$(FLOW_TOP).png: $(REC_FINAL_DIR)/$(FLOW_TOP).gds flow/final_image.tcl
	FLOW_DEF=$(REC_FINAL_DIR)/$(FLOW_TOP).def FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/final_image.tcl > $(REC_FINAL_DIR)/image.log 2>&1 \
	    || { tail -n 20 $(REC_FINAL_DIR)/image.log; exit 1; }

recovery: $(REC_FINAL_DIR)/$(FLOW_TOP).gds $(REC_FINAL_DIR)/$(FLOW_TOP).png

# Equivalence of the recovered netlist with revision B's RTL
recovery-equivalence: FLOW_DIR = $(REC_FLOW)
recovery-equivalence: FLOW_SOURCES = $(REVB_SOURCES)
recovery-equivalence: FLOW_PLACED_NETLIST = $(REC_FINAL_DIR)/$(FLOW_TOP).v
recovery-equivalence: FLOW_EQUIVALENCE_HINTS = $(realpath $(REVB_FLOW))/synth/stages
recovery-equivalence: $(REC_FINAL_DIR)/$(FLOW_TOP).gds
	$(call flow_clock_start,equivalence)
	$(flow_equivalence)
	$(call flow_clock_stop,equivalence)

# The diagnosis of revision B's layout (runs/recovery-1.rst): the timing tables above and the workload's power by
# instance from a sign-off run of revision B (RECOVERY_POWER)
RECOVERY_POWER ?= build/signoff/revb/power/instances.tsv
recovery-diagnosis: $(REC_TIMING)/SS/pins.tsv
	@test -f $(RECOVERY_POWER) || { echo "FAIL recovery-diagnosis: no power table $(RECOVERY_POWER); run signoff-revb first"; exit 1; }
	python3 eco/recovery_diagnosis.py --ff $(REC_TIMING)/FF --tt $(REC_TIMING)/TT --ss $(REC_TIMING)/SS \
	    --power $(RECOVERY_POWER) --liberty $(FLOW_PLATFORM)/lib/NLDM --margin $(REC_HOLD_MARGIN_PS) \
	    --report $(REC_DIR)/diagnosis.rpt $(if $(wildcard $(REC_PLAN)),--plan $(REC_PLAN))

.PHONY: recovery recovery-plan recovery-equivalence recovery-diagnosis
