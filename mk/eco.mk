# Channel enable ECO
# The released sources are copied to build/eco and the patches of eco/ applied there. The copy is
# made again whenever the hash of the sources, the patches or this file changes.

ECO         := build/eco
ECO_FOLDERS := rtl tb tests model designs constraints scripts
ECO_PATCHES  = eco/model.patch eco/rtl.patch $(wildcard eco/tb.patch)
ECO_INPUTS   = $(shell find $(ECO_FOLDERS) -type f | LC_ALL=C sort) $(ECO_PATCHES) mk/eco.mk

.PHONY: eco-copy

eco-copy: $(ECO)/stamps/copy.done

$(ECO)/stamps/copy: FORCE
	$(call stamp,$(ECO_INPUTS),$(ECO_PATCHES))

# A patch must apply with no fuzz. patch exits 1 on a failed hunk and on a patch that looks
# reversed or applied, and its rejects are thrown away. A failed copy leaves no done stamp.
$(ECO)/stamps/copy.done: $(ECO)/stamps/copy
	rm -f $@
	rm -rf $(addprefix $(ECO)/,$(ECO_FOLDERS))
	cp -r $(ECO_FOLDERS) $(ECO)/
	for file in $(ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 -N -d $(ECO) --fuzz=0 --no-backup-if-mismatch -r - < $$file || exit 1; \
	done

	$(PYTHON) $(ECO)/model/hist_model.py --selftest
	$(PYTHON) $(ECO)/model/gen_cases.py
	$(PYTHON) scripts/eco_design.py designs/zander_hist.json $(ECO) $(ECO)/designs/zander_hist-eco1.json
	touch $@
