# zander_hist: synthesis by OpenROAD-flow-scripts, then the top's own stages

TOP_BUILD    := build/zander_hist
TOP_STAGES   := $(TOP_BUILD)/stages
TOP_STAMPS   := $(TOP_BUILD)/stamps
TOP_REPORTS  := $(TOP_BUILD)/reports
TOP_LOGS     := $(TOP_BUILD)/logs/stages
TOP_RESULTS  := $(TOP_BUILD)/results/asap7/zander_hist/base
TOP_VIEWS    := build/hist_channel/views
TOP_OPENROAD := openroad -no_init -threads 4 -exit
TOP_COMMON   := flow/zander_hist/libraries.tcl flow/zander_hist/flow.sdc constraints/zander_hist.sdc constraints/grade.sdc \
  $(TOP_VIEWS)/hist_channel.lef $(TOP_VIEWS)/hist_channel_ss.lib $(TOP_VIEWS)/hist_channel_tt.lib $(TOP_VIEWS)/hist_channel_ff.lib

# The platform overwrites DONT_USE_CELLS, so DFFHQx4, which has no scan twin, goes on the command line.
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/zander_hist/config.mk WORK_HOME=$(TOP_BUILD) NUM_CORES=4 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

# The views come from the routed channel. While it is in progress, the placed one can stand in:
# make TOP_CHANNEL_ODB=build/hist_channel/stages/6_detail_place.odb -o build/hist_channel/stages/6_detail_place.odb
TOP_CHANNEL_ODB ?= build/hist_channel/stages/10_final.odb
TOP_CHANNEL_GDS ?= build/hist_channel/stages/10_final.gds

.PHONY: zander_hist zander_hist-synth zander_hist-views zander_hist-floorplan zander_hist-pdn \
  zander_hist-scan zander_hist-place zander_hist-timing zander_hist-image zander_hist-early \
  zander_hist-cts zander_hist-tree-route zander_hist-hold zander_hist-route zander_hist-route-eco zander_hist-spacing-eco zander_hist-final zander_hist-gds zander_hist-final-timing \
  zander_hist-clock-check zander_hist-scan-shift zander_hist-backend zander_hist-signoff \
  zander_hist-bump-sites zander_hist-bump-sites-selftest zander_hist-tree-routes-selftest
.PHONY: TOP_FORCE
TOP_FORCE:

zander_hist: zander_hist-timing zander_hist-image

# Content stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage reruns when the content of its inputs changes, not their dates.
define top_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out TOP_FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Channel views
TOP_VIEW_FILES := $(TOP_VIEWS)/hist_channel.lef $(TOP_VIEWS)/hist_channel_ss.lib \
  $(TOP_VIEWS)/hist_channel_tt.lib $(TOP_VIEWS)/hist_channel_ff.lib

$(TOP_STAMPS)/views: $(TOP_CHANNEL_ODB) flow/zander_hist/channel_views.tcl flow/zander_hist/libraries.tcl \
  flow/common/view_arcs.tcl scripts/view_liberty.py \
  constraints/hist_channel.sdc constraints/grade.sdc TOP_FORCE | grade
	$(top_stamp)

$(TOP_VIEW_FILES) &: $(TOP_STAMPS)/views
	@mkdir -p $(TOP_LOGS)
	for corner in SS TT FF; do \
	  CHANNEL_ODB=$(TOP_CHANNEL_ODB) VIEW_CORNER=$$corner $(TOP_OPENROAD) flow/zander_hist/channel_views.tcl \
	    > $(TOP_LOGS)/views_$$corner.log 2>&1 || exit 1; \
	done

zander_hist-views: $(TOP_VIEW_FILES)

# Synthesis
$(TOP_STAMPS)/synth: flow/zander_hist/config.mk flow/zander_hist/rtl_files.py flow/zander_hist/synth_keep.tcl \
  designs/zander_hist.json \
  $(shell python3 flow/zander_hist/rtl_files.py) constraints/zander_hist.sdc constraints/grade.sdc \
  $(TOP_VIEW_FILES) TOP_FORCE | grade
	$(top_stamp)

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

zander_hist-synth: $(TOP_RESULTS)/1_synth.odb

# Own stages
# Each stage reads the database of the one before and writes its own under stages/.
$(TOP_STAMPS)/floorplan: $(TOP_RESULTS)/1_synth.odb flow/zander_hist/floorplan.tcl $(TOP_COMMON) TOP_FORCE
	$(top_stamp)
