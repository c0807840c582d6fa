# hist_channel back end, from the placed database to sign-off

CHANNEL_STAGES   := $(CHANNEL)/stages
CHANNEL_REPORTS  := $(CHANNEL)/reports
CHANNEL_SELFTEST := $(CHANNEL)/selftest

.PHONY: channel-backend channel-cts channel-route channel-gds channel-timing channel-clock-check \
	channel-clock-check-selftest channel-signoff

channel-backend: $(CHANNEL_STAGES)/10_final.gds channel-timing channel-clock-check

# Stages
$(eval $(call channel_stage,7_cts,$(CHANNEL_STAGES)/6_detail_place.odb,flow/hist_channel/cts.tcl,flow/hist_channel/fences.tcl))
$(eval $(call channel_stage,8_global_route,$(CHANNEL_STAGES)/7_cts.odb,flow/hist_channel/global_route.tcl,flow/hist_channel/fences.tcl))
$(eval $(call channel_stage,9_detail_route,$(CHANNEL_STAGES)/8_global_route.odb,flow/hist_channel/detail_route.tcl))
$(eval $(call channel_stage,10_final,$(CHANNEL_STAGES)/9_detail_route.odb,flow/hist_channel/finish.tcl,flow/hist_channel/slew_eco.tcl))

channel-cts: $(CHANNEL_STAGES)/7_cts.odb
channel-route: $(CHANNEL_STAGES)/9_detail_route.odb

# GDS
# The flow scripts' KLayout merge, with the register file allowed empty (GDS_ALLOW_EMPTY in the
# channel settings). Its result is copied out as the final GDS.
$(CHANNEL_STAGES)/10_final.gds: $(CHANNEL_STAGES)/10_final.odb
	$(CHANNEL_ORFS) GDS_FINAL_FILE=$@ do-gds

channel-gds: $(CHANNEL_STAGES)/10_final.gds

# Routed timing, setup at SS and hold at FF
channel-timing: $(CHANNEL_STAGES)/10_final.odb
	$(CHANNEL_ORFS) run RUN_SCRIPT=flow/hist_channel/final_timing.tcl RUN_LOG_NAME_STEM=10_final_timing

# Clock tree
CLOCK_CHECK_ODB ?= $(CHANNEL_STAGES)/10_final.odb

channel-clock-check: $(CLOCK_CHECK_ODB)
	$(PYTHON) scripts/check_clock_tree.py $< hist_channel --report $(CHANNEL_REPORTS)/10_clock_tree.txt

# The self-test weakens every tree buffer of the routed database to BUFx2, which must break the
# clock slew limit.
channel-clock-check-selftest: $(CLOCK_CHECK_ODB)
	rm -rf $(CHANNEL_SELFTEST)
	mkdir -p $(CHANNEL_SELFTEST)
	CLOCK_TREE_ODB=$< WEAK_TREE_ODB=$(CHANNEL_SELFTEST)/weak_tree.odb \
		openroad -no_init -no_splash -exit -threads 6 flow/hist_channel/weak_clock_tree.tcl \
		> $(CHANNEL_SELFTEST)/weak_tree.log 2>&1
	if $(PYTHON) scripts/check_clock_tree.py $(CHANNEL_SELFTEST)/weak_tree.odb hist_channel \
		--report $(CHANNEL_SELFTEST)/weak_tree_check.txt > /dev/null; then \
		echo "selftest FAIL: the clock tree check passed a weakened tree"; exit 1; fi
	grep -q 'clock tree: FAIL clock slew' $(CHANNEL_SELFTEST)/weak_tree_check.txt
	@echo "selftest: the clock tree check failed the weakened tree as expected"
	@grep 'clock tree: FAIL' $(CHANNEL_SELFTEST)/weak_tree_check.txt

# Full sign-off run
channel-signoff: $(CHANNEL_STAGES)/10_final.gds
	signoff run signoff/hist_channel.toml --out build/signoff/hist_channel -j 8
