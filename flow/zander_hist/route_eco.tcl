# zander_hist routing ECO: repeaters on the nets whose routed transitions pass the ECO limit
#
# Global routing's electrical repair aims under the limit, but a few long nets still came out
# over 100 ps at SS once routed and extracted (run 18: 17 pins over 95 ps, the worst 135 ps), and
# the finish stage's SLVT swap cannot add a repeater. This stage lists those pins on the routed
# database, lets the resizer buffer or resize their nets on the extracted parasitics, legalizes
# only the new and resized cells, and routes the changed nets again. The nets that detailed
# routing left with markers are routed again too, with M4 and M5 also kept off the channels'
# corners; if any marker remains on them the stage stops. A database without such a pin or
# marker passes through unchanged.

source flow/zander_hist/libraries.tcl
source flow/zander_hist/route_abstract.tcl
source flow/zander_hist/route_markers.tcl
set_thread_count 8

set reports $top_build/reports
file mkdir $reports
set limit 95

# Pins over the limit, from a session of its own that extracts and writes the SPEF
set eco_list $top_build/stages/10_route_eco.txt
file delete $eco_list
set ::env(SLEW_ECO_ODB) $top_build/stages/10_detail_route.odb
set ::env(SLEW_ECO_SPEF) $top_build/stages/10_route_eco.spef
set ::env(SLEW_ECO_REPORT) $top_build/stages/10_route_eco.rpt
set ::env(SLEW_ECO_LIST) $eco_list
set ::env(SLEW_ECO_LIMIT) $limit
exec openroad -no_init -no_splash -exit -threads 4 flow/zander_hist/slew_eco.tcl \
  > $top_build/stages/10_route_eco_list.log 2>@1
set handle [open $eco_list]
set listed 0
foreach line [split [read $handle] \n] {
  if {[llength $line] == 3 && [string is double -strict [lindex $line 2]]} {
    incr listed
  }
}
close $handle

# Nets that detailed routing left with markers
set handle [open $top_build/stages/10_detail_route.markers.txt]
set marker_nets {}
foreach line [split [string trim [read $handle]] \n] {
  if {$line ne "" && $line ni {VDD VSS}} {
    lappend marker_nets $line
  }
}
close $handle

read_db $top_build/stages/10_detail_route.odb
set block [ord::get_db_block]
if {!$listed && ![llength $marker_nets]} {
  puts "route ECO: no pin over $limit ps, database unchanged"
  set handle [open $top_build/stages/10_route_eco.status w]
  puts $handle "not needed: no pin over $limit ps"
  close $handle
  write_db $top_build/stages/10_route_eco.odb
  exit
}
puts "route ECO: $listed pins over $limit ps, [llength $marker_nets] nets with routing markers"

read_corner SS
use_routing_abstract SS
read_spef $::env(SLEW_ECO_SPEF)
set ::clock_tree_built 1
read_sdc constraints/zander_hist.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
report_check_types -max_slew -violators

# Netlist before the repair: each instance's master and each net's pins
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair
# The existing cells are locked while the new ones are legalized, so that no routed cell moves.
global_route -start_incremental
if {$listed} {
  repair_design -slew_margin [expr {100 - $limit}]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed, or that touch a new or resized cell, lose their wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts "route ECO: [expr {[dict exists $masters $name] ? "resized" : "added"}] $name [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
foreach name $marker_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "route ECO: no net $name from the detailed route markers"
  }
  dict set changed [$net getName] $net
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route ECO: [dict size $changed] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/10_route_eco_congestion.rpt
restore_channel_abstract

# Detailed route of the changed nets, with the keep-outs of the detailed route stage
# The router passes over the whole top again, keeping the existing wires where they stand. Its
# passes are capped at 16 (about half an hour on the top): on run 18's database, routed before
# the M2 and M3 edge keep-outs existed, the wires along the channel edges stood in the new
# keep-outs and left 658 markers after 7 passes.
set keepouts [concat [channel_edge_keepouts] [channel_edge_low_keepouts] [channel_corner_keepouts]]
detailed_route -output_drc $reports/10_route_eco_drc.rpt -verbose 1 -droute_end_iter 16
set markers [count_route_markers $reports/10_route_eco_drc.rpt]
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# A routing ECO that leaves markers is not used: its database is kept beside the stage to look
# at, and the detailed route stage's database goes on unchanged, so that the transitions it was
# to repair stay in the finish stage's report and in sign-off. The stage says so in its status.
set status_file $top_build/stages/10_route_eco.status
set handle [open $status_file w]
if {$markers && [llength $marker_nets]} {
  write_db $top_build/stages/10_route_eco.markers.odb
  puts $handle "failed: $markers markers after the routing ECO, see $reports/10_route_eco_drc.rpt"
  close $handle
  error "route ECO left $markers markers on a database that detailed routing had left with markers"
}
if {$markers} {
  write_db $top_build/stages/10_route_eco.markers.odb
  puts $handle "not used: $markers markers after the routing ECO, see $reports/10_route_eco_drc.rpt"
  close $handle
  puts "route ECO: NOT USED, $markers markers; the detailed route database goes on unchanged"
  file copy -force $top_build/stages/10_detail_route.odb $top_build/stages/10_route_eco.odb
  exit
}
puts $handle "used: $listed pins over $limit ps and [llength $marker_nets] nets with routing markers, [dict size $changed] nets routed again, no marker"
close $handle
global_connect
write_db $top_build/stages/10_route_eco.odb