$(TOP_STAMPS)/pdn: $(TOP_STAGES)/2_floorplan.odb flow/zander_hist/pdn.tcl TOP_FORCE
	$(top_stamp)
$(TOP_STAMPS)/scan: $(TOP_STAGES)/3_pdn.odb flow/zander_hist/scan.tcl flow/common/scan_swap.tcl TOP_FORCE
	$(top_stamp)
$(TOP_STAMPS)/global_place: $(TOP_STAGES)/4_scan.odb flow/zander_hist/global_place.tcl flow/zander_hist/scan_stitch.tcl $(TOP_COMMON) TOP_FORCE
	$(top_stamp)
$(TOP_STAMPS)/repair: $(TOP_STAGES)/5_global_place.odb flow/zander_hist/repair.tcl $(TOP_COMMON) TOP_FORCE
	$(top_stamp)
$(TOP_STAMPS)/detail_place: $(TOP_STAGES)/6_repair.odb flow/zander_hist/detail_place.tcl TOP_FORCE
	$(top_stamp)

$(TOP_STAGES)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	@mkdir -p $(TOP_LOGS)
	$(TOP_OPENROAD) flow/zander_hist/floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1

$(TOP_STAGES)/3_pdn.odb: $(TOP_STAMPS)/pdn
	$(TOP_OPENROAD) flow/zander_hist/pdn.tcl > $(TOP_LOGS)/3_pdn.log 2>&1

$(TOP_STAGES)/4_scan.odb: $(TOP_STAMPS)/scan
	$(TOP_OPENROAD) flow/zander_hist/scan.tcl > $(TOP_LOGS)/4_scan.log 2>&1

$(TOP_STAGES)/5_global_place.odb: $(TOP_STAMPS)/global_place
	$(TOP_OPENROAD) flow/zander_hist/global_place.tcl > $(TOP_LOGS)/5_global_place.log 2>&1

$(TOP_STAGES)/6_repair.odb: $(TOP_STAMPS)/repair
	$(TOP_OPENROAD) flow/zander_hist/repair.tcl > $(TOP_LOGS)/6_repair.log 2>&1

$(TOP_STAGES)/7_detail_place.odb: $(TOP_STAMPS)/detail_place
	$(TOP_OPENROAD) flow/zander_hist/detail_place.tcl > $(TOP_LOGS)/7_detail_place.log 2>&1

zander_hist-floorplan: $(TOP_STAGES)/2_floorplan.odb
zander_hist-pdn: $(TOP_STAGES)/3_pdn.odb
zander_hist-scan: $(TOP_STAGES)/4_scan.odb
zander_hist-place: $(TOP_STAGES)/7_detail_place.odb

# Reports
$(TOP_REPORTS)/timing_ss.rpt $(TOP_REPORTS)/timing_ff.rpt: $(TOP_REPORTS)/timing_%.rpt: \
  $(TOP_STAGES)/7_detail_place.odb flow/zander_hist/timing.tcl $(TOP_COMMON)
	TIMING_CORNER=$(shell echo $* | tr a-z A-Z) $(TOP_OPENROAD) flow/zander_hist/timing.tcl \
	  > $(TOP_LOGS)/timing_$*.log 2>&1

$(TOP_REPORTS)/placed.png: $(TOP_STAGES)/7_detail_place.odb flow/zander_hist/image.tcl
	@mkdir -p $(TOP_REPORTS)
	IMAGE_ODB=$< IMAGE_PNG=$@ $(TOP_OPENROAD) flow/zander_hist/image.tcl > $(TOP_LOGS)/image.log 2>&1

zander_hist-timing: $(TOP_REPORTS)/timing_ss.rpt $(TOP_REPORTS)/timing_ff.rpt
zander_hist-image: $(TOP_REPORTS)/placed.png

# Early sign-off on the synthesized netlist
zander_hist-early: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/zander_hist.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff_early/zander_hist -j 4

# Back end
# Clock tree, routing and finish, each a stage of its own like the ones above.
zander_hist-backend: $(TOP_STAGES)/11_final.gds zander_hist-final-timing zander_hist-clock-check \
  zander_hist-scan-shift $(TOP_REPORTS)/final.png

$(TOP_STAMPS)/cts: $(TOP_STAGES)/7_detail_place.odb flow/zander_hist/cts.tcl $(TOP_VIEW_FILES) $(TOP_COMMON) TOP_FORCE
	$(top_stamp)
