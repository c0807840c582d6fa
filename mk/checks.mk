# Checks that sign-off does not cover, and their self-tests

CHECKS_ODB      := build/hist_channel/stages/6_detail_place.odb
CHECKS_SELFTEST := build/checks/selftest

.PHONY: checks check-reset-x check-scan-shift check-slvt check-formal checks-selftest check-formal-selftest

checks: check-reset-x check-scan-shift check-slvt check-formal

check-reset-x:
	$(PYTHON) scripts/sim_reset_xcheck.py

check-scan-shift: $(CHECKS_ODB)
	$(PYTHON) scripts/sim_scan_shift.py hist_channel $(CHECKS_ODB)

check-slvt: $(CHECKS_ODB)
	$(PYTHON) scripts/check_slvt.py $(CHECKS_ODB)

# Self-tests
# Each script runs once on a broken input and must fail there with the expected message.
# Arguments: name, log, message, command
define expect_failure
	@echo "selftest: $(1)"
	@if $(4) > $(2) 2>&1; then echo "selftest FAIL: $(1) passed a broken input, see $(2)"; exit 1; fi
	@grep -q '$(3)' $(2) || { echo "selftest FAIL: $(1) did not report '$(3)', see $(2)"; exit 1; }
	@echo "  failed as expected: $$(grep -m1 '$(3)' $(2))"
endef

checks-selftest: $(CHECKS_ODB) check-formal-selftest
	rm -rf $(CHECKS_SELFTEST)
	mkdir -p $(CHECKS_SELFTEST)/root

# Reset X check on a copy of the RTL where res_valid and rec_valid lose their resets
	cp -r rtl tb tests designs $(CHECKS_SELFTEST)/root/
	sed -i "/^ *res_valid <= 1'b0;/d" $(CHECKS_SELFTEST)/root/rtl/hist_collector.v
	sed -i "/^ *rec_valid <= 1'b0;/d" $(CHECKS_SELFTEST)/root/rtl/hist_select.v
	! cmp -s rtl/hist_collector.v $(CHECKS_SELFTEST)/root/rtl/hist_collector.v
	! cmp -s rtl/hist_select.v $(CHECKS_SELFTEST)/root/rtl/hist_select.v
	$(call expect_failure,reset X check,$(CHECKS_SELFTEST)/reset_x.log,res_valid is X or Z,$(PYTHON) scripts/sim_reset_xcheck.py --root $(CHECKS_SELFTEST)/root --out $(CHECKS_SELFTEST)/reset_x)
	@grep -q 'rec_valid is X or Z' $(CHECKS_SELFTEST)/reset_x.log || { echo "selftest FAIL: rec_valid not reported"; exit 1; }

# Channel netlist and its broken copies
	printf 'read_db %s\nwrite_verilog %s\n' $(CHECKS_ODB) $(CHECKS_SELFTEST)/channel.v > $(CHECKS_SELFTEST)/write_netlist.tcl
	openroad -no_init -threads 2 -exit $(CHECKS_SELFTEST)/write_netlist.tcl > $(CHECKS_SELFTEST)/write_netlist.log 2>&1
	sed '0,/\.SI(net[0-9]*)/s//.SI(1'"'"'b0)/' $(CHECKS_SELFTEST)/channel.v > $(CHECKS_SELFTEST)/broken_chain.v
	sed '0,/\.SE([^)]*)/s//.SE(1'"'"'b0)/' $(CHECKS_SELFTEST)/channel.v > $(CHECKS_SELFTEST)/broken_enable.v
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(CHECKS_SELFTEST)/channel.v > $(CHECKS_SELFTEST)/all_slvt.v
	! cmp -s $(CHECKS_SELFTEST)/channel.v $(CHECKS_SELFTEST)/broken_chain.v
	! cmp -s $(CHECKS_SELFTEST)/channel.v $(CHECKS_SELFTEST)/broken_enable.v

# Scan shift: an SI tied low breaks the trace, an SE tied low breaks the shift
	$(call expect_failure,scan chain trace,$(CHECKS_SELFTEST)/broken_chain.log,scan loads after,$(PYTHON) scripts/sim_scan_shift.py hist_channel $(CHECKS_SELFTEST)/broken_chain.v --out $(CHECKS_SELFTEST)/broken_chain)
	$(call expect_failure,scan shift,$(CHECKS_SELFTEST)/broken_enable.log,bits wrong,$(PYTHON) scripts/sim_scan_shift.py hist_channel $(CHECKS_SELFTEST)/broken_enable.v --out $(CHECKS_SELFTEST)/broken_enable)

# SLVT share of a netlist with every cell swapped to SLVT
	$(call expect_failure,SLVT share,$(CHECKS_SELFTEST)/all_slvt.log,FAIL: design SLVT share,$(PYTHON) scripts/check_slvt.py $(CHECKS_SELFTEST)/all_slvt.v)
	@echo "PASS: every check failed on its broken input"

