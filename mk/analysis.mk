# Flat timing and static drop shares across both levels, with their self-tests

ANALYSIS          := build/analysis
ANALYSIS_SELFTEST := $(ANALYSIS)/selftest

# Routed databases, netlists and parasitics. A side build of the channel stands in with
# ANALYSIS_CHANNEL=build/hist_channel_v4/stages, and its sign-off run's activity with
# DROP_CHANNEL_ACTIVITY.
ANALYSIS_CHANNEL ?= build/hist_channel/stages
ANALYSIS_TOP     ?= build/zander_hist/stages
CHANNEL_FINAL_V    := $(ANALYSIS_CHANNEL)/10_final.v
CHANNEL_FINAL_SPEF := $(ANALYSIS_CHANNEL)/10_final.spef
CHANNEL_FINAL_ODB  := $(ANALYSIS_CHANNEL)/10_final.odb
TOP_FINAL_V        ?= $(ANALYSIS_TOP)/11_final.v
TOP_FINAL_SPEF_SS  ?= $(ANALYSIS_TOP)/11_final_ss.spef
TOP_FINAL_SPEF_FF  ?= $(ANALYSIS_TOP)/11_final_ff.spef
TOP_FINAL_ODB      ?= $(ANALYSIS_TOP)/11_final.odb

.PHONY: flat-timing flat-timing-selftest drop-shares drop-shares-selftest

# Files that other stages write beside their databases
# The finish stages write the netlists, and each level's routed timing writes its SPEF.
build/hist_channel/stages/10_final.v: build/hist_channel/stages/10_final.odb
	test -s $@
build/hist_channel/stages/10_final.spef: build/hist_channel/stages/10_final.odb
	$(MAKE) --no-print-directory channel-timing
build/zander_hist/stages/11_final.v: build/zander_hist/stages/11_final.odb
	test -s $@
build/zander_hist/stages/11_final_ss.spef build/zander_hist/stages/11_final_ff.spef: \
  build/zander_hist/stages/11_final_%.spef: build/zander_hist/reports/final_timing_%.rpt
	test -s $@

# Flat timing
# Setup at SS and hold at FF, each in its own sta session, once with every channel copy from its
# netlist and SPEF and once on the channel views for comparison.
FLAT_TIMING := $(PYTHON) scripts/flat_timing.py

flat-timing: $(TOP_FINAL_V) $(TOP_FINAL_SPEF_SS) $(TOP_FINAL_SPEF_FF) $(CHANNEL_FINAL_V) $(CHANNEL_FINAL_SPEF) | grade
	FLOW_HOME=$(FLOW_HOME) $(FLAT_TIMING) --top-netlist $(TOP_FINAL_V) \
	  --top-spef-ss $(TOP_FINAL_SPEF_SS) --top-spef-ff $(TOP_FINAL_SPEF_FF) \
	  --channel-netlist $(CHANNEL_FINAL_V) --channel-spef $(CHANNEL_FINAL_SPEF) \
	  --channel-reports $(ANALYSIS_CHANNEL)/../reports --out $(ANALYSIS)/flat

