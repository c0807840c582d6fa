# zander_hist detailed route

source flow/zander_hist/libraries.tcl
source flow/zander_hist/route_abstract.tcl
source flow/zander_hist/route_markers.tcl
set_thread_count 8

read_db $top_build/stages/9_hold.odb

set reports $top_build/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M6-M7
set keepouts [concat [channel_edge_keepouts] [channel_edge_low_keepouts]]
detailed_route -output_drc $reports/10_route_drc.rpt -output_maze $reports/10_route_maze.log \
  -drc_report_iter_step 10 -verbose 1

# Markers (count_route_markers in route_abstract.tcl)
set markers [count_route_markers $reports/10_route_drc.rpt]
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
# Nets with markers go to the routing ECO stage in a list, which routes them again with more
# keep-outs and stops the flow if any marker remains. The list is written empty when there is
# none, so that a missing list stops that stage.
set handle [open $top_build/stages/10_detail_route.markers.txt w]
foreach net [route_marker_nets $reports/10_route_drc.rpt] {
  puts $handle $net
}
close $handle
if {$markers} {
  puts "detailed route: $markers markers, their nets go to the routing ECO stage"
}

write_db $top_build/stages/10_detail_route.odb
