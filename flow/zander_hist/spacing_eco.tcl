# zander_hist spacing ECO: signal wires beside the clock tree's wide wires
#
# Detailed routing checks the tree's rule nets (core_trunk, 0.16 um on M6 and M7) as paths of
# the rule's width, and in that form it passed signal wires 0.032 um from the ends and corners of
# the spurs, where the LEF spacing table asks 0.072 um (run 24, review case S20). This stage
# gives each wide segment a rectangle of the same size as well (wide_wires.tcl), in which form
# the router's checker sees those spacings, checks the whole top, and routes the signal nets of
# the spacings found again with the rectangles in place, so that the router keeps them 0.072 um
# off. The check runs again on the result, the rule nets get their own wires back, and the stage
# stops if a marker is left. A database without such a spacing passes through unchanged.

source flow/zander_hist/libraries.tcl
source flow/zander_hist/route_abstract.tcl
source flow/zander_hist/route_markers.tcl
source flow/zander_hist/wide_wires.tcl
set_thread_count 8

set reports $top_build/reports
file mkdir $reports
set status_file $top_build/stages/10_spacing_eco.status
file delete $status_file

read_db $top_build/stages/10_route_eco.odb
set block [ord::get_db_block]
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rule_nets [$net getName]
  }
}

# Markers that involve a rule net, from a check of the whole top with the rectangles in place.
# Each must name one rule net and other signal nets; anything else is an error, since this
# stage can only route signal nets again.
proc wide_spacing_check {report} {
  global rule_nets
  set block [ord::get_db_block]
  set category [$block findMarkerCategory wide_check]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  drt::check_drc -output_file $report -marker_name wide_check
  set found {}
  foreach marker [read_drc_markers $report] {
    lassign $marker type sources box layer
    set nets {}
    foreach source [regexp -all -inline {\mnet:\S+} $sources] {
      lappend nets [string map {\\ ""} [string range $source 4 end]]
    }
    set rules {}
    set others {}
    foreach net $nets {
      if {$net in $rule_nets} {
        lappend rules $net
      } else {
        lappend others $net
      }
    }
    if {![llength $rules]} {
      continue
    }
    if {[llength $rules] != 1 || ![llength $others] || [regexp {\minst:|\mpin:|\mbterm:|\mobstruction:} $sources]} {
      error "spacing ECO: marker $type on $layer at $box between $sources, which no signal route can mend"
    }
    lappend found [list $type $layer $box $rules $others]
  }
  return $found
}

set kept [add_wide_patches]
set found [wide_spacing_check $reports/10_spacing_check.rpt]
set handle [open $reports/10_spacing_eco.txt w]
foreach item $found {
  puts $handle $item
}
close $handle
puts "spacing ECO: [llength $found] markers beside rule nets, listed in $reports/10_spacing_eco.txt"

if {![llength $found]} {
  restore_wide_wires $kept
  set handle [open $status_file w]
  puts $handle "not needed: no marker beside a rule net"
  close $handle
  write_db $top_build/stages/10_spacing_eco.odb
  exit
}

# The signal nets of the markers lose their wires; their global route guides stay.
set neighbours {}
foreach item $found {
  foreach name [lindex $item 4] {
    dict set neighbours $name 1
  }
}
foreach name [dict keys $neighbours] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spacing ECO: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spacing ECO: [dict size $neighbours] signal nets routed again: [dict keys $neighbours]"

set keepouts [concat [channel_edge_keepouts] [channel_edge_low_keepouts]]
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $reports/10_spacing_eco_drc.rpt -verbose 1 -droute_end_iter 24
set markers [count_route_markers $reports/10_spacing_eco_drc.rpt]
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

set left [wide_spacing_check $reports/10_spacing_check_after.rpt]
restore_wide_wires $kept

set handle [open $status_file w]
if {$markers || [llength $left]} {
  puts $handle "failed: $markers routing markers, [llength $left] markers beside rule nets after the spacing ECO"
  close $handle
  write_db $top_build/stages/10_spacing_eco.markers.odb
  error "spacing ECO left $markers routing markers and [llength $left] markers beside rule nets"
}
puts $handle "used: [llength $found] markers beside rule nets, [dict size $neighbours] signal nets routed again, no marker left"
close $handle
write_db $top_build/stages/10_spacing_eco.odb
