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

# Electrical repair on fresh routes
# repair_design places its buffers and sizes its drivers on its own wire estimate, and some
# settings nets that turn round channel 0's north-west corner came out longer on their global
# routes: in run 23 wire4069/A had 116.5 ps here and 105.2 ps at sign-off, and 8 signal pins were
# over 75 ps on this stage's routes. Sizing those drivers up alone moved the transition to their
# inputs (scratch trial on run 23's routes: 14 pins over 80 ps became 17), while one more round of
# repair_design left 4 (worst 104.4 ps). So the repair runs again on each fresh route while a
# signal pin is over 80 ps, at most three more times. Clock nets (CLOCK in the database) are the tree
# stage's and are left.
set repair_limit 80.0
proc signal_pins_over {limit} {
  global reports
  set_max_transition $limit [current_design]
  set file $reports/9_slew_check.rpt
  report_check_types -max_slew -violators > $file
  set_max_transition 100 [current_design]
  set handle [open $file]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
        lappend pins [list $pin $slew]
      }
    }
  }
  close $handle
  return $pins
}
foreach round {1 2 3} {
  estimate_parasitics -global_routing
  set over [signal_pins_over $repair_limit]
  puts "electrical round $round: [llength $over] signal pins over $repair_limit ps: [lrange $over 0 9]"
  if {![llength $over]} {
    break
  }
  repair_design -slew_margin 40
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/9_congestion_repair_design_r$round.rpt -allow_congestion
}
estimate_parasitics -global_routing
set over [signal_pins_over $repair_limit]
puts "electrical: [llength $over] signal pins over $repair_limit ps after the rounds: [lrange $over 0 9]"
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