# Equivalence of the top's surviving mutant
# The proof covers the four pockets of hist_channel (tests/formal/pocket_quad.sby).
# The design log must show the inverter, or the proof would pass on the unmutated compare.
FORMAL     := build/formal
FORMAL_SBY := sby -j 1 -f
FORMAL_CEX := DONE (FAIL, rc=2)

check-formal:
	mkdir -p $(FORMAL)
	$(FORMAL_SBY) -d $(FORMAL)/pocket_quad tests/formal/pocket_quad.sby prove > $(FORMAL)/pocket_quad.log 2>&1 \
	  || { tail -n 5 $(FORMAL)/pocket_quad.log; echo "FAIL: four-pocket proof, see $(FORMAL)/pocket_quad.log"; exit 1; }
	@grep -q 'Add input inverter at hist_readout_mutant.flag_compare_0.A.1.' $(FORMAL)/pocket_quad/model/design.log \
	  || { echo "FAIL: mutant not applied, see $(FORMAL)/pocket_quad/model/design.log"; exit 1; }
	@grep -q 'DONE (PASS, rc=0)' $(FORMAL)/pocket_quad.log || { echo "FAIL: no PASS from sby, see $(FORMAL)/pocket_quad.log"; exit 1; }
	@echo "PASS: $$(grep -m1 'DONE (PASS' $(FORMAL)/pocket_quad.log)"

# The mutated pocket never sets its flag, which must give a counterexample
check-formal-selftest:
	mkdir -p $(FORMAL)
	$(call expect_failure,four-pocket proof,$(FORMAL)/never_cleared.log,$(FORMAL_CEX),$(FORMAL_SBY) -d $(FORMAL)/never_cleared tests/formal/pocket_quad.sby never_cleared)
	@grep -q 'Add output constant 0 at hist_readout_mutant.flag_compare_0.Y.0.' $(FORMAL)/never_cleared/model/design.log \
	  || { echo "selftest FAIL: flag compare not tied low, see $(FORMAL)/never_cleared/model/design.log"; exit 1; }
	@echo "PASS: the proof failed on a pocket that never sets its flag"

# Top checks
# The scan shift takes the routed top and channel, the floorplan check the placed top and channel.
# The databases are no prerequisites: make would otherwise start the top's and the channel's back
# end from a check, alongside any build already running in the tree. A missing database fails.
CHECKS_TOP          := build/checks_top
CHECKS_TOP_SELFTEST := $(CHECKS_TOP)/selftest
CHECKS_TOP_FINAL    := $(or $(TOP_ODB),build/zander_hist/stages/11_final.odb)
CHECKS_TOP_PLACED   := $(or $(TOP_ODB),build/zander_hist/stages/7_detail_place.odb)
CHANNEL_ODB         ?= build/hist_channel/stages/10_final.odb

.PHONY: check-scan-shift-top check-top-floorplan check-slvt-top checks-top-selftest

check-slvt-top:
	$(PYTHON) scripts/check_slvt.py $(CHECKS_TOP_FINAL) --channel $(CHANNEL_ODB) --out $(CHECKS_TOP)/slvt

check-scan-shift-top:
	$(PYTHON) scripts/sim_scan_shift.py zander_hist $(CHECKS_TOP_FINAL) $(CHANNEL_ODB) --out $(CHECKS_TOP)/scan_shift

check-top-floorplan:
	$(PYTHON) scripts/check_top_floorplan.py $(CHECKS_TOP_PLACED) --channel $(CHECKS_ODB) --out $(CHECKS_TOP)/floorplan

checks-top-selftest:
	rm -rf $(CHECKS_TOP_SELFTEST)
	mkdir -p $(CHECKS_TOP_SELFTEST)

# Top netlist with the first scan input of its own chains tied low, and with one scan enable tied low
	printf 'read_db %s\nwrite_verilog %s\n' $(CHECKS_TOP_PLACED) $(CHECKS_TOP_SELFTEST)/top.v > $(CHECKS_TOP_SELFTEST)/write_netlist.tcl
	openroad -no_init -threads 2 -exit $(CHECKS_TOP_SELFTEST)/write_netlist.tcl > $(CHECKS_TOP_SELFTEST)/write_netlist.log 2>&1
	sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(CHECKS_TOP_SELFTEST)/top.v > $(CHECKS_TOP_SELFTEST)/broken_chain.v
	sed '0,/\.SE([^)]*)/s//.SE(1'"'"'b0)/' $(CHECKS_TOP_SELFTEST)/top.v > $(CHECKS_TOP_SELFTEST)/broken_enable.v
	! cmp -s $(CHECKS_TOP_SELFTEST)/top.v $(CHECKS_TOP_SELFTEST)/broken_chain.v
	! cmp -s $(CHECKS_TOP_SELFTEST)/top.v $(CHECKS_TOP_SELFTEST)/broken_enable.v
	$(call expect_failure,top scan chain trace,$(CHECKS_TOP_SELFTEST)/broken_chain.log,scan loads after,$(PYTHON) scripts/sim_scan_shift.py zander_hist $(CHECKS_TOP_SELFTEST)/broken_chain.v $(CHANNEL_ODB) --out $(CHECKS_TOP_SELFTEST)/broken_chain)
	$(call expect_failure,top scan shift,$(CHECKS_TOP_SELFTEST)/broken_enable.log,bits wrong,$(PYTHON) scripts/sim_scan_shift.py zander_hist $(CHECKS_TOP_SELFTEST)/broken_enable.v $(CHANNEL_ODB) --out $(CHECKS_TOP_SELFTEST)/broken_enable)

