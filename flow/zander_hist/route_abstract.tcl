# Channel abstract for global routing

# The global router blocks M7 over a macro whose obstruction reaches M6, so every net that
# crossed a channel went round it through the west column, the clock tree's too (run 13,
# design review S11). While the top is routed globally, each channel takes a run-time copy of
# its abstract without the M6 obstruction, with a Liberty copy under the same name, and an M6
# routing obstruction over the channel in its place, over its whole outline. Both are undone
# before the database is written, so detailed routing sees the channel's own abstract. An
# obstruction that stopped 0.6 um short of the west and east edges let the router drop nets to
# the edge pins through the channel's own M4 to M6, and detailed routing stalled at 86 shorts
# with the channel at channel 0's rate pins (run 16); over the whole outline the global route
# ended with no overflow.
proc use_routing_abstract {corners} {
  global top_build route_state
  set route_dir $top_build/route
  file mkdir $route_dir

  set handle [open build/hist_channel/views/hist_channel.lef]
  set lef [read $handle]
  close $handle
  regsub -all {\mhist_channel\M} $lef hist_channel_route lef
  if {![regsub {(\n\s*OBS\M.*?)\n\s*LAYER M6 ;\n\s*RECT[^\n]*\n} $lef {\1} lef]} {
    error "no M6 obstruction in the channel abstract"
  }
  set handle [open $route_dir/hist_channel_route.lef w]
  puts -nonewline $handle $lef
  close $handle
  read_lef $route_dir/hist_channel_route.lef

  foreach corner $corners {
    set corner [string tolower $corner]
    set handle [open build/hist_channel/views/hist_channel_$corner.lib]
    set lib [read $handle]
    close $handle
    if {![regsub {cell\s*\(\s*"?hist_channel"?\s*\)} $lib {cell (hist_channel_route)} lib]} {
      error "no hist_channel cell in hist_channel_$corner.lib"
    }
    regsub {library\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $lib "library (hist_channel_route_$corner)" lib
    set handle [open $route_dir/hist_channel_route_$corner.lib w]
    puts -nonewline $handle $lib
    close $handle
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $route_dir/hist_channel_route_$corner.lib
    } else {
      read_liberty $route_dir/hist_channel_route_$corner.lib
    }
  }

  set block [ord::get_db_block]
  set channel_master [[ord::get_db] findMaster hist_channel]
  set route_master [[ord::get_db] findMaster hist_channel_route]
  set m6 [[ord::get_db_tech] findLayer M6]
  set obstructions {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $channel_master} {
      continue
    }
    if {![$inst swapMaster $route_master]} {
      error "cannot give [$inst getName] the routing abstract"
    }
    set box [$inst getBBox]
    lappend obstructions [odb::dbObstruction_create $block $m6 \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $obstructions] != 8} {
    error "expected 8 channels on the routing abstract, found [llength $obstructions]"
  }
  lappend obstructions {*}[channel_edge_keepouts]
  set route_state [list $channel_master $route_master $obstructions]
}

# Channel edge keep-outs
# The routing cells that straddle a channel's west or east edge keep M7 guides, and detailed
# routing put the M7 to M6 vias of such nets on M7 tracks just inside the channel, whose M6 wire
# then shorted with the channel: three of the four markers of run 16, on nets that only pass
# channel 0. M7 is kept out of a strip 0.6 um wide inside each edge, wider than the part of the
# routing cell (0.57 um) that lies over the channel, for the channel's whole height. M6 inside
# needs no strip, since the channel obstructs it. Strips outside the edges, on M6 and M7, left a
# spacing marker against the strip itself in run 17. The caller destroys the list.
proc channel_edge_keepouts {} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set width [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend keepouts [odb::dbObstruction_create $block $m7 \
      [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [$box yMax]]
    lappend keepouts [odb::dbObstruction_create $block $m7 \
      [expr {[$box xMax] - $width}] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $keepouts] != 16} {
    error "expected 16 channel edge keep-outs, made [llength $keepouts]"
  }
  return $keepouts
}

# Low keep-outs outside the channel edges
# A channel's abstract obstructs M1 to M6 over its whole outline. Detailed routing ran a top net
# on M3 0.018 um outside channel 0's west edge and ended on an M2 spacing between its via's
# enclosure and the channel (run 18), which the sign-off routing check reads too. For detailed
# routing only, M2 and M3 are kept out of a strip 0.3 um wide outside each of a channel's four
# edges. The strips lie in the channel's placement halo (1.08 um), so no cell pin stands under
# them, and the channel's pins are on M4, so no net needs M2 or M3 there. A spacing marker
# against a strip leaves the wire at least 0.28 um from the channel once the strip is gone. The
# caller destroys the list.
proc channel_edge_low_keepouts {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set width [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    foreach name {M2 M3} {
      set layer [$tech findLayer $name]
      lappend keepouts [odb::dbObstruction_create $block $layer [expr {$x1 - $width}] [expr {$y1 - $width}] $x1 [expr {$y2 + $width}]]
      lappend keepouts [odb::dbObstruction_create $block $layer $x2 [expr {$y1 - $width}] [expr {$x2 + $width}] [expr {$y2 + $width}]]
      lappend keepouts [odb::dbObstruction_create $block $layer $x1 [expr {$y1 - $width}] $x2 $y1]
      lappend keepouts [odb::dbObstruction_create $block $layer $x1 $y2 $x2 [expr {$y2 + $width}]]
    }
  }
  if {[llength $keepouts] != 64} {
    error "expected 64 low channel edge keep-outs, made [llength $keepouts]"
  }
  return $keepouts
}

proc restore_channel_abstract {} {
  global route_state
  lassign $route_state channel_master route_master obstructions
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $route_master && ![$inst swapMaster $channel_master]} {
      error "cannot give [$inst getName] its own abstract back"
    }
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  odb::dbLib_destroy [$route_master getLib]
}

# Routing stage session
# The tree route, global route and hold stages open their database the same way: one corner, the
# channels on the routing abstract, the flow constraints on the built tree, and the routing
# layers, signals on M2 to M7 and the clock tree on M6 and M7.
proc open_routing_stage {odb corner} {
  global platform_dir top_build reports
  read_db $odb
  read_corner $corner
  use_routing_abstract $corner
  set ::clock_tree_built 1
  read_sdc flow/zander_hist/flow.sdc
  source $platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set reports $top_build/reports
  file mkdir $reports
}

# Detailed route markers
# The router writes one block of lines per marker: its rule, its sources and its box. A marker
# between one net and the edge keep-outs alone is listed but not counted, because the keep-outs
# are routing blockages that are gone from the database, so nothing in the layout stands there,
# and the sign-off DRC judges the merged GDS. A spacing marker between a net and a channel's
# abstract is listed apart and counted like any other: the sign-off routing check reads it too
# (run 18 ended on one, an M2 wire end 0.013 um outside channel 0's west edge). A missing report
# is an error. The caller stops on a nonzero count and keeps a database beside the stage to look
# at, never as the stage.
proc count_route_markers {report} {
  set markers 0
  set keepout_markers 0
  set abstract_markers 0
  set handle [open $report]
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
  return $markers
}
