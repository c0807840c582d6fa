# Zander-HIST build

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
export TMPDIR = /tmp

.PHONY: all grade channel channel-synth channel-sweep channel-report ci-channel check-floorplan-selftest \
	check-floorplan early-channel FORCE
.DELETE_ON_ERROR:

all: channel

# Content stamps
# A stage reruns when the hash of its inputs changes, not their dates. The stamp is rewritten
# only when the hash differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Murphi models, outside CI
.PHONY: model
model:
	$(MAKE) -C model/murphi

# Grade
GRADE := build/grade

grade: FORCE
	$(PYTHON) scripts/grade_setup.py --out $(GRADE)
	diff -u constraints/grade.sdc $(GRADE)/grade.sdc

# Channel
CHANNEL         := build/hist_channel
CHANNEL_RESULTS := $(CHANNEL)/results/asap7/hist_channel/base
CHANNEL_RTL     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/hist_channel.json"))["files"]))')
CHANNEL_SYNTH_INPUTS := flow/hist_channel/config.mk constraints/hist_channel.sdc constraints/grade.sdc \
	$(GRADE)/fakeregfile_128x64.lib $(CHANNEL_RTL)
CHANNEL_STAGE_INPUTS := flow/hist_channel/config.mk flow/hist_channel/flow.sdc flow/common/stage.tcl \
	constraints/hist_channel.sdc constraints/grade.sdc

# The platform sets its own list, so DFFHQx4 is added here on the command line. It has no scan
# twin, and every flop must become an SDFH.
CHANNEL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CHANNEL_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/hist_channel/config.mk WORK_HOME=$(CHANNEL) NUM_CORES=6 \
	DONT_USE_CELLS="$(CHANNEL_DONT_USE)"

channel: $(CHANNEL)/stages/6_detail_place.odb channel-report

$(CHANNEL)/stamps/1_synth: FORCE | grade
	$(call stamp,$(CHANNEL_SYNTH_INPUTS),$(CHANNEL_DONT_USE))

$(CHANNEL_RESULTS)/1_synth.odb: $(CHANNEL)/stamps/1_synth
	$(CHANNEL_ORFS) clean_synth
	$(CHANNEL_ORFS) synth

channel-synth: $(CHANNEL_RESULTS)/1_synth.odb

# Channel stages: name, previous database, script, other inputs
define channel_stage
$(CHANNEL)/stamps/$(1): FORCE | $(2)
	$$(call stamp,$(2) $(3) $(4) $(CHANNEL_STAGE_INPUTS),$(CHANNEL_DONT_USE))

$(CHANNEL)/stages/$(1).odb: $(CHANNEL)/stamps/$(1)
	$$(CHANNEL_ORFS) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(1)
endef

$(eval $(call channel_stage,2_floorplan,$(CHANNEL_RESULTS)/1_synth.odb,flow/hist_channel/floorplan.tcl,flow/hist_channel/pins.tcl))
$(eval $(call channel_stage,3_power_grid,$(CHANNEL)/stages/2_floorplan.odb,flow/hist_channel/power_grid.tcl))
$(eval $(call channel_stage,4_scan_swap,$(CHANNEL)/stages/3_power_grid.odb,flow/hist_channel/scan_swap.tcl,flow/common/scan_swap.tcl))
$(eval $(call channel_stage,5_global_place,$(CHANNEL)/stages/4_scan_swap.odb,flow/hist_channel/global_place.tcl,flow/common/scan_stitch.tcl flow/hist_channel/pins.tcl))
$(eval $(call channel_stage,6_detail_place,$(CHANNEL)/stages/5_global_place.odb,flow/hist_channel/detail_place.tcl))

channel-report: $(CHANNEL)/stages/6_detail_place.odb
	$(CHANNEL_ORFS) run RUN_SCRIPT=flow/hist_channel/report.tcl RUN_LOG_NAME_STEM=6_report

# Channel size at each accepted HYPOTHESES, synthesis only
CHANNEL_SWEEP := 3 4 5 6

channel-sweep: $(foreach h,$(CHANNEL_SWEEP),$(CHANNEL)/results/asap7/hist_channel/h$(h)/1_synth.odb)
	$(PYTHON) flow/hist_channel/sweep_table.py $(CHANNEL) $(CHANNEL_SWEEP) | tee $(CHANNEL)/reports/sweep.txt

