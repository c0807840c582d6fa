# zander_hist global route: signals on M2 to M7, clock trunks on M6 and M7, M8 and M9 for power only

source flow/zander_hist/libraries.tcl
source flow/zander_hist/route_abstract.tcl
source flow/zander_hist/tree_routes.tcl
set_thread_count 4

open_routing_stage $top_build/stages/8_cts.odb SS

# Route
# Every net is routed here, the tree nets too, so that the repairs read parasitics on every net.
# The tree nets' guides are then replaced by those of the tree route stage.
# A routing cell that straddles a channel's west or east edge keeps no horizontal track, since the
# channel's obstruction covers its inner part on every layer, and the nets to the edge pins there
# overflow it by one or two (two after the first route of run 16, and the incremental route after
# electrical repair stopped on them, GRT-0232). Detailed routing reaches those pins from the outer
# part of the cell, so every route of the stage goes on with that congestion (each global_route
# call sets the flag afresh), and each congestion report lists it.
pin_access
global_route -congestion_report_file $reports/9_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing

# Electrical repair on the routed wires
# Extracted after detailed routing, transitions came out about 15% over this stage's estimate:
# 238 pins over 100 ps against 9 here (run 17). Aimed at 75 ps, a few long nets still ended at
# 104 to 135 ps after routing (run 18: 17 pins over 95 ps), so repair aims at 60 ps.
repair_design -slew_margin 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repair_design.rpt -allow_congestion

# Setup repair at SS
# Hold is repaired at FF in a session of its own, the next stage, and its delay buffers take some
# setup slack, so setup keeps 20 ps here.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repair_timing.rpt -allow_congestion

# Slew and load after the timing moves
# Setup repair takes out buffers where that gains time, and left up to 224 ps of transition
# behind (trial of run 16), so the electrical repair runs once more.
estimate_parasitics -global_routing
repair_design -slew_margin 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repair_design_2.rpt -allow_congestion
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -violators

# Tree guides
# A tree net that strays from its straight route ends the stage.
restore_tree_guides $top_build/stages/9_tree_guides.txt
check_tree_routes clknet_core_*

restore_channel_abstract
global_connect
write_db $top_build/stages/9_global_route.odb
