# Settling time of scan_en and test_mode over both levels, with its self-test
# Included after mk/analysis.mk, whose netlist and SPEF names it uses.

SCAN_ENABLE          ?= build/analysis/scan_enable
SCAN_ENABLE_SELFTEST ?= build/analysis/selftest/scan_enable
SCAN_ENABLE_TIMING   := $(PYTHON) scripts/scan_enable_timing.py
SCAN_ENABLE_INPUTS   := $(TOP_FINAL_V) $(TOP_FINAL_SPEF_SS) $(CHANNEL_FINAL_V) $(CHANNEL_FINAL_SPEF)

.PHONY: scan-enable-timing scan-enable-timing-selftest

scan-enable-timing: $(SCAN_ENABLE_INPUTS) | grade
	FLOW_HOME=$(FLOW_HOME) $(SCAN_ENABLE_TIMING) --top-netlist $(TOP_FINAL_V) --top-spef $(TOP_FINAL_SPEF_SS) \
	  --channel-netlist $(CHANNEL_FINAL_V) --channel-spef $(CHANNEL_FINAL_SPEF) --out $(SCAN_ENABLE)

# A top netlist in which channel 3's scan_en pin is tied low, so that none of that copy's scan
# flops and clock gates is reached, and the real netlist against a settling limit it must break.
scan-enable-timing-selftest: $(SCAN_ENABLE_INPUTS) | grade
	rm -rf $(SCAN_ENABLE_SELFTEST)
	mkdir -p $(SCAN_ENABLE_SELFTEST)
	perl -0pe 's/(\\gen_channel\[3\]\.u_channel\s+\([^;]*?)\.scan_en\([^()]*\)/$$1.scan_en(1\x27b0)/s or die "no scan_en on channel 3\n"' \
	  $(TOP_FINAL_V) > $(SCAN_ENABLE_SELFTEST)/channel_3_cut.v
	! cmp -s $(TOP_FINAL_V) $(SCAN_ENABLE_SELFTEST)/channel_3_cut.v
	$(call expect_failure,scan enable timing with channel 3 cut off scan_en,$(SCAN_ENABLE_SELFTEST)/channel_3_cut.log,SE pins unreached by scan_en (.* in gen_channel\[3\]\.u_channel),FLOW_HOME=$(FLOW_HOME) $(SCAN_ENABLE_TIMING) --top-netlist $(SCAN_ENABLE_SELFTEST)/channel_3_cut.v --top-spef $(TOP_FINAL_SPEF_SS) --channel-netlist $(CHANNEL_FINAL_V) --channel-spef $(CHANNEL_FINAL_SPEF) --out $(SCAN_ENABLE_SELFTEST)/channel_3_cut)
	$(call expect_failure,scan enable timing against a 1000 ps settling limit,$(SCAN_ENABLE_SELFTEST)/short_limit.log,scan_en settles in,FLOW_HOME=$(FLOW_HOME) $(SCAN_ENABLE_TIMING) --max-settling 1000 --top-netlist $(TOP_FINAL_V) --top-spef $(TOP_FINAL_SPEF_SS) --channel-netlist $(CHANNEL_FINAL_V) --channel-spef $(CHANNEL_FINAL_SPEF) --out $(SCAN_ENABLE_SELFTEST)/short_limit)
	@echo "PASS: scan enable timing failed on a channel copy cut off scan_en and against a short settling limit"
