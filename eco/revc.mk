# Revision C: revision B's sources with the patches of eco/revc applied after those of eco/revb, in build/revc.
# make sim SIM_DESIGN=build/revc/design.json runs its bench.

REVC_DIR := build/revc
REVC_PATCHES := $(sort $(wildcard eco/revc/*.patch))
REVC_DESIGN := $(REVC_DIR)/design.json

$(REVC_DIR)/hash/sources: FORCE
	$(call flow_hash,$(REVB_PATCHES) $(REVC_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json eco/revb.mk \
	    eco/revc.mk)

$(REVC_DESIGN): $(REVC_DIR)/hash/sources
	rm -rf $(REVC_DIR)/rtl $(REVC_DIR)/tb
	mkdir -p $(REVC_DIR)
	cp -r rtl tb $(REVC_DIR)/
	for patch in $(REVB_PATCHES) $(REVC_PATCHES); do patch -p1 -s -d $(REVC_DIR) < $$patch || exit 1; done
	python3 -c "import json, sys; d = json.load(open('design.json')); \
	    fix = lambda f: '$(REVC_DIR)/' + f if f.startswith(('rtl/', 'tb/')) else f; \
	    d['files'] = [fix(f) for f in d['files']]; d['bench']['files'] = [fix(f) for f in d['bench']['files']]; \
	    json.dump(d, open('$@', 'w'), indent=2); open('$@', 'a').write('\n')"

revc-sources: $(REVC_DESIGN)

.PHONY: revc-sources
