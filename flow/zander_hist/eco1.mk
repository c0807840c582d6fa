# zander_hist with the channel enable ECO: synthesis of the patched copy, for the equivalence check
# The layout is not built from this netlist. The ECO stage edits the routed top instead.

include flow/zander_hist/config.mk

export VERILOG_FILES = $(addprefix build/eco/,$(shell cd build/eco && python3 $(CURDIR)/flow/zander_hist/rtl_files.py))
