# Synthesis and the physical flow to placement, equivalence of its netlist, and the floorplan check.
# Every stage keeps a hash of its inputs and runs again only when that hash changes.

export FLOW_HOME ?= /opt/orfs/flow

include tools/flow_tools.mk

FLOW_TOP := grimma_op
FLOW_DIR := $(CURDIR)/build/flow
FLOW_THREADS := 4
FLOW_RESULTS = $(FLOW_DIR)/results/asap7/$(FLOW_TOP)/base
FLOW_LOGS = $(FLOW_DIR)/logs/asap7/$(FLOW_TOP)/base
FLOW_REPORTS = $(FLOW_DIR)/reports/asap7/$(FLOW_TOP)/base
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Settings of the stock flow: release 1.0's, or the 900 MHz grade's, which reads release 1.0's first
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_CONFIGS ?= flow/config.mk

# Sources: the RTL files of design.json in its order, else every file of rtl/ with the package first
FLOW_SOURCES ?= $(if $(wildcard design.json),$(shell python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f.startswith('rtl/')))"),rtl/grimma_pkg.sv $(filter-out rtl/grimma_pkg.sv,$(sort $(wildcard rtl/*.sv))))
FLOW_CONSTRAINTS ?= $(CURDIR)/constraints/flow.sdc
FLOW_CONSTRAINT_FILES = $(FLOW_CONSTRAINTS) $(filter-out $(FLOW_CONSTRAINTS),$(wildcard $(dir $(FLOW_CONSTRAINTS))*.tcl))

# Cells: slow-corner Liberty of three flavours, the macros' views last, and the cells no step may use
FLOW_FLAVOURS := L R SL
FLOW_MACRO_LIBS := $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
# From the clock tree on, where hold is repaired (the 900 MHz grade lets the kit's delay cells out here)
FLOW_REPAIR_DONT_USE ?= $(FLOW_DONT_USE)
# Slew aim of the clock trees at the register clock pins in ps; empty leaves the libraries' own (the 900 MHz grade
# sets one)
FLOW_CTS_SLEW ?=
FLOW_EQUIVALENCE_LIBS = $(foreach flavour,$(FLOW_FLAVOURS),$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(flavour)VT_SS_nldm_2*.lib*)) $(FLOW_MACRO_LIBS)
FLOW_SCAN_OUTPUTS := scan_out

FLOW_NETLIST := $(FLOW_DIR)/synth/$(FLOW_TOP).v
FLOW_PLACED_NETLIST := $(FLOW_DIR)/place/$(FLOW_TOP).v
FLOW_PLACED_DEF := $(FLOW_DIR)/place/$(FLOW_TOP).def

FLOW_FLOORPLAN_HOOKS := $(addprefix flow/,read_constraints.tcl pre_floorplan.tcl floorplan.tcl pins.tcl pin_procs.tcl pdn.tcl scan.tcl checks.tcl post_floorplan.tcl post_pdn.tcl)
FLOW_PLACE_HOOKS := $(addprefix flow/,scan.tcl checks.tcl post_global_place.tcl post_detail_place.tcl)
FLOW_CTS_HOOKS := $(addprefix flow/,read_constraints.tcl cts.tcl post_cts.tcl clock_branch_procs.tcl macro_clock_branch.tcl scan.tcl \
	slack.tcl)
# Hooks and inputs that a layout's own settings add to the floorplan and placement stages (release 1.5's pins and
# spare islands)
FLOW_FLOORPLAN_EXTRA ?=
FLOW_PLACE_EXTRA ?=
FLOW_ROUTE_HOOKS := $(addprefix flow/,pre_global_route.tcl post_global_route.tcl slack.tcl)
FLOW_FINAL_HOOKS := $(addprefix flow/,final_timing.tcl slack.tcl)

# The stages from the clock tree on may run on more threads when the machine has them to spare. The count is left
# out of their hashes.
FLOW_LAYOUT_THREADS ?= 4

# The settings of flow/config.mk (and of the grade's config.mk) up to the section of the named stage. A config.mk is
# ordered by stage, so a stage hashes every setting ahead of its successor's, and a change in a later section leaves
# earlier stages alone.
flow_settings = { $(foreach config,$(FLOW_CONFIGS),sed -n '1,/^\# $(1)/p' $(config);) } | sha256sum

# Writes the hash of files, settings and the config.mk part named by the third argument; the file changes only
# when the hash does, and each call writes its own temporary file, so that makes running side by side may hash the
# same inputs. A stage removes only its own results: make has already looked at the later stages' files,
# which stay valid while the database they hash is unchanged.
define flow_hash
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; $(if $(3),$(call flow_settings,$(3));) } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(notdir $@) changed"; fi
endef

# Wall time of each stage, in build/flow/runtimes.txt
flow_clock_start = @mkdir -p $(FLOW_DIR) && date +%s > $(FLOW_DIR)/$(1).start
flow_clock_stop = @echo "$(1): $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/$(1).start) )) s" | tee -a $(FLOW_DIR)/runtimes.txt

