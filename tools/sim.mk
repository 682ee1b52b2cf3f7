# The team's simulator (Poppy) for the bench, and the plusargs of every run from design.json.

SIM_DIR := build/sim
SIM_SEED ?= 1
# make sim SIM_DESIGN=build/revb/design.json runs revision B's sources
SIM_DESIGN ?= design.json
SIM_RUNS = $(shell python3 -c "import json; print(' '.join(a.replace('+', '').replace(' ', ',') for a in json.load(open('$(SIM_DESIGN)'))['bench']['plusargs']))")

# rewritten on every call, since SIM_DESIGN may name another design than the last one
$(SIM_DIR)/files.f: $(SIM_DESIGN) scripts/filelist.py FORCE
	mkdir -p $(SIM_DIR)
	SIM_DESIGN=$(SIM_DESIGN) python3 scripts/filelist.py $(SIM_MODELS) > $@

# make sim RUN=test=workload    one run
# make sim-all                  every run of design.json, in sequence
# The simulator exits 0 after a failed check that only prints, so a run passes only on BENCH PASS as its last line
sim: $(SIM_DIR)/files.f
	@poppy sim -f $(SIM_DIR)/files.f --top grimma_op_tb $(addprefix --top ,$(SIM_EXTRA_TOPS)) --seed $(SIM_SEED) $(addprefix +,$(subst $(comma), ,$(RUN))) +period_ns=1.25 \
	    2>&1 | tee $(SIM_DIR)/sim.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SIM_DIR)/sim.log)" != "BENCH PASS" ]; then echo "FAIL $(RUN)"; exit 1; fi

sim-all: $(SIM_DIR)/files.f
	@for run in $(SIM_RUNS); do \
	    echo "== $$run"; \
	    poppy sim -f $(SIM_DIR)/files.f --top grimma_op_tb --seed $(SIM_SEED) $$(echo +$$run | sed 's/,/ +/g') +period_ns=1.25 \
	        > $(SIM_DIR)/$$run.log 2>&1; status=$$?; tail -n 1 $(SIM_DIR)/$$run.log; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SIM_DIR)/$$run.log)" != "BENCH PASS" ]; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: sim sim-all
