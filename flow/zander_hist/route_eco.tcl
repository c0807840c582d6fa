# zander_hist routing ECO: hold delays on the routed top
#
# The hold stage repairs on global routes, and routing moved the register file's HCLK paths by
# up to 4.3 ps (run 20: +1.5 ps after the hold stage, -2.8 ps at FF once routed and extracted).
# This stage lists, on the routed and extracted database, the endpoints under the hold target at
# FF, in a session of its own with FF alone loaded, puts delay buffers in front of each, legalizes
# only the new cells, and routes the changed nets again. The nets that detailed routing left
# with markers are routed again too, with M4 and M5 also kept off the channels' corners; if any
# marker remains on them the stage stops. A database without such an endpoint or marker passes
# through unchanged.
#
# The pins over the ECO's transition limit at SS (95 ps) are listed here, and the driver of each
# pin over the sign-off limit (100 ps) is sized up, but none gets a repeater: on run 20's database
# the listed nets were the settings nets that detour round channel 0's north-west corner (one of
# 29 um between its pins routed over 100 um, 3.6 kohm and 23 fF), and repeaters there left the
# router with markers at that corner twice: 5 after 16 passes (resizer's repair_design, run 20),
# and 16 after 43 passes and two hours (a repeater at the middle of each net, first trial of run
# 21, stopped). The finish stage swaps the listed drivers to SLVT (review case S16).

source flow/zander_hist/libraries.tcl
source flow/zander_hist/route_abstract.tcl
source flow/zander_hist/route_markers.tcl
set_thread_count 8

set reports $top_build/reports
file mkdir $reports
set limit 95
# The sign-off transition limit at SS in ps: a driver of a pin over it is sized up below, unless
# the stage runs again without sizing (ROUTE_ECO_SIZING=0, below).
set signoff_limit 100.0
set sizing [expr {![info exists ::env(ROUTE_ECO_SIZING)] || $::env(ROUTE_ECO_SIZING)}]
# Hold target at FF in ps, and the delay of one BUFx2 on a short net at FF (9.4 to 10.0 ps on the
# hold buffers of run 20's FF report)
set hold_target 5.0
set hold_step 8.0
# Hold target on a channel's input pins. The channel's views now carry the grade and sit on the
# pessimistic side of flat timing at every input group (review case S21), so the channel's pins
# need no more than the top's own target. Run 21's views, without the grade, had needed 16 ps.
set block_hold_target $hold_target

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
set over_limit {}
foreach line [split [read $handle] \n] {
  if {[llength $line] == 3 && [string is double -strict [lindex $line 2]]} {
    incr listed
    if {[lindex $line 2] > $signoff_limit} {
      lappend over_limit $line
    }
  }
}
close $handle

# Endpoints under the hold target at FF, from a session of its own on the same SPEF
set hold_list $top_build/stages/10_route_eco_hold.txt
file delete $hold_list
set ::env(HOLD_ECO_ODB) $top_build/stages/10_detail_route.odb
set ::env(HOLD_ECO_SPEF) $::env(SLEW_ECO_SPEF)
set ::env(HOLD_ECO_LIST) $hold_list
set ::env(HOLD_ECO_TARGET) $hold_target
set ::env(HOLD_ECO_BLOCK_TARGET) $block_hold_target
exec openroad -no_init -no_splash -exit -threads 4 flow/zander_hist/hold_eco.tcl \
  > $top_build/stages/10_route_eco_hold.log 2>@1
set handle [open $hold_list]
set hold_ends {}
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    error "route ECO: unreadable line in $hold_list: $line"
  }
  lappend hold_ends {*}$line
}
close $handle
set held [expr {[llength $hold_ends] / 2}]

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
if {!$held && ![llength $marker_nets] && ![llength $over_limit]} {
  puts "route ECO: no endpoint under $hold_target ps, database unchanged ($listed pins over $limit ps, none over $signoff_limit ps)"
  set handle [open $top_build/stages/10_route_eco.status w]
  puts $handle "not needed: no hold endpoint under $hold_target ps, no marker; $listed pins over $limit ps, none over $signoff_limit ps"
  close $handle
  write_db $top_build/stages/10_route_eco.odb
  exit
}
puts "route ECO: $held hold endpoints under $hold_target ps, [llength $marker_nets] nets with routing markers; $listed pins over $limit ps, [llength $over_limit] of them over $signoff_limit ps"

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