.PHONY: synth floorplan place equivalence check-floorplan place-image cts grt route final FORCE
FORCE:

# Synthesis
$(FLOW_DIR)/hash/synth: FORCE
	$(call flow_hash,$(FLOW_SOURCES) $(FLOW_CONSTRAINT_FILES) tools/synth.tcl tools/flow_tools.mk,$(FLOW_FLAVOURS) $(FLOW_DONT_USE) $(FLOW_THREADS))

$(FLOW_NETLIST): $(FLOW_DIR)/hash/synth
	$(call flow_clock_start,synth)
	$(flow_synthesize)
	$(call flow_clock_stop,synth)

synth: $(FLOW_NETLIST)

# Floorplan: die, pins, scan flops, macros, taps and power grid
$(FLOW_DIR)/hash/floorplan: $(FLOW_NETLIST) FORCE
	$(call flow_hash,$(FLOW_NETLIST) $(FLOW_CONSTRAINT_FILES) $(FLOW_FLOORPLAN_HOOKS) $(FLOW_FLOORPLAN_EXTRA) tools/flow_tools.mk,$(FLOW_DONT_USE) $(FLOW_THREADS),Clock tree)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_DIR)/hash/floorplan
	@mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/2_*
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp flow/read_constraints.tcl $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call flow_clock_start,floorplan)
	$(FLOW_ORFS) do-1_synth do-floorplan
	$(call flow_clock_stop,floorplan)

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# Placement: global placement, scan stitching, repair and detailed placement
$(FLOW_DIR)/hash/place: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call flow_hash,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_PLACE_HOOKS) $(FLOW_PLACE_EXTRA) tools/flow_tools.mk,$(FLOW_DONT_USE) $(FLOW_THREADS),Clock tree)

$(FLOW_PLACED_DEF): $(FLOW_DIR)/hash/place
	@mkdir -p $(FLOW_DIR)/place
	rm -f $(FLOW_RESULTS)/3_*
	$(call flow_clock_start,place)
	$(FLOW_ORFS) do-place
	cp $(FLOW_RESULTS)/3_place.v $(FLOW_PLACED_NETLIST)
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_DIR)/place/$(FLOW_TOP).sdc
	cp $(FLOW_REPORTS)/3_place_*.rpt $(FLOW_REPORTS)/3_scan_chains.rpt $(FLOW_DIR)/place/
	cp $(FLOW_RESULTS)/3_place.def $(FLOW_PLACED_DEF)
	$(call flow_clock_stop,place)

place: $(FLOW_PLACED_DEF)

# Equivalence of the placed netlist with the RTL
equivalence: $(FLOW_PLACED_DEF)
	$(flow_equivalence)

# Floorplan and scan targets on the placed design, against the level's outline (wide or tall) and, where
# FLOW_PIN_ORDER names one, its own pin order file
FLOW_OUTLINE ?= wide
FLOW_PIN_ORDER ?=

check-floorplan: $(FLOW_PLACED_DEF)
	FLOW_DEF=$(FLOW_PLACED_DEF) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_CONFIG="$(FLOW_CONFIGS)" FLOW_OUTLINE=$(FLOW_OUTLINE) \
	    $(if $(FLOW_PIN_ORDER),FLOW_PIN_ORDER=$(FLOW_PIN_ORDER) )openroad -exit -no_init -threads $(FLOW_THREADS) \
	    scripts/check_floorplan.tcl

# The same check on a final layout (FINAL_DEF), with the settings of the flow that made it (FINAL_CONFIGS)
FINAL_CONFIGS ?= $(FLOW_CONFIGS)

check-floorplan-final:
	@test -f "$(FINAL_DEF)" || { echo "FAIL check-floorplan-final: no DEF '$(FINAL_DEF)'"; exit 1; }
	FLOW_DEF=$(FINAL_DEF) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_CONFIG="$(FINAL_CONFIGS)" FLOW_OUTLINE=$(FLOW_OUTLINE) \
	    $(if $(FLOW_PIN_ORDER),FLOW_PIN_ORDER=$(FLOW_PIN_ORDER) )openroad -exit -no_init -threads $(FLOW_THREADS) \
	    scripts/check_floorplan.tcl

.PHONY: check-floorplan-final

# Picture of the placed design
$(FLOW_DIR)/place/$(FLOW_TOP).png: $(FLOW_PLACED_DEF) flow/image.py
	FLOW_DEF=$(FLOW_PLACED_DEF) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_IMAGE=$@ \
	    klayout -zz -r flow/image.py > $(FLOW_DIR)/place/image.log 2>&1 || { tail -n 20 $(FLOW_DIR)/place/image.log; exit 1; }

place-image: $(FLOW_DIR)/place/$(FLOW_TOP).png

