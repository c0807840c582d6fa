# zander_hist hold repair at FF on global routes, with FF alone loaded

source flow/zander_hist/libraries.tcl
source flow/zander_hist/route_abstract.tcl
source flow/zander_hist/tree_routes.tcl
set_thread_count 4

# With both corners in one session, the flow's hold repair saw -30 ps where FF alone showed
# -161 ps (run 13), so this stage loads FF only.
open_routing_stage $top_build/stages/9_global_route.odb FF

# The parasitics come from the global route stage's guides, the tree route's among them, which
# the router loads from the database. A fresh global route of the repaired netlist here ended
# with 202 overflows (run 16). The routing cells at the channels' edges stay overflowed by one
# or two, as in the global route stage, so the incremental route allows that congestion.
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair
# The repair is capped, so that a tree out of balance shows up as a miss in the report instead
# of thousands of delay buffers. Reaching the cap is an error of the resizer, which would end
# the stage, so it is caught and the misses go on to the report.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 10} message]} {
  puts "hold repair stopped: $message"
}
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
set handle [open $reports/9_hold_cells.txt w]
puts $handle [join $added \n]
close $handle
puts "hold repair: [llength $added] cells added, listed in $reports/9_hold_cells.txt"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_hold_repair.rpt -allow_congestion
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Tree guides
# The tree nets take the guides of the tree route stage again, as in the global route stage.
restore_tree_guides $top_build/stages/9_tree_guides.txt
check_tree_routes clknet_core_*

# Tree rules
# On M7 at the minimum width, a two-pitch stage of the tree lost 65 ps in the wire alone, and a
# spur of 300 um on M6 at the minimum width (12 ohm/um) gave its far loads 188 ps of transition
# on global routes (run 16), with clock gates among them. Every net of the top's own tree, spurs
# included, takes the 0.16 um width of the kit's width table on M6 and M7 (about 2.4 ohm/um),
# with the wide-metal spacing of 0.072 um. The rule goes on only now, for detailed routing: with
# a wide rule on, the global router stopped on a runaway edge usage at the spine (GRT-0228), and
# a guide one routing cell wide has room for the wide wire.
# The clock tree stage made the rule for its estimates on global routes and left it on no net.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule core_trunk]
if {$trunk_rule eq "NULL"} {
  create_ndr -name core_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
  set trunk_rule [$block findNonDefaultRule core_trunk]
}
set ruled 0
foreach net [$block getNets] {
  if {[string match clknet_core_* [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
    incr ruled
  }
}
puts "tree rules: core_trunk on $ruled nets"

restore_channel_abstract
global_connect
write_db $top_build/stages/9_hold.odb