set dbu [$block getDbUnitsPerMicron]
proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set eco_cells {}
# Hold: delay buffers in front of each listed endpoint, beside it, as many as its slack needs at
# one step each. An endpoint whose setup slack at SS would not keep 30 ps after the delays (a BUFx2
# is about 15 ps at SS) gets none, and is reported.
set index 0
foreach {pin slack} $hold_ends {
  if {[llength [get_pins -quiet $pin]] != 1} {
    error "route ECO: no single pin $pin"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  set on_block [[$inst getMaster] isBlock]
  set count [expr {int(ceil((($on_block ? $block_hold_target : $hold_target) - $slack) / $hold_step))}]
  set setup [get_property [get_pins $pin] slack_max]
  if {![string is double -strict $setup]} {
    error "route ECO: no setup slack for $pin: $setup"
  }
  if {$setup - 15.0 * $count < 30.0} {
    lappend eco_cells [format "hold %s %.2f ps: no delay, setup slack %.1f ps at SS" $pin $slack $setup]
    continue
  }
  # Beside a register, at its centre; at a channel's pin, on the pin's shape outside the
  # channel, from where legalization takes the buffer to the nearest free site.
  if {$on_block} {
    set iterm [$inst findITerm [get_property [get_pins $pin] lib_pin_name]]
    if {$iterm eq "NULL"} {
      error "route ECO: no terminal for $pin"
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  } else {
    set location [inst_centre $inst]
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] -location $location \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
  lappend eco_cells [format "hold %s %.2f ps: %d BUFx2" $pin $slack $count]
}
# Transition: the driver of each pin over the sign-off limit, an inverter or a buffer, goes to the
# strongest of its kind. On run 22's global routes, INVx13 took three of the five settings nets
# over 100 ps under it (probe in a scratch session); a repeater on such a net left the router with
# markers at channel 0's corner twice (above), while a stronger driver only moves the driver and
# routes its two nets again. Any other driver is reported and left as it is.
set sized 0
foreach line [expr {$sizing ? $over_limit : {}}] {
  lassign $line driver pin slew
  set cells [get_cells -quiet $driver]
  if {[llength $cells] != 1} {
    error "route ECO: no single driver $driver for $pin"
  }
  set inst [sta::sta_to_db_inst $cells]
  set master [[$inst getMaster] getName]
  if {[regexp {^INVx} $master]} {
    set strong INVx13_ASAP7_75t_L
  } elseif {[regexp {^BUFx} $master]} {
    set strong BUFx16f_ASAP7_75t_L
  } else {
    lappend eco_cells [format "transition %s %.1f ps: driver %s (%s) not sized" $pin $slew $driver $master]
    continue
  }
  if {[string match [string map {_ASAP7_75t_L ""} $strong]_* $master]} {
    lappend eco_cells [format "transition %s %.1f ps: driver %s already %s" $pin $slew $driver $master]
    continue
  }
  if {![$inst swapMaster [[ord::get_db] findMaster $strong]]} {
    error "route ECO: $driver could not take $strong"
  }
  incr sized
  lappend eco_cells [format "transition %s %.1f ps: driver %s %s -> %s" $pin $slew $driver $master $strong]
}
puts "route ECO: $sized drivers of [llength $over_limit] pins over $signoff_limit ps sized up"

set handle [open $reports/10_route_eco_cells.txt w]
puts $handle [join $eco_cells \n]
close $handle
puts "route ECO: [llength $eco_cells] hold endpoints and sized drivers, listed in $reports/10_route_eco_cells.txt"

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
# The router passes over the whole top again, keeping the existing wires where they stand; its
# first two passes take about 15 minutes each on the top, the later ones a minute or two. Its
# passes are capped at 24: a pass over a stubborn corner took up to 25 minutes (first trial of
# run 21), and the ECO's own changes are small. The corner keep-outs stand
# only for a database that detailed routing left with markers: on a clean one, the existing
# wires in them would become markers.
set keepouts [concat [channel_edge_keepouts] [channel_edge_low_keepouts]]
if {[llength $marker_nets]} {
  lappend keepouts {*}[channel_corner_keepouts]
}
# The router can stop on a pin it finds no access point for (DRT-1231), on a net that the ECO did
# not touch (run 31's first trial: the SE pin of a settings flop). Every signal net then loses its
# wires and is routed again on its guides.
if {[catch {detailed_route -output_drc $reports/10_route_eco_drc.rpt -verbose 1 -droute_end_iter 24} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "route ECO: detailed route stopped on a pin without access point ($message); $unrouted nets lose their wires and are routed again"
  detailed_route -output_drc $reports/10_route_eco_drc.rpt -verbose 1 -droute_end_iter 24
}
set markers [count_route_markers $reports/10_route_eco_drc.rpt]

# Marker repair
# The first run of this stage with sized drivers ended on one marker (run 23): an M4 wire end of
# a resized settings net 0.061 um outside channel 0's west edge, between two of the channel's pin
# tracks, against the channel's abstract. The nets of the markers lose their wires and are
# routed once more with their layer kept out over each marker's box and 0.1 um round it, so that
# the router takes another track or end there.
if {$markers} {
  set spots {}
  set handle [open $reports/10_route_eco_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 name]} {
      set layer [[ord::get_db_tech] findLayer $name]
      if {$layer eq "NULL"} {
        error "route ECO: unknown layer $name in $reports/10_route_eco_drc.rpt"
      }
      lappend spots [odb::dbObstruction_create $block $layer [expr {round(($x1 - 0.1) * $dbu)}] \
        [expr {round(($y1 - 0.1) * $dbu)}] [expr {round(($x2 + 0.1) * $dbu)}] [expr {round(($y2 + 0.1) * $dbu)}]]
    }
  }
  close $handle
  set repair_nets [route_marker_nets $reports/10_route_eco_drc.rpt]
  foreach name $repair_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "route ECO: no net $name from the ECO's markers"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route ECO: $markers markers, [llength $repair_nets] nets routed again with [llength $spots] marker keep-outs"
  file copy -force $reports/10_route_eco_drc.rpt $reports/10_route_eco_first_drc.rpt
  detailed_route -output_drc $reports/10_route_eco_drc.rpt -verbose 1 -droute_end_iter 24
  set markers [count_route_markers $reports/10_route_eco_drc.rpt]
  foreach spot $spots {
    odb::dbObstruction_destroy $spot
  }
}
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
if {$markers && $sized} {
  # With sized drivers the stage runs again without sizing, in a session of its own, which
  # writes the stage's database, status and reports; this attempt's database and markers stay
  # beside them.
  write_db $top_build/stages/10_route_eco.sized_markers.odb
  file copy -force $reports/10_route_eco_drc.rpt $reports/10_route_eco_sized_drc.rpt
  close $handle
  puts "route ECO: $markers markers with $sized sized drivers; the stage runs again without sizing"
  set ::env(ROUTE_ECO_SIZING) 0
  exec openroad -no_init -no_splash -exit -threads 8 flow/zander_hist/route_eco.tcl \
    > $top_build/stages/10_route_eco_unsized.log 2>@1
  exit
}
if {$markers} {
  write_db $top_build/stages/10_route_eco.markers.odb
  puts $handle "not used: $markers markers after the routing ECO, see $reports/10_route_eco_drc.rpt"
  close $handle
  puts "route ECO: NOT USED, $markers markers; the detailed route database goes on unchanged"
  file copy -force $top_build/stages/10_detail_route.odb $top_build/stages/10_route_eco.odb
  exit
}
puts $handle "used: $held hold endpoints under $hold_target ps, [llength $marker_nets] nets with routing markers and $sized drivers sized for [llength $over_limit] pins over $signoff_limit ps, [dict size $changed] nets routed again, no marker; $listed pins over $limit ps listed"
close $handle
global_connect
write_db $top_build/stages/10_route_eco.odb
