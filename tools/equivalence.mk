# Equivalence of the placed netlist with the RTL, scan held off and the scan outputs taken off both sides

FLOW_EQUIVALENCE_TOOL := eqcheck

# Time that the checker may spend before it answers; no answer counts as a failure
FLOW_EQUIVALENCE_SECONDS ?= 1500

# The checker refuses links and inputs in its working folder, so it runs in the real folder with inputs below it
FLOW_EQUIVALENCE_DIR = $(realpath $(FLOW_DIR))/eqcheck
# Synthesis's record of its steps, which guides the proof; a layout made by ECO from another flow's synthesis names
# that flow's
FLOW_EQUIVALENCE_HINTS = $(realpath $(FLOW_DIR))/synth/stages

# The snoop order queue has 48 places behind a 6-bit read pointer, so the reference reads x past its end
# (head_index), and cases without a default leave x constants. Synthesis may put any value there, so the job takes
# an x of the reference as any value. That would also let a new x pass unseen, so an x anywhere else stops the run.
FLOW_EQUIVALENCE_X_SITES := Const u_core.u_snoop_out.head_index

define flow_equivalence
	rm -rf $(FLOW_EQUIVALENCE_DIR) && mkdir -p $(FLOW_EQUIVALENCE_DIR)/inputs
	$(FLOW_SYNTH_TOOL) ref --top $(FLOW_TOP) $(foreach lib,$(FLOW_EQUIVALENCE_LIBS),--lib $(lib)) \
	    $(foreach port,$(FLOW_SCAN_OUTPUTS),--remove-port $(port)) \
	    --findings $(FLOW_EQUIVALENCE_DIR)/inputs/reference.found \
	    -o $(FLOW_EQUIVALENCE_DIR)/inputs/reference.v $(abspath $(FLOW_SOURCES)) > $(FLOW_EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || { tail -n 20 $(FLOW_EQUIVALENCE_DIR)/reference.log; exit 1; }
	awk '$$1 == "x" && index(" $(FLOW_EQUIVALENCE_X_SITES) ", " " $$2 " ") == 0 { print "x in the reference: " $$0; found = 1 } END { exit found }' \
	    $(FLOW_EQUIVALENCE_DIR)/inputs/reference.found

	python3 $(CURDIR)/flow/drop_ports.py $(FLOW_PLACED_NETLIST) $(FLOW_EQUIVALENCE_DIR)/inputs/placed.v $(FLOW_SCAN_OUTPUTS)

	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/placed.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: '$(FLOW_TOP)'" \
	    "verilog_design2_top: '$(FLOW_TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(FLOW_EQUIVALENCE_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: [core_clk, fabric_clk, tap_tck]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['$(FLOW_EQUIVALENCE_HINTS)']" \
	    "budget_wall_s: $(FLOW_EQUIVALENCE_SECONDS)" \
	    "threads: $(FLOW_THREADS)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(FLOW_EQUIVALENCE_DIR)/job.yaml

	cd $(FLOW_EQUIVALENCE_DIR) && $(FLOW_EQUIVALENCE_TOOL) --config job.yaml > result.txt 2>&1; \
	    status=$$?; tail -n 5 result.txt; exit $$status
endef
