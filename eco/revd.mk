# Revision D: revision C's sources with the patches of eco/revd applied after those of eco/revb and eco/revc, in
# build/revd. Its bench runs revision D's tests within sign-off's twelve runs: the errors test joins the basic run and
# the new tests join the runs of their kind, but for bist_resets, which takes a run of its own. make sim
# SIM_DESIGN=build/revd/design.json runs it.

REVD_DIR := build/revd
REVD_PATCHES := $(sort $(wildcard eco/revd/*.patch))
REVD_DESIGN := $(REVD_DIR)/design.json
REVD_BENCH_DROPPED := +test=errors
REVD_BENCH_RUNS := +test=bist_resets

$(REVD_DIR)/hash/sources: FORCE
	$(call flow_hash,$(REVB_PATCHES) $(REVC_PATCHES) $(REVD_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json \
	    eco/revb.mk eco/revc.mk eco/revd.mk,$(REVD_BENCH_DROPPED) $(REVD_BENCH_RUNS))

$(REVD_DESIGN): $(REVD_DIR)/hash/sources
	rm -rf $(REVD_DIR)/rtl $(REVD_DIR)/tb
	mkdir -p $(REVD_DIR)
	cp -r rtl tb $(REVD_DIR)/
	for patch in $(REVB_PATCHES) $(REVC_PATCHES) $(REVD_PATCHES); do patch -p1 -s -d $(REVD_DIR) < $$patch || exit 1; done
	python3 -c "import json, sys; d = json.load(open('design.json')); \
	    fix = lambda f: '$(REVD_DIR)/' + f if f.startswith(('rtl/', 'tb/')) else f; \
	    d['files'] = [fix(f) for f in d['files']]; d['bench']['files'] = [fix(f) for f in d['bench']['files']]; \
	    runs = [run for run in d['bench']['plusargs'] if run not in '$(REVD_BENCH_DROPPED)'.split()]; \
	    d['bench']['plusargs'] = runs + '$(REVD_BENCH_RUNS)'.split(); \
	    json.dump(d, open('$@', 'w'), indent=2); open('$@', 'a').write('\n')"

revd-sources: $(REVD_DESIGN)

.PHONY: revd-sources

# Revision D's bench run test=bist with two stuck cells held in macro 5 by tests/bist/stuck_cells.sv, a second top
# module that reaches into the macro model, as sign-off's bench may not
revd-stuck-cells: $(REVD_DESIGN)
	$(MAKE) --no-print-directory sim SIM_DESIGN=$(REVD_DESIGN) SIM_DIR=build/sim_stuck_cells \
	    SIM_MODELS=tests/bist/stuck_cells.sv SIM_EXTRA_TOPS=grimma_stuck_cells RUN=test=bist,stuck_cells > /dev/null
	@tail -n 2 build/sim_stuck_cells/sim.log

.PHONY: revd-stuck-cells
