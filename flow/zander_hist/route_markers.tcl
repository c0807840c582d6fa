# Detailed route markers handed to the routing ECO, and the ECO's corner keep-outs
#
# Sourced after route_abstract.tcl by the detailed route and routing ECO stages.

# Nets of the markers that count_route_markers counts: every marker but those between one net
# and the edge keep-outs alone. A missing report is an error.
proc route_marker_nets {report} {
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    set found [regexp -all -inline {\mnet:\S+} $sources]
    set others [regexp -all {\minst:|\mpin:|\mbterm:} $sources]
    if {[llength $found] == 1 && !$others && [string match *obstruction:* $sources]} {
      continue
    }
    foreach net $found {
      lappend nets [string range $net 4 end]
    }
  }
  close $handle
  return [lsort -unique $nets]
}

# Corner keep-outs
# The west edge's pins run to 1.04 um below a channel's north-west corner, and the settings
# nets from the north band turn round channel 0's corner there on M4 and M5: run 20's detailed
# route ended on M4 and M5 spacings to the channel's abstract at that corner. For the routing
# ECO, M4 and M5 are kept out of a strip 0.3 um wide outside the west and east edges, from 0.2
# um past the outermost pin on that edge to 0.3 um past the corner, at both ends of each edge,
# so no pin loses its access. The caller destroys the list.
proc channel_corner_keepouts {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round(0.3 * $dbu)}]
  set clear [expr {round(0.2 * $dbu)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach side {west east} {
      set edge_x [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
      set low ""
      set high ""
      foreach iterm [$inst getITerms] {
        set pin_box [$iterm getBBox]
        if {abs(($side eq "west" ? [$pin_box xMin] : [$pin_box xMax]) - $edge_x) > $clear} {
          continue
        }
        if {$low eq "" || [$pin_box yMin] < $low} {
          set low [$pin_box yMin]
        }
        if {$high eq "" || [$pin_box yMax] > $high} {
          set high [$pin_box yMax]
        }
      }
      if {$low eq ""} {
        set low [expr {([$box yMin] + [$box yMax]) / 2}]
        set high $low
      }
      set x1 [expr {$side eq "west" ? $edge_x - $width : $edge_x}]
      set x2 [expr {$side eq "west" ? $edge_x : $edge_x + $width}]
      foreach name {M4 M5} {
        set layer [$tech findLayer $name]
        lappend keepouts [odb::dbObstruction_create $block $layer $x1 [expr {$high + $clear}] $x2 [expr {[$box yMax] + $width}]]
        lappend keepouts [odb::dbObstruction_create $block $layer $x1 [expr {[$box yMin] - $width}] $x2 [expr {$low - $clear}]]
      }
    }
  }
  if {[llength $keepouts] != 64} {
    error "expected 64 channel corner keep-outs, made [llength $keepouts]"
  }
  return $keepouts
}