# Clock tree, with timing repaired at both corners against the built tree
$(FLOW_DIR)/hash/cts: $(FLOW_PLACED_DEF) FORCE
	$(call flow_hash,$(FLOW_RESULTS)/3_place.odb $(FLOW_CONSTRAINT_FILES) $(FLOW_CTS_HOOKS) tools/flow_tools.mk,$(FLOW_REPAIR_DONT_USE)$(if $(FLOW_CTS_SLEW), cts_slew=$(FLOW_CTS_SLEW))$(if $(filter-out 50,$(FLOW_CTS_SKEW)), cts_skew=$(FLOW_CTS_SKEW)),Global route)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_DIR)/hash/cts
	rm -f $(FLOW_RESULTS)/4_*
	$(call flow_clock_start,cts)
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_REPAIR_DONT_USE)" NUM_CORES=$(FLOW_LAYOUT_THREADS) do-cts
	$(call flow_clock_stop,cts)

cts: $(FLOW_RESULTS)/4_cts.odb

# Global route, with repair on its parasitics. Its slack report decides whether detailed routing is worth a run.
$(FLOW_DIR)/hash/grt: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call flow_hash,$(FLOW_RESULTS)/4_cts.odb $(FLOW_ROUTE_HOOKS) tools/flow_tools.mk,$(FLOW_REPAIR_DONT_USE),Detailed route)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/hash/grt
	rm -f $(FLOW_RESULTS)/5_1_*
	$(call flow_clock_start,grt)
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_REPAIR_DONT_USE)" NUM_CORES=$(FLOW_LAYOUT_THREADS) do-5_1_grt
	$(call flow_clock_stop,grt)
	head -n 5 $(FLOW_REPORTS)/5_global_route_slack.rpt

grt: $(FLOW_RESULTS)/5_1_grt.odb

# Detailed route and filler. The stock do-route target would run global routing again, so its steps are named. Where
# the settings name a routed ECO (FLOW_ROUTED_ECO, a macro with its files in FLOW_ROUTED_ECO_FILES and its settings in
# FLOW_ROUTED_ECO_SETTINGS), it runs on the routed database and writes 5_route.odb again.
FLOW_ROUTED_ECO ?=
FLOW_ROUTED_ECO_FILES ?=
FLOW_ROUTED_ECO_SETTINGS ?=

$(FLOW_DIR)/hash/route: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	$(call flow_hash,$(FLOW_RESULTS)/5_1_grt.odb tools/flow_tools.mk $(FLOW_ROUTED_ECO_FILES),$(FLOW_ROUTED_ECO_SETTINGS),Finish)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_DIR)/hash/route
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.*
	$(call flow_clock_start,route)
	$(FLOW_ORFS) NUM_CORES=$(FLOW_LAYOUT_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_clock_stop,route)
	$(if $(FLOW_ROUTED_ECO),$(call $(FLOW_ROUTED_ECO)))

route: $(FLOW_RESULTS)/5_route.odb

# Final database, extracted timing at both corners, GDS with the platform's layer map, and the files for sign-off
FLOW_FINAL_DIR := $(FLOW_DIR)/final
FLOW_FINAL_GDS := $(FLOW_FINAL_DIR)/$(FLOW_TOP).gds

$(FLOW_DIR)/hash/final: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call flow_hash,$(FLOW_RESULTS)/5_route.odb $(FLOW_FINAL_HOOKS) tools/flow_tools.mk $(FLOW_CONFIGS))

$(FLOW_FINAL_GDS): $(FLOW_DIR)/hash/final
	rm -rf $(FLOW_RESULTS)/6_* $(FLOW_FINAL_DIR)
	$(call flow_clock_start,final)
	$(FLOW_ORFS) NUM_CORES=$(FLOW_LAYOUT_THREADS) do-finish
	$(FLOW_ORFS) NUM_CORES=$(FLOW_LAYOUT_THREADS) do-gds
	mkdir -p $(FLOW_FINAL_DIR)
	for kind in def v sdc spef; do cp $(FLOW_RESULTS)/6_final.$$kind $(FLOW_FINAL_DIR)/$(FLOW_TOP).$$kind; done
	cp $(FLOW_REPORTS)/6_final_*.rpt $(FLOW_REPORTS)/5_route_drc.rpt $(FLOW_FINAL_DIR)/
	cp $(FLOW_RESULTS)/6_final.gds $@
	$(call flow_clock_stop,final)

# Picture of the routed design, wires included
$(FLOW_FINAL_DIR)/$(FLOW_TOP).png: $(FLOW_FINAL_GDS) flow/final_image.tcl
	FLOW_DEF=$(FLOW_FINAL_DIR)/$(FLOW_TOP).def FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/final_image.tcl > $(FLOW_FINAL_DIR)/image.log 2>&1 \
	    || { tail -n 20 $(FLOW_FINAL_DIR)/image.log; exit 1; }

final: $(FLOW_FINAL_GDS) $(FLOW_FINAL_DIR)/$(FLOW_TOP).png