TOP_ROUTE_COMMON := flow/zander_hist/route_abstract.tcl flow/zander_hist/tree_routes.tcl

$(TOP_STAMPS)/tree_route: $(TOP_STAGES)/8_cts.odb flow/zander_hist/tree_route.tcl $(TOP_ROUTE_COMMON) $(TOP_COMMON) TOP_FORCE
	$(top_stamp)
$(TOP_STAMPS)/global_route: $(TOP_STAGES)/8_cts.odb $(TOP_STAGES)/9_tree_guides.txt flow/zander_hist/global_route.tcl $(TOP_ROUTE_COMMON) $(TOP_COMMON) TOP_FORCE
	$(top_stamp)
$(TOP_STAMPS)/hold: $(TOP_STAGES)/9_global_route.odb $(TOP_STAGES)/9_tree_guides.txt flow/zander_hist/hold.tcl $(TOP_ROUTE_COMMON) $(TOP_COMMON) TOP_FORCE
	$(top_stamp)
$(TOP_STAMPS)/detail_route: $(TOP_STAGES)/9_hold.odb flow/zander_hist/detail_route.tcl flow/zander_hist/route_abstract.tcl \
  flow/zander_hist/route_markers.tcl TOP_FORCE
	$(top_stamp)
$(TOP_STAMPS)/route_eco: $(TOP_STAGES)/10_detail_route.odb $(TOP_STAGES)/10_detail_route.markers.txt \
  flow/zander_hist/route_eco.tcl flow/zander_hist/slew_eco.tcl flow/common/clock_network.tcl flow/zander_hist/hold_eco.tcl flow/zander_hist/route_abstract.tcl \
  flow/zander_hist/route_markers.tcl $(TOP_COMMON) TOP_FORCE
	$(top_stamp)
$(TOP_STAMPS)/spacing_eco: $(TOP_STAGES)/10_route_eco.odb flow/zander_hist/spacing_eco.tcl flow/zander_hist/wide_wires.tcl \
  flow/zander_hist/route_abstract.tcl flow/zander_hist/route_markers.tcl $(TOP_COMMON) TOP_FORCE
	$(top_stamp)
$(TOP_STAMPS)/finish: $(TOP_STAGES)/10_spacing_eco.odb flow/zander_hist/finish.tcl flow/zander_hist/slew_eco.tcl flow/common/clock_network.tcl flow/zander_hist/hold_swap.tcl $(TOP_COMMON) TOP_FORCE
	$(top_stamp)

$(TOP_STAGES)/8_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_OPENROAD) flow/zander_hist/cts.tcl > $(TOP_LOGS)/8_cts.log 2>&1

$(TOP_STAGES)/9_tree_guides.txt: $(TOP_STAMPS)/tree_route
	$(TOP_OPENROAD) flow/zander_hist/tree_route.tcl > $(TOP_LOGS)/9_tree_route.log 2>&1

$(TOP_STAGES)/9_global_route.odb: $(TOP_STAMPS)/global_route
	$(TOP_OPENROAD) flow/zander_hist/global_route.tcl > $(TOP_LOGS)/9_global_route.log 2>&1

$(TOP_STAGES)/9_hold.odb: $(TOP_STAMPS)/hold
	$(TOP_OPENROAD) flow/zander_hist/hold.tcl > $(TOP_LOGS)/9_hold.log 2>&1

$(TOP_STAGES)/10_detail_route.odb: $(TOP_STAMPS)/detail_route
	$(TOP_OPENROAD) flow/zander_hist/detail_route.tcl > $(TOP_LOGS)/10_detail_route.log 2>&1

$(TOP_STAGES)/10_detail_route.markers.txt: $(TOP_STAGES)/10_detail_route.odb
	test -f $@

$(TOP_STAGES)/10_route_eco.odb: $(TOP_STAMPS)/route_eco
	$(TOP_OPENROAD) flow/zander_hist/route_eco.tcl > $(TOP_LOGS)/10_route_eco.log 2>&1

$(TOP_STAGES)/10_spacing_eco.odb: $(TOP_STAMPS)/spacing_eco
	$(TOP_OPENROAD) flow/zander_hist/spacing_eco.tcl > $(TOP_LOGS)/10_spacing_eco.log 2>&1

$(TOP_STAGES)/11_final.odb: $(TOP_STAMPS)/finish
	@mkdir -p $(TOP_RESULTS)
	$(TOP_OPENROAD) flow/zander_hist/finish.tcl > $(TOP_LOGS)/11_final.log 2>&1

