# zander_hist func mode (ps, fF)

# Clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name HCLK -period 2500 [get_ports HCLK]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Grade derates and transitions
source constraints/grade.sdc

# Functional mode
# Scan shift and the reset synchroniser bypass are test features, so func holds
# both off. The placement flow releases scan_en so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival HCLK]

# Timestamp ingress
set_input_delay {*}$core_outside -max 425 [get_ports ts_*]
set_input_delay {*}$core_outside -min 0 [get_ports ts_*]

# Result records
set_output_delay {*}$core_outside -max 375 [get_ports res_*]
set_output_delay {*}$core_outside -min 0 [get_ports res_*]

# AHB-Lite
set ahb_inputs [get_ports {HRESETn HSEL HWRITE HREADY HADDR[*] HTRANS[*] HSIZE[*] HWDATA[*]}]
set ahb_outputs [get_ports {HRDATA[*] HREADYOUT HRESP}]
set_input_delay {*}$ahb_outside -max 1100 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1100 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Test ports
# Chains 0 to 8 shift on core_clk and chain 9 on HCLK. scan_en reaches
# registers and clock gates of both domains, so it is timed against both.
set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_en test_mode}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max 283 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 283 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$ahb_outside -max 750 [get_ports scan_in[9]]
set_input_delay {*}$ahb_outside -min 0 [get_ports scan_in[9]]
set_input_delay {*}$ahb_outside -max 750 -add_delay [get_ports scan_en]
set_input_delay {*}$ahb_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$ahb_outside -max 750 [get_ports scan_out[9]]
set_output_delay {*}$ahb_outside -min 0 [get_ports scan_out[9]]

# Core reset
# core_rst_n is asynchronous and feeds only the two-stage reset synchroniser
# in this mode. Bound it to one core_clk period and drop its hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Clock domain crossings
# Every path between core_clk and HCLK ends in a two-stage synchroniser or
# carries data held stable by the request and acknowledge handshake. Bound
# them to one core_clk period, so held data settles before its qualifier
# leaves the synchroniser, and drop their hold checks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks core_clk]

# Into HCLK, the bound is one HCLK period. The core loads the read data on
# the same core_clk edge that raises ack, and HRDATA takes it two HCLK edges
# after the first synchroniser stage has caught ack, so it has about two HCLK
# periods to settle. The same bound holds for ack and the status levels,
# which end in synchronisers.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks HCLK]
