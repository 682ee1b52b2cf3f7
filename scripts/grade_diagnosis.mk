# Revision B's setup by path group against the 900 MHz grade's constraints

GRADE_DIAG_DIR := build/grade_900/diagnosis
GRADE_DIAG_PLATFORM := $(FLOW_HOME)/platforms/asap7
GRADE_DIAG_DEF := build/revb/flow/final/$(FLOW_TOP).def
GRADE_DIAG_SPEF := build/revb/flow/final/$(FLOW_TOP).spef
GRADE_DIAG_NETLIST := build/revb/flow/synth/$(FLOW_TOP).v
GRADE_DIAG_MODES := func capture bist shift

# shift keeps the release's constraints; the other modes and the layout's own take the grade's
grade_diag_sdc = $(if $(filter shift,$(1)),constraints/shift.sdc,constraints/$(1)_900.sdc)

# One session, run again at every call: the log must end with the script's last line
define grade_diag_session
	rm -rf $(if $(filter %.sdc,$@),$@ $(2),$(@D))
	mkdir -p $(dir $(2))
	$(1) openroad -exit -no_init -threads 1 scripts/grade_diagnosis.tcl > $(2) 2>&1 \
	    || { tail -n 20 $(2); exit 1; }
	test "$$(tail -n 1 $(2))" = "GRADE DIAGNOSIS DONE" || { tail -n 20 $(2); exit 1; }
endef

GRADE_DIAG_LAYOUT = GRADE_PLATFORM=$(GRADE_DIAG_PLATFORM) GRADE_DEF=$(GRADE_DIAG_DEF) GRADE_SPEF=$(GRADE_DIAG_SPEF)

# Constraints read once with the three corners, so that each corner's port budgets count from the same register
$(GRADE_DIAG_DIR)/routed/all/%.sdc: grade-diagnosis-inputs
	$(call grade_diag_session,$(GRADE_DIAG_LAYOUT) GRADE_CORNER=all GRADE_MODE=$* GRADE_SDC=$(call grade_diag_sdc,$*) \
	    GRADE_OUT=$(@D) GRADE_WRITE_SDC=$@,$(@D)/$*.log)

# The routed layout at SS in each mode, with the threshold what-if in func
$(GRADE_DIAG_DIR)/routed/SS/%/groups.tsv: $(GRADE_DIAG_DIR)/routed/all/%.sdc
	$(call grade_diag_session,$(GRADE_DIAG_LAYOUT) GRADE_CORNER=SS GRADE_MODE=$* GRADE_SDC=$< GRADE_OUT=$(@D) \
	    GRADE_WHAT_IF=$(if $(filter func,$*),1,0),$(@D)/log)

# Hold at the register files' inputs at FF, every mode's paths at once
$(GRADE_DIAG_DIR)/routed/FF/hold/macro_hold.tsv: $(GRADE_DIAG_DIR)/routed/all/flow.sdc
	$(call grade_diag_session,$(GRADE_DIAG_LAYOUT) GRADE_CORNER=FF GRADE_MODE=flow GRADE_SDC=$< GRADE_OUT=$(@D) \
	    GRADE_HOLD=1,$(@D)/log)

# The synthesized netlist at SS, ideal clocks and no wires
$(GRADE_DIAG_DIR)/synth/SS/%/groups.tsv: grade-diagnosis-inputs
	$(call grade_diag_session,GRADE_PLATFORM=$(GRADE_DIAG_PLATFORM) GRADE_NETLIST=$(GRADE_DIAG_NETLIST) GRADE_CORNER=SS \
	    GRADE_MODE=$* GRADE_SDC=$(call grade_diag_sdc,$*) GRADE_OUT=$(@D),$(@D)/log)

GRADE_DIAG_SESSIONS := $(foreach mode,$(GRADE_DIAG_MODES),$(GRADE_DIAG_DIR)/routed/SS/$(mode)/groups.tsv \
	$(GRADE_DIAG_DIR)/synth/SS/$(mode)/groups.tsv) $(GRADE_DIAG_DIR)/routed/FF/hold/macro_hold.tsv

# The inputs are released layouts and are never rebuilt from here, so they are checked rather than made. Run with
# -j 4: every session takes one thread.
grade-diagnosis-inputs:
	for input in $(GRADE_DIAG_DEF) $(GRADE_DIAG_SPEF) $(GRADE_DIAG_NETLIST) \
	        $(foreach mode,$(GRADE_DIAG_MODES) flow,$(call grade_diag_sdc,$(mode))); do \
	    test -f $$input || { echo "FAIL grade-diagnosis: no $$input"; exit 1; }; done

grade-diagnosis: $(GRADE_DIAG_SESSIONS)
	python3 scripts/grade_diagnosis.py --folder $(GRADE_DIAG_DIR) --report $(GRADE_DIAG_DIR)/diagnosis.rpt
	cat $(GRADE_DIAG_DIR)/diagnosis.rpt

.PHONY: grade-diagnosis grade-diagnosis-inputs
.SECONDARY: $(foreach mode,$(GRADE_DIAG_MODES) flow,$(GRADE_DIAG_DIR)/routed/all/$(mode).sdc)