$(CHANNEL)/results/asap7/hist_channel/h%/1_synth.odb: $(CHANNEL)/stamps/1_synth
	$(CHANNEL_ORFS) FLOW_VARIANT=h$* VERILOG_TOP_PARAMS="HYPOTHESES $*" clean_synth
	$(CHANNEL_ORFS) FLOW_VARIANT=h$* VERILOG_TOP_PARAMS="HYPOTHESES $*" synth

# Channel checks
ci-channel: $(CHANNEL)/stages/5_global_place.odb
	$(CHANNEL_ORFS) run RUN_SCRIPT=flow/hist_channel/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
		CHECK_ODB=$(CHANNEL)/stages/5_global_place.odb

check-floorplan: $(CHANNEL)/stages/6_detail_place.odb
	$(CHANNEL_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_ODB=$(CHANNEL)/stages/6_detail_place.odb FLOORPLAN_ODB=$(CHANNEL)/stages/2_floorplan.odb

# Selftest: bank B of the first pocket turned to face east like bank A
CHECK_FLOORPLAN_SELFTEST := $(CHANNEL)/selftest/floorplan

check-floorplan-selftest: $(CHANNEL)/stages/6_detail_place.odb
	rm -rf $(CHECK_FLOORPLAN_SELFTEST)
	mkdir -p $(CHECK_FLOORPLAN_SELFTEST)
	printf '%s\n' 'read_db $<' \
	  'set bank [lindex [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {$$inst getName}] {\[0\\?\].*bank_?b}] 0]' \
	  'set inst [[ord::get_db_block] findInst $$bank]' '$$inst setPlacementStatus PLACED' '$$inst setOrient MY' \
	  'write_db $(CHECK_FLOORPLAN_SELFTEST)/flipped.odb' > $(CHECK_FLOORPLAN_SELFTEST)/flip.tcl
	openroad -no_init -no_splash -exit $(CHECK_FLOORPLAN_SELFTEST)/flip.tcl > $(CHECK_FLOORPLAN_SELFTEST)/flip.log 2>&1
	$(call expect_failure,floorplan check on a flipped bank,$(CHECK_FLOORPLAN_SELFTEST)/flipped.log,is MY. not R0,$(CHANNEL_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_selftest CHECK_ODB=$(CHECK_FLOORPLAN_SELFTEST)/flipped.odb FLOORPLAN_ODB=$(CHANNEL)/stages/2_floorplan.odb)

early-channel: $(CHANNEL)/stages/6_detail_place.odb
	signoff run signoff/hist_channel.toml --early $< --out build/signoff_early/hist_channel -j 6

# Full sign-off
# Both levels from the checkout to GDS, the sign-off command on each, and the project's own checks.
# Every step runs even when one before it fails, and the target fails if any step did. The top's
# checks read databases and sign-off reports that are no prerequisites of theirs, so they run in a
# second make after the first has built and signed off both levels: with -j2 in one make, the
# checks of run 21 started before the top existed and failed on missing databases.
SIGNOFF_BUILD_STEPS := channel-backend channel-signoff checks check-floorplan zander_hist-views \
  zander_hist-backend zander_hist-signoff
SIGNOFF_CHECK_STEPS := check-top-floorplan check-scan-shift-top check-slvt-top flat-timing drop-shares \
  clock-path-slew
SIGNOFF_STEPS := $(SIGNOFF_BUILD_STEPS) $(SIGNOFF_CHECK_STEPS)

.PHONY: signoff
signoff:
	build_status=0; $(MAKE) -k $(SIGNOFF_BUILD_STEPS) || build_status=$$?; \
	check_status=0; $(MAKE) -k $(SIGNOFF_CHECK_STEPS) || check_status=$$?; \
	test $$build_status -eq 0 && test $$check_status -eq 0

-include flow/zander_hist/top.mk
-include mk/checks.mk
-include mk/channel_backend.mk
-include mk/analysis.mk
-include mk/scan_enable.mk
-include mk/views.mk
-include mk/eco.mk