# Broken inputs, each of which must stop the run with its own message: a channel netlist whose
# module has another name, so that every copy is a black box, a channel SPEF cut after its first
# thousand nets, so that every copy is short of parasitics, insertion and skew limits that the
# routed tree must break, and the channel's views as the model writer left them, without the
# grade. The view rewrite must stop on a bare view whose first setup margin is 5 ps off.
flat-timing-selftest: $(TOP_FINAL_V) $(TOP_FINAL_SPEF_SS) $(TOP_FINAL_SPEF_FF) $(CHANNEL_FINAL_V) $(CHANNEL_FINAL_SPEF) | grade
	rm -rf $(ANALYSIS_SELFTEST)/flat
	mkdir -p $(ANALYSIS_SELFTEST)/flat
	sed 's/^module hist_channel /module hist_channel_other /' $(CHANNEL_FINAL_V) > $(ANALYSIS_SELFTEST)/flat/no_module.v
	! cmp -s $(CHANNEL_FINAL_V) $(ANALYSIS_SELFTEST)/flat/no_module.v
	awk '/^\*D_NET/ && ++nets > 1000 {exit} {print}' $(CHANNEL_FINAL_SPEF) > $(ANALYSIS_SELFTEST)/flat/short.spef
	$(call expect_failure,flat timing on a missing channel module,$(ANALYSIS_SELFTEST)/flat/no_module.log,have neither a netlist nor a Liberty cell,FLOW_HOME=$(FLOW_HOME) $(FLAT_TIMING) --corners SS --no-views --top-netlist $(TOP_FINAL_V) --top-spef-ss $(TOP_FINAL_SPEF_SS) --top-spef-ff $(TOP_FINAL_SPEF_SS) --channel-netlist $(ANALYSIS_SELFTEST)/flat/no_module.v --channel-spef $(CHANNEL_FINAL_SPEF) --out $(ANALYSIS_SELFTEST)/flat/no_module)
	$(call expect_failure,flat timing on a short channel SPEF,$(ANALYSIS_SELFTEST)/flat/short_spef.log,FAIL: parasitics incomplete,FLOW_HOME=$(FLOW_HOME) $(FLAT_TIMING) --corners SS --no-views --top-netlist $(TOP_FINAL_V) --top-spef-ss $(TOP_FINAL_SPEF_SS) --top-spef-ff $(TOP_FINAL_SPEF_SS) --channel-netlist $(CHANNEL_FINAL_V) --channel-spef $(ANALYSIS_SELFTEST)/flat/short.spef --out $(ANALYSIS_SELFTEST)/flat/short_spef)
	$(call expect_failure,flat timing against a 100 ps insertion limit,$(ANALYSIS_SELFTEST)/flat/low_insertion.log,core_clk insertion .* over 100,FLOW_HOME=$(FLOW_HOME) $(FLAT_TIMING) --corners SS --no-views --max-insertion 100 --top-netlist $(TOP_FINAL_V) --top-spef-ss $(TOP_FINAL_SPEF_SS) --top-spef-ff $(TOP_FINAL_SPEF_SS) --channel-netlist $(CHANNEL_FINAL_V) --channel-spef $(CHANNEL_FINAL_SPEF) --channel-reports $(ANALYSIS_CHANNEL)/../reports --out $(ANALYSIS_SELFTEST)/flat/low_insertion)
	$(call expect_failure,flat timing against a 50 ps skew limit,$(ANALYSIS_SELFTEST)/flat/low_skew.log,core_clk skew .* over 50,FLOW_HOME=$(FLOW_HOME) $(FLAT_TIMING) --corners SS --no-views --max-skew 50 --top-netlist $(TOP_FINAL_V) --top-spef-ss $(TOP_FINAL_SPEF_SS) --top-spef-ff $(TOP_FINAL_SPEF_SS) --channel-netlist $(CHANNEL_FINAL_V) --channel-spef $(CHANNEL_FINAL_SPEF) --channel-reports $(ANALYSIS_CHANNEL)/../reports --out $(ANALYSIS_SELFTEST)/flat/low_skew)
	$(call expect_failure,flat timing on the channel's bare views,$(ANALYSIS_SELFTEST)/flat/bare_views.log,channel views optimistic,FLOW_HOME=$(FLOW_HOME) $(FLAT_TIMING) --corners FF --views $(TOP_VIEWS)/bare --top-netlist $(TOP_FINAL_V) --top-spef-ss $(TOP_FINAL_SPEF_SS) --top-spef-ff $(TOP_FINAL_SPEF_FF) --channel-netlist $(CHANNEL_FINAL_V) --channel-spef $(CHANNEL_FINAL_SPEF) --channel-reports $(ANALYSIS_CHANNEL)/../reports --out $(ANALYSIS_SELFTEST)/flat/bare_views)
	perl -0pe 's/(setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)/$$1.($$2+5)/e' \
	  $(TOP_VIEWS)/bare/hist_channel_ss.lib > $(ANALYSIS_SELFTEST)/flat/shifted_ss.lib
	! cmp -s $(TOP_VIEWS)/bare/hist_channel_ss.lib $(ANALYSIS_SELFTEST)/flat/shifted_ss.lib
	$(call expect_failure,view rewrite on a shifted setup margin,$(ANALYSIS_SELFTEST)/flat/shifted.log,margins and slacks disagree,$(PYTHON) scripts/view_liberty.py --raw $(ANALYSIS_SELFTEST)/flat/shifted_ss.lib --slacks $(TOP_VIEWS)/bare/hist_channel_ss_slacks.txt --grade constraints/grade.sdc --side late --out $(ANALYSIS_SELFTEST)/flat/shifted_out.lib --report $(ANALYSIS_SELFTEST)/flat/shifted_report.txt)
	@echo "PASS: flat timing failed on all five broken inputs, the view rewrite on a shifted margin"

# Static drop shares
# Power at sign-off's typical corner, the top fed at the bump sites of its sign-off configuration.
# With TOP_FINAL_SPEF_SS= on the command line, a placed top can stand in with estimated parasitics.
# Pin activity is the sustained workload's, as each level's sign-off power check wrote it for the
# same database, so channel-signoff and zander_hist-signoff must have run first.
DROP_SHARES     := $(PYTHON) scripts/check_drop_shares.py
DROP_TOP_CONFIG ?= signoff/zander_hist.toml
DROP_CHANNEL_ACTIVITY ?= build/signoff/hist_channel/activity/activity.tcl
DROP_TOP_ACTIVITY     ?= build/signoff/zander_hist/activity/activity.tcl
DROP_INPUTS := --channel-odb $(CHANNEL_FINAL_ODB) --channel-spef $(CHANNEL_FINAL_SPEF) \
  --top-odb $(TOP_FINAL_ODB) $(if $(TOP_FINAL_SPEF_SS),--top-spef $(TOP_FINAL_SPEF_SS))
DROP_ACTIVITY := --channel-activity $(DROP_CHANNEL_ACTIVITY) --top-activity $(DROP_TOP_ACTIVITY)

drop-shares: $(CHANNEL_FINAL_ODB) $(CHANNEL_FINAL_SPEF) $(TOP_FINAL_ODB) $(TOP_FINAL_SPEF_SS) | grade
	FLOW_HOME=$(FLOW_HOME) $(DROP_SHARES) $(DROP_INPUTS) $(DROP_ACTIVITY) --top-config $(DROP_TOP_CONFIG) --out $(ANALYSIS)/drop

# A configuration without bump sites and a missing activity file must each stop the check before
# any analysis, the top's activity must reach too few of the channel's pins, and a channel share
# lowered to 0.01% must fail on the channel's real drop.
drop-shares-selftest: $(CHANNEL_FINAL_ODB) $(CHANNEL_FINAL_SPEF) $(TOP_FINAL_ODB) $(TOP_FINAL_SPEF_SS) | grade
	rm -rf $(ANALYSIS_SELFTEST)/drop
	mkdir -p $(ANALYSIS_SELFTEST)/drop
	sed '/^# Bump sites/,/^# End of bump sites/d' $(DROP_TOP_CONFIG) > $(ANALYSIS_SELFTEST)/drop/no_sources.toml
	! cmp -s $(DROP_TOP_CONFIG) $(ANALYSIS_SELFTEST)/drop/no_sources.toml
	$(call expect_failure,drop shares without bump sites,$(ANALYSIS_SELFTEST)/drop/no_sources.log,lists no VDD bump sites,FLOW_HOME=$(FLOW_HOME) $(DROP_SHARES) $(DROP_INPUTS) $(DROP_ACTIVITY) --top-config $(ANALYSIS_SELFTEST)/drop/no_sources.toml --out $(ANALYSIS_SELFTEST)/drop/no_sources)
	$(call expect_failure,drop shares without the channel's activity,$(ANALYSIS_SELFTEST)/drop/no_activity.log,no workload activity for the channel,FLOW_HOME=$(FLOW_HOME) $(DROP_SHARES) $(DROP_INPUTS) --channel-activity $(ANALYSIS_SELFTEST)/drop/missing/activity.tcl --top-activity $(DROP_TOP_ACTIVITY) --top-config $(DROP_TOP_CONFIG) --out $(ANALYSIS_SELFTEST)/drop/no_activity)
	$(call expect_failure,drop shares with the top's activity on the channel,$(ANALYSIS_SELFTEST)/drop/wrong_activity.log,pins have workload activity,FLOW_HOME=$(FLOW_HOME) $(DROP_SHARES) $(DROP_INPUTS) --channel-activity $(DROP_TOP_ACTIVITY) --top-activity $(DROP_TOP_ACTIVITY) --top-config $(DROP_TOP_CONFIG) --out $(ANALYSIS_SELFTEST)/drop/wrong_activity)
	$(call expect_failure,drop shares with a lowered channel share,$(ANALYSIS_SELFTEST)/drop/low_limit.log,channel share .* over 0.01%,FLOW_HOME=$(FLOW_HOME) $(DROP_SHARES) $(DROP_INPUTS) $(DROP_ACTIVITY) --top-config $(DROP_TOP_CONFIG) --channel-limit 0.01 --out $(ANALYSIS_SELFTEST)/drop/low_limit)
	@echo "PASS: the drop check failed on all four broken inputs"

# DRC coverage
# The sign-off drc check draws a share of the die's windows, and --seed N draws others. Each
# level's sign-off run and its seed runs under build/drc_seeds/LEVEL_N are read together.
DRC_COVERAGE := $(PYTHON_EXE) scripts/drc_coverage.py
DRC_SEED_RUNS = $(sort $(wildcard build/drc_seeds/$(1)_*))

.PHONY: drc-coverage drc-coverage-selftest

drc-coverage:
	$(DRC_COVERAGE) --odb $(CHANNEL_FINAL_ODB) --runs build/signoff/hist_channel $(call DRC_SEED_RUNS,hist_channel) \
	  --out $(ANALYSIS)/drc_coverage/hist_channel
	$(DRC_COVERAGE) --odb $(TOP_FINAL_ODB) --runs build/signoff/zander_hist $(call DRC_SEED_RUNS,zander_hist) \
	  --out $(ANALYSIS)/drc_coverage/zander_hist

# A run folder without window layouts must stop the count.
drc-coverage-selftest:
	$(call expect_failure,drc coverage on a run without windows,$(ANALYSIS_SELFTEST)/drc_coverage.log,no window GDS,$(DRC_COVERAGE) --odb $(CHANNEL_FINAL_ODB) --runs build/signoff/hist_channel/layout --out $(ANALYSIS_SELFTEST)/drc_coverage)

# Clock path slew
# Every pin of each level against its SDC's transition limits (50 ps on clock paths), in both
# modes at SS, TT and FF, on the netlist and parasitics of the level's sign-off run, so
# channel-signoff and zander_hist-signoff must have run first. The sign-off command's electrical
# check does not hold clock paths to the SDC's clock path limit; this check stands in for it.
CLOCK_PATH_SLEW := $(PYTHON) scripts/clock_path_slew.py

.PHONY: clock-path-slew clock-path-slew-selftest

clock-path-slew: | grade
	status=0; \
	for level in hist_channel zander_hist; do \
	  FLOW_HOME=$(FLOW_HOME) $(CLOCK_PATH_SLEW) $$level --out $(ANALYSIS)/clock_path_slew/$$level \
	    --report $(ANALYSIS)/clock_path_slew/$$level.txt || status=1; \
	done; \
	exit $$status

# The channel's clock paths held to 20 ps, below what its tree gives, must fail.
clock-path-slew-selftest: | grade
	rm -rf $(ANALYSIS_SELFTEST)/clock_path_slew
	mkdir -p $(ANALYSIS_SELFTEST)/clock_path_slew
	$(call expect_failure,clock path slew against a 20 ps clock path limit,$(ANALYSIS_SELFTEST)/clock_path_slew/tight.log,FAIL [0-9]* pins over,FLOW_HOME=$(FLOW_HOME) $(CLOCK_PATH_SLEW) hist_channel --corners SS --tighter 20 --out $(ANALYSIS_SELFTEST)/clock_path_slew/tight)
