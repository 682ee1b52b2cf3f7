# Revision D: revision C's sources with the patches of eco/revd applied after those of eco/revb and eco/revc, in
# build/revd. Its bench adds the runs of revision D's tests. make sim SIM_DESIGN=build/revd/design.json runs it.

REVD_DIR := build/revd
REVD_PATCHES := $(sort $(wildcard eco/revd/*.patch))
REVD_DESIGN := $(REVD_DIR)/design.json
REVD_BENCH_RUNS := +test=fabric_reset_traffic +test=progress +test=bist_resets +test=reset_counts +test=bist_ready

$(REVD_DIR)/hash/sources: FORCE
	$(call flow_hash,$(REVB_PATCHES) $(REVC_PATCHES) $(REVD_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json \
	    eco/revb.mk eco/revc.mk eco/revd.mk,$(REVD_BENCH_RUNS))

$(REVD_DESIGN): $(REVD_DIR)/hash/sources
	rm -rf $(REVD_DIR)/rtl $(REVD_DIR)/tb
	mkdir -p $(REVD_DIR)
	cp -r rtl tb $(REVD_DIR)/
	for patch in $(REVB_PATCHES) $(REVC_PATCHES) $(REVD_PATCHES); do patch -p1 -s -d $(REVD_DIR) < $$patch || exit 1; done
	python3 -c "import json, sys; d = json.load(open('design.json')); \
	    fix = lambda f: '$(REVD_DIR)/' + f if f.startswith(('rtl/', 'tb/')) else f; \
	    d['files'] = [fix(f) for f in d['files']]; d['bench']['files'] = [fix(f) for f in d['bench']['files']]; \
	    d['bench']['plusargs'] += '$(REVD_BENCH_RUNS)'.split(); \
	    json.dump(d, open('$@', 'w'), indent=2); open('$@', 'a').write('\n')"

revd-sources: $(REVD_DESIGN)

.PHONY: revd-sources
