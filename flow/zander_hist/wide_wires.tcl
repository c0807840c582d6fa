# Wide wires of the clock tree's rule nets, as the router's checker sees them
#
# Sourced by the spacing ECO stage. The tree's trunk and spur nets carry the core_trunk rule,
# 0.16 um wide on M6 and M7. Detailed routing left signal wires 0.032 um from the ends and
# corners of such wires, where the LEF spacing table asks 0.072 um beside a wire wider than
# 0.033 um: the router's checker reads the wide wire as a path of the rule's width and passes
# those spacings, while the same checker passes none of them once each wide segment is also a
# rectangle of the wire (run 24: nine spacings at the ends of spur_0, spur_2 and spur_3, none
# seen by detailed routing or the routing ECO, each found again on run 24's final database with
# the rectangles added; review case S20). These procedures add such rectangles, and take them
# off again by putting back the wire that was saved.

# The wide segments of a net's wire as {layer xMin yMin xMax yMax} in database units: every
# path segment whose width, from its layer rule, is above its layer's default width.
proc wide_wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $rects
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set width 0
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint_ext]
      } else {
        set point [concat [$decoder getPoint] [expr {$width / 2}]]
      }
      if {$previous ne "" && $width > [$layer getWidth]} {
        lassign $previous x1 y1 e1
        lassign $point x2 y2 e2
        set half [expr {$width / 2}]
        if {$y1 == $y2} {
          if {$x1 > $x2} {
            lassign [list $x2 $e2 $x1 $e1] x1 e1 x2 e2
          }
          lappend rects [list [$layer getName] [expr {$x1 - $e1}] [expr {$y1 - $half}] \
            [expr {$x2 + $e2}] [expr {$y1 + $half}]]
        } elseif {$x1 == $x2} {
          if {$y1 > $y2} {
            lassign [list $y2 $e2 $y1 $e1] y1 e1 y2 e2
          }
          lappend rects [list [$layer getName] [expr {$x1 - $half}] [expr {$y1 - $e1}] \
            [expr {$x1 + $half}] [expr {$y2 + $e2}]]
        } else {
          error "[$net getName]: diagonal wide segment $previous $point"
        }
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set previous ""
    }
  }
  return $rects
}

# The decoded wire of a net as a sorted list, to tell whether the router changed it
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set path ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set path [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend items [list point $path {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend items [list point $path {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [list via $path [[$decoder getTechVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend items [list via $path [[$decoder getVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend items [list rect $path]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lappend items [list rule $path [[$decoder getRule] getWidth]]
    }
  }
  return [lsort $items]
}

# Every routed net with a non-default rule gets a rectangle over each of its wide segments. The
# net's own wire is detached and kept, and a copy with the rectangles takes its place. Returns a
# dict from net name to {kept wire, signature of the copy}.
proc add_wide_patches {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set kept {}
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set rects [wide_wire_rects $net]
    if {![llength $rects]} {
      continue
    }
    set original [$net getWire]
    $original detach
    set copy [odb::dbWire_create $net]
    $copy append $original
    set encoder [odb::dbWireEncoder]
    $encoder append $copy
    foreach rect $rects {
      lassign $rect name x1 y1 x2 y2
      $encoder newPath [$tech findLayer $name] ROUTED
      $encoder addPoint $x1 $y1
      $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
      incr count
    }
    $encoder end
    dict set kept [$net getName] [list $original [wire_signature $net]]
  }
  puts "wide wires: $count rectangles on [dict size $kept] rule nets"
  return $kept
}

# Puts back each kept wire. A net whose wire no longer matches the copy with rectangles was
# changed by the router, and is an error: its rectangles could not be told from its new wire.
proc restore_wide_wires {kept} {
  set block [ord::get_db_block]
  dict for {name entry} $kept {
    lassign $entry original signature
    set net [$block findNet $name]
    if {[wire_signature $net] ne $signature} {
      error "wide wires: the router changed rule net $name"
    }
    odb::dbWire_destroy [$net getWire]
    $original attach $net
  }
}

# Markers of a DRT report as a list of {type sources {x1 y1 x2 y2} layer}
proc read_drc_markers {report} {
  set markers {}
  set handle [open $report]
  set type ""
  set sources ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set sources ""
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $sources [list $x1 $y1 $x2 $y2] $layer]
    } elseif {[string trim $line] ne ""} {
      close $handle
      error "unparsed line in $report: $line"
    }
  }
  close $handle
  return $markers
}
