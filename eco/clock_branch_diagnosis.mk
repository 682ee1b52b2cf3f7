# Diagnosis of the register-file clock branch on a routed layout, release 1.2's unless CBD_DEF and CBD_SPEF name
# another (the ECO's, for the tables after it, with its own CBD_DIR)

CBD_DIR ?= build/clock_branch/diagnosis
CBD_DEF ?= build/recovery/flow/final/$(FLOW_TOP).def
CBD_SPEF ?= build/recovery/flow/final/$(FLOW_TOP).spef
CBD_PLATFORM := $(FLOW_PLATFORM)
CBD_MODES := func capture bist shift
CBD_SLEW_LIMIT_PS := 60
CBD_WINDOW_UM := 10
CBD_WINDOW_ROWS := 5

# The flow's row halo around the macros, read from its own settings
CBD_HALO_X := $(shell sed -n 's/^export MACRO_ROWS_HALO_X *= *//p' flow/config.mk)
CBD_HALO_Y := $(shell sed -n 's/^export MACRO_ROWS_HALO_Y *= *//p' flow/config.mk)

CBD_LAYOUT = BRANCH_PLATFORM=$(CBD_PLATFORM) BRANCH_DEF=$(CBD_DEF) BRANCH_SPEF=$(CBD_SPEF)

# One session, run again at every call. It fails unless the tool exits cleanly and its log ends with the script's
# last line.
define cbd_session
	rm -rf $(if $(filter %.sdc,$@),$@ $(2),$(@D))
	mkdir -p $(dir $(2))
	$(1) openroad -exit -no_init -threads 1 eco/clock_branch_timing.tcl > $(2) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(2))" != "CLOCK BRANCH TIMING DONE" ]; then \
	    tail -n 20 $(2); echo "FAIL clock-branch-diagnosis: session $(2) (exit $$status)"; exit 1; fi
endef

# Constraints read once with the three corners, so that each corner's port budgets count from the same register
$(CBD_DIR)/all/%.sdc: clock-branch-diagnosis-inputs
	$(call cbd_session,$(CBD_LAYOUT) BRANCH_CORNER=all BRANCH_MODE=$* BRANCH_SDC=constraints/$*.sdc BRANCH_OUT=$(@D) \
	    BRANCH_WRITE_SDC=$@,$(@D)/$*.log)

# Setup and hold at SS, with the clock tables in func
$(CBD_DIR)/SS/%/groups.tsv: $(CBD_DIR)/all/%.sdc
	$(call cbd_session,$(CBD_LAYOUT) BRANCH_CORNER=SS BRANCH_MODE=$* BRANCH_SDC=$< BRANCH_OUT=$(@D) \
	    BRANCH_CLOCK=$(if $(filter func,$*),1,0) BRANCH_SLEW_LIMIT=$(CBD_SLEW_LIMIT_PS),$(@D)/log)

# Hold at TT
$(CBD_DIR)/TT/%/groups.tsv: $(CBD_DIR)/all/%.sdc
	$(call cbd_session,$(CBD_LAYOUT) BRANCH_CORNER=TT BRANCH_MODE=$* BRANCH_SDC=$< BRANCH_OUT=$(@D),$(@D)/log)

# Hold at FF, with the clock tables in func
$(CBD_DIR)/FF/%/groups.tsv: $(CBD_DIR)/all/%.sdc
	$(call cbd_session,$(CBD_LAYOUT) BRANCH_CORNER=FF BRANCH_MODE=$* BRANCH_SDC=$< BRANCH_OUT=$(@D) \
	    BRANCH_CLOCK=$(if $(filter func,$*),1,0) BRANCH_SLEW_LIMIT=$(CBD_SLEW_LIMIT_PS),$(@D)/log)

# Cell area and the sites beside the macro clock pins, from the DEF alone
$(CBD_DIR)/layout/area.tsv: clock-branch-diagnosis-inputs
	$(call cbd_session,$(CBD_LAYOUT) BRANCH_CORNER=layout BRANCH_MODE=layout BRANCH_OUT=$(@D) \
	    BRANCH_HALO_X=$(CBD_HALO_X) BRANCH_HALO_Y=$(CBD_HALO_Y) BRANCH_WINDOW_UM=$(CBD_WINDOW_UM) \
	    BRANCH_WINDOW_ROWS=$(CBD_WINDOW_ROWS),$(@D)/log)

CBD_SESSIONS := $(foreach corner,SS TT FF,$(foreach mode,$(CBD_MODES),$(CBD_DIR)/$(corner)/$(mode)/groups.tsv)) \
	$(CBD_DIR)/layout/area.tsv

# The layout is never rebuilt from here, so its files are checked rather than made. Run with -j 8: every session
# takes one thread.
clock-branch-diagnosis-inputs:
	@for input in $(CBD_DEF) $(CBD_SPEF) $(foreach mode,$(CBD_MODES),constraints/$(mode).sdc) flow/config.mk; do \
	    test -f $$input || { echo "FAIL clock-branch-diagnosis: no $$input"; exit 1; }; done
	@test -n "$(CBD_HALO_X)" -a -n "$(CBD_HALO_Y)" || { echo "FAIL clock-branch-diagnosis: no row halo in flow/config.mk"; exit 1; }

clock-branch-diagnosis: $(CBD_SESSIONS)
	python3 eco/clock_branch_diagnosis.py --folder $(CBD_DIR) --modes $(CBD_MODES) --limit $(CBD_SLEW_LIMIT_PS) \
	    --def $(CBD_DEF) --spef $(CBD_SPEF) --report $(CBD_DIR)/diagnosis.rpt
	cat $(CBD_DIR)/diagnosis.rpt

.PHONY: clock-branch-diagnosis clock-branch-diagnosis-inputs
.SECONDARY: $(foreach mode,$(CBD_MODES),$(CBD_DIR)/all/$(mode).sdc)