zander_hist-cts: $(TOP_STAGES)/8_cts.odb
zander_hist-tree-route: $(TOP_STAGES)/9_tree_guides.txt
zander_hist-hold: $(TOP_STAGES)/9_hold.odb
zander_hist-route: $(TOP_STAGES)/10_detail_route.odb
zander_hist-route-eco: $(TOP_STAGES)/10_route_eco.odb
zander_hist-spacing-eco: $(TOP_STAGES)/10_spacing_eco.odb
zander_hist-final: $(TOP_STAGES)/11_final.odb

# GDS
# The flow scripts' KLayout merge of the final DEF with the kit's cells and the routed channel. The
# register file inside the channel has no layout of its own. With TOP_CHANNEL_GDS= on the command
# line, a provisional GDS leaves the channel's cell empty as well.
TOP_GDS_EMPTY := fakeregfile_128x64$(if $(TOP_CHANNEL_GDS),,|hist_channel)

$(TOP_STAGES)/11_final.gds: $(TOP_STAGES)/11_final.odb $(TOP_CHANNEL_GDS)
	$(TOP_ORFS) ADDITIONAL_GDS="$(TOP_CHANNEL_GDS)" GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' GDS_FINAL_FILE=$@ do-gds

zander_hist-gds: $(TOP_STAGES)/11_final.gds

$(TOP_REPORTS)/final.png: $(TOP_STAGES)/11_final.odb flow/zander_hist/image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$@ $(TOP_OPENROAD) flow/zander_hist/image.tcl > $(TOP_LOGS)/final_image.log 2>&1

# Routed timing, setup at SS and hold at FF, one session a corner
$(TOP_REPORTS)/final_timing_ss.rpt $(TOP_REPORTS)/final_timing_ff.rpt: $(TOP_REPORTS)/final_timing_%.rpt: \
  $(TOP_STAGES)/11_final.odb flow/zander_hist/final_timing.tcl $(TOP_COMMON)
	TIMING_CORNER=$(shell echo $* | tr a-z A-Z) $(TOP_OPENROAD) flow/zander_hist/final_timing.tcl \
	  > $(TOP_LOGS)/final_timing_$*.log 2>&1

zander_hist-final-timing: $(TOP_REPORTS)/final_timing_ss.rpt $(TOP_REPORTS)/final_timing_ff.rpt

# Checks
zander_hist-clock-check: $(TOP_STAGES)/11_final.odb
	$(PYTHON) scripts/check_clock_tree.py $< zander_hist --threads 4 --report $(TOP_REPORTS)/11_clock_tree.txt

zander_hist-scan-shift: $(TOP_STAGES)/11_final.odb $(TOP_CHANNEL_ODB)
	$(PYTHON) scripts/sim_scan_shift.py zander_hist $^ --out $(TOP_BUILD)/scan_shift

# Bump sites
# The sign-off configuration's voltage sources follow the die, and must match the floorplan.
zander_hist-bump-sites: $(TOP_STAGES)/2_floorplan.odb
	$(PYTHON) scripts/bump_sites.py $< --check

zander_hist-bump-sites-selftest: $(TOP_STAGES)/2_floorplan.odb
	@mkdir -p $(TOP_BUILD)/selftest
	sed 's/\["M9", 6.0, 30.0\]/["M9", 6.0, 31.0]/' signoff/zander_hist.toml > $(TOP_BUILD)/selftest/moved_bump.toml
	! cmp -s signoff/zander_hist.toml $(TOP_BUILD)/selftest/moved_bump.toml
	$(call expect_failure,bump-site check on a moved site,$(TOP_BUILD)/selftest/moved_bump.log,does not match the die,$(PYTHON) scripts/bump_sites.py $< --check --config $(TOP_BUILD)/selftest/moved_bump.toml)

# Full sign-off run
zander_hist-signoff: $(TOP_STAGES)/11_final.gds zander_hist-bump-sites
	signoff run signoff/zander_hist.toml --out build/signoff/zander_hist -j 12

# Tree route check self-test
zander_hist-tree-routes-selftest: $(TOP_STAGES)/8_cts.odb
	@mkdir -p $(TOP_LOGS)
	$(TOP_OPENROAD) flow/zander_hist/tree_routes_selftest.tcl > $(TOP_LOGS)/tree_routes_selftest.log 2>&1
	@grep 'selftest:' $(TOP_LOGS)/tree_routes_selftest.log
