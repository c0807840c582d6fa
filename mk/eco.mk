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

# ECO synthesis
# The patched RTL through the top's own synthesis. The layout is not built from this netlist: the
# sign-off proves the ECO's layout equal to it.
ECO_TOP     := build/zander_hist_eco1
ECO_RESULTS := $(ECO_TOP)/results/asap7/zander_hist/base
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/zander_hist/eco1.mk WORK_HOME=$(ECO_TOP) NUM_CORES=4 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

.PHONY: zander_hist-eco1 zander_hist-eco1-synth zander_hist-eco1-signoff

$(ECO_TOP)/stamps/synth: FORCE | $(ECO)/stamps/copy.done $(TOP_VIEW_FILES)
	$(call stamp,$(ECO)/stamps/copy flow/zander_hist/eco1.mk flow/zander_hist/config.mk \
	  flow/zander_hist/rtl_files.py flow/zander_hist/synth_keep.tcl $(TOP_VIEW_FILES),)

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_TOP)/stamps/synth
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth

zander_hist-eco1-synth: $(ECO_RESULTS)/1_2_yosys.v

# ECO stage on the routed top
ECO_STAGE_INPUTS := flow/zander_hist/enable_eco.tcl flow/zander_hist/enable_netlist.tcl \
  flow/zander_hist/route_abstract.tcl flow/zander_hist/route_markers.tcl flow/zander_hist/wide_wires.tcl \
  $(TOP_COMMON)

$(ECO_TOP)/stamps/eco: FORCE | $(TOP_STAGES)/11_final.odb
	$(call stamp,$(TOP_STAGES)/11_final.odb $(ECO_STAGE_INPUTS),)

$(ECO_TOP)/stages/12_eco.odb: $(ECO_TOP)/stamps/eco
	@mkdir -p $(ECO_TOP)/logs
	openroad -no_init -threads 8 -exit flow/zander_hist/enable_eco.tcl > $(ECO_TOP)/logs/12_eco.log 2>&1

$(ECO_TOP)/stages/12_eco.gds: $(ECO_TOP)/stages/12_eco.odb $(TOP_CHANNEL_GDS)
	@mkdir -p $(ECO_TOP)/logs/asap7/zander_hist/base
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/zander_hist/config.mk \
	  WORK_HOME=$(ECO_TOP) NUM_CORES=4 ADDITIONAL_GDS="$(TOP_CHANNEL_GDS)" \
	  GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' GDS_FINAL_FILE=$@ do-gds

zander_hist-eco1: $(ECO_TOP)/stages/12_eco.gds $(ECO_RESULTS)/1_2_yosys.v

zander_hist-eco1-signoff: zander_hist-eco1
	signoff run signoff/zander_hist-eco1.toml --out build/signoff/zander_hist-eco1 -j 12