# Two flops whose chain runs from HCLK into core_clk and ends on the capturing flop
	printf '%s\n' 'module crossing (core_clk, HCLK, scan_en, scan_in, scan_out);' \
	  '  input core_clk, HCLK, scan_en;' '  input [0:0] scan_in;' '  output [0:0] scan_out;' '  wire launch;' \
	  '  SDFHx1_ASAP7_75t_L launch_reg (.CLK(HCLK), .D(1'"'"'b0), .SE(scan_en), .SI(scan_in[0]), .QN(launch));' \
	  '  SDFHx1_ASAP7_75t_L capture_reg (.CLK(core_clk), .D(launch), .SE(scan_en), .SI(launch), .QN(scan_out[0]));' \
	  'endmodule' > $(CHECKS_TOP_SELFTEST)/crossing.v
	$(call expect_failure,chain across clocks,$(CHECKS_TOP_SELFTEST)/crossing.log,mixes clocks HCLK and core_clk,$(PYTHON) scripts/sim_scan_shift.py crossing $(CHECKS_TOP_SELFTEST)/crossing.v --out $(CHECKS_TOP_SELFTEST)/crossing)
	@grep -q 'ends on capture_reg' $(CHECKS_TOP_SELFTEST)/crossing.log || { echo "selftest FAIL: chain end on a crossing not reported"; exit 1; }

# A scan flop whose SI was never stitched, which the netlist writer leaves out, and a latch
	printf '%s\n' 'module loose (core_clk, scan_en, scan_in, scan_out, d, q);' \
	  '  input core_clk, scan_en, d;' '  input [0:0] scan_in;' '  output [0:0] scan_out;' '  output [1:0] q;' \
	  '  SDFHx1_ASAP7_75t_L chained_reg (.CLK(core_clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));' \
	  '  SDFHx1_ASAP7_75t_L loose_reg (.CLK(core_clk), .D(d), .SE(scan_en), .QN(q[0]));' \
	  '  DHLx1_ASAP7_75t_L plain_latch (.CLK(core_clk), .D(d), .Q(q[1]));' \
	  'endmodule' > $(CHECKS_TOP_SELFTEST)/loose.v
	$(call expect_failure,scan flop without a scan input,$(CHECKS_TOP_SELFTEST)/loose.log,1 scan flops have no scan input connected,$(PYTHON) scripts/sim_scan_shift.py loose $(CHECKS_TOP_SELFTEST)/loose.v --out $(CHECKS_TOP_SELFTEST)/loose)
	@grep -q 'flops or latches have no scan input, for example plain_latch' $(CHECKS_TOP_SELFTEST)/loose.log || { echo "selftest FAIL: latch without a scan input not reported"; exit 1; }

# Floorplan: channel 3 moved 5 um south, and the channel's core cut to its southern half
	SELFTEST_OUT=$(CHECKS_TOP_SELFTEST) SELFTEST_TOP_ODB=$(CHECKS_TOP_PLACED) SELFTEST_CHANNEL_ODB=$(CHECKS_ODB) \
	  openroad -no_init -threads 1 -exit scripts/top_floorplan_selftest.tcl > $(CHECKS_TOP_SELFTEST)/broken_floorplan.log 2>&1
	$(call expect_failure,plain channels,$(CHECKS_TOP_SELFTEST)/moved_channel.log,gen_channel.2..u_channel and gen_channel.3..u_channel,$(PYTHON) scripts/check_top_floorplan.py $(CHECKS_TOP_SELFTEST)/moved_channel.odb --channel $(CHECKS_ODB) --out $(CHECKS_TOP_SELFTEST)/moved_channel)
	$(call expect_failure,channel utilization,$(CHECKS_TOP_SELFTEST)/half_core.log,channel at,$(PYTHON) scripts/check_top_floorplan.py $(CHECKS_TOP_PLACED) --channel $(CHECKS_TOP_SELFTEST)/half_core.odb --out $(CHECKS_TOP_SELFTEST)/half_core)
	@echo "PASS: every top check failed on its broken input"
