# zander_hist detailed route

source flow/zander_hist/libraries.tcl
source flow/zander_hist/route_abstract.tcl
set_thread_count 8

read_db $top_build/stages/9_hold.odb

set reports $top_build/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M6-M7
set keepouts [concat [channel_edge_keepouts] [channel_edge_low_keepouts]]
detailed_route -output_drc $reports/10_route_drc.rpt -output_maze $reports/10_route_maze.log \
  -drc_report_iter_step 10 -verbose 1

# Markers
# The router writes one block of lines per marker: its rule, its sources and its box. A marker
# between one net and the edge keep-outs alone is listed but does not stop the stage, because
# the keep-outs are routing blockages that are gone from the database, so nothing in the layout
# stands there, and the sign-off DRC judges the merged GDS. A spacing marker between a net and a
# channel's abstract is listed apart and stops the stage like any other: the sign-off routing
# check reads it too (run 18 ended on one, an M2 wire end 0.013 um outside channel 0's west edge).
# A stage that stops keeps a database beside it to look at, never as the stage.
set markers 0
set keepout_markers 0
set abstract_markers 0
set handle [open $reports/10_route_drc.rpt]
set rule ""
foreach line [split [read $handle] \n] {
  if {[regexp {^violation type:\s*(.*)$} $line -> rule]} {
    continue
  }
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  set nets [regexp -all {\mnet:} $sources]
  set others [regexp -all {\minst:|\mpin:|\mbterm:} $sources]
  set channels [regexp -all {\minst:gen_channel\\\[\d\\\]\.u_channel\M} $sources]
  if {$nets == 1 && !$others && [string match *obstruction:* $sources]} {
    incr keepout_markers
    puts "detailed route: $rule against the edge keep-outs alone, $sources"
  } elseif {$nets == 1 && $channels == 1 && $others == 1 && [string match "*Spacing*" $rule]} {
    incr abstract_markers
    incr markers
    puts "detailed route: $rule against a channel's abstract, $sources"
  } else {
    incr markers
  }
}
close $handle
puts "detailed route: $markers markers, $keepout_markers against the edge keep-outs alone,\
  $abstract_markers spacings to a channel's abstract"
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
if {$markers} {
  write_db $top_build/stages/10_detail_route.markers.odb
  error "detailed route left $markers markers, see $reports/10_route_drc.rpt"
}

write_db $top_build/stages/10_detail_route.odb
