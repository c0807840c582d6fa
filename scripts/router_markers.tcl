# Markers of the router's own checker on a routed database, each measured from the layout

source flow/zander_hist/wide_wires.tcl

set odb_file $::env(MARKERS_ODB)
set out $::env(MARKERS_OUT)
set checks $::env(MARKERS_CHECKS)

file mkdir $out
read_db $odb_file
set_thread_count $::env(MARKERS_THREADS)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Shapes
# Every shape is {layer xMin yMin xMax yMax kind owner} in database units. A net's shapes are its
# wire's segments, vias and rectangles, its special wires, its instance pins and its ports.
proc orient_box {orient offset x1 y1 x2 y2} {
  lassign $offset dx dy
  set points {}
  foreach {x y} [list $x1 $y1 $x2 $y2] {
    switch $orient {
      R0 {lappend points $x $y}
      R90 {lappend points [expr {-$y}] $x}
      R180 {lappend points [expr {-$x}] [expr {-$y}]}
      R270 {lappend points $y [expr {-$x}]}
      MY {lappend points [expr {-$x}] $y}
      MYR90 {lappend points [expr {-$y}] [expr {-$x}]}
      MX {lappend points $x [expr {-$y}]}
      MXR90 {lappend points $y $x}
      default {error "orientation $orient"}
    }
  }
  lassign $points ax ay bx by
  return [list [expr {min($ax, $bx) + $dx}] [expr {min($ay, $by) + $dy}] \
    [expr {max($ax, $bx) + $dx}] [expr {max($ay, $by) + $dy}]]
}

proc via_shapes {via x y kind owner} {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    lappend shapes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $kind $owner]
  }
  return $shapes
}

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set owner [$net getName]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [odb::dbShape_getViaXY $shape] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes {*}[via_shapes $via $x $y via $owner]
      } else {
        set layer [odb::dbWirePathShape_layer_get $path_shape]
        lappend shapes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          wire $owner]
      }
    }
  }
  return $shapes
}

# The rectangles of a wire (patches of the router and the wide wires' rectangles). The path
# iterator leaves them out, and the decoder's getRect has no Tcl form, so their offsets are read
# from the wire's raw operands, in the order the decoder meets them.
proc patch_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set found 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets $found] x1 y1 x2 y2
      incr found
      lappend shapes [list [$layer getName] [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
        [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}] patch [$net getName]]
    }
  }
  if {$found != [llength $offsets]} {
    error "[$net getName]: the decoder met $found rectangles, the raw wire holds [llength $offsets]"
  }
  return $shapes
}

proc special_shapes {net window} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box $window]} {
        continue
      }
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes {*}[via_shapes $via $x $y special_via [$net getName]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          special [$net getName]]
      }
    }
  }
  return $shapes
}

proc iterm_shapes {iterm} {
  set shapes {}
  set inst [$iterm getInst]
  set owner "[$inst getName]/[[$iterm getMTerm] getName]"
  set transform [$inst getTransform]
  set orient [$transform getOrient]
  set offset [$transform getOffset]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      lappend shapes [list [$layer getName] \
        {*}[orient_box $orient $offset [$box xMin] [$box yMin] [$box xMax] [$box yMax]] pin $owner]
    }
  }
  return $shapes
}

proc overlaps {box window} {
  lassign $window wx1 wy1 wx2 wy2
  return [expr {[$box xMin] <= $wx2 && [$box xMax] >= $wx1 && [$box yMin] <= $wy2 && [$box yMax] >= $wy1}]
}

proc net_shapes {net window} {
  set shapes [concat [wire_shapes $net] [patch_shapes $net] [special_shapes $net $window]]
  foreach iterm [$net getITerms] {
    if {[overlaps [[$iterm getInst] getBBox] $window]} {
      lappend shapes {*}[iterm_shapes $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          port [$bterm getName]]
      }
    }
  }
  return $shapes
}

proc inst_shapes {inst} {
  set shapes {}
  set transform [$inst getTransform]
  set orient [$transform getOrient]
  set offset [$transform getOffset]
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lappend shapes [list [$layer getName] \
      {*}[orient_box $orient $offset [$box xMin] [$box yMin] [$box xMax] [$box yMax]] obstruction [$inst getName]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      lappend shapes {*}[iterm_shapes $iterm]
    }
  }
  return $shapes
}

proc block_obstruction_shapes {} {
  set shapes {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      obstruction block]
  }
  return $shapes
}

# Marker sources
# A source is net:NAME, inst:NAME or obstruction:, as detailed routing writes them. Names in the
# report may escape the brackets of the database's names, so both spellings are tried.
proc find_source {source} {
  set block [ord::get_db_block]
  if {![regexp {^(\w+):(.*)$} $source -> kind name]} {
    error "unparsed marker source $source"
  }
  if {$kind eq "obstruction"} {
    return [list obstruction NULL]
  }
  if {$kind ni {net inst}} {
    error "unknown marker source kind $kind in $source"
  }
  set find [expr {$kind eq "net" ? "findNet" : "findInst"}]
  foreach spelling [list $name [string map {\\ ""} $name]] {
    set object [$block $find $spelling]
    if {$object ne "NULL"} {
      return [list $kind $object]
    }
  }
  error "no $kind $name in the database"
}

proc source_shapes {source window} {
  lassign [find_source $source] kind object
  switch $kind {
    net {return [net_shapes $object $window]}
    inst {return [inst_shapes $object]}
    default {return [block_obstruction_shapes]}
  }
}

# A source is a signal net, a rule net of the clock tree, a supply net, a cell or an obstruction.
proc source_kind {source} {
  lassign [find_source $source] kind object
  switch $kind {
    net {
      if {[$object isSpecial] || [$object getSigType] in {POWER GROUND}} {
        return supply
      }
      return [expr {[$object getNonDefaultRule] ne "NULL" ? "rule" : "signal"}]
    }
    inst {return "cell:[[$object getMaster] getName]"}
    default {return obstruction}
  }
}

# Geometry
proc in_window {shapes layer window} {
  lassign $window wx1 wy1 wx2 wy2
  set found {}
  foreach shape $shapes {
    lassign $shape name x1 y1 x2 y2
    if {$name eq $layer && $x1 <= $wx2 && $x2 >= $wx1 && $y1 <= $wy2 && $y2 >= $wy1} {
      lappend found $shape
    }
  }
  return $found
}

proc bloat {box margin} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Gaps between two boxes along x and y, 0 where they overlap or touch, and the parallel run
# (negative when the projections do not meet).
proc gaps {a b} {
  lassign $a - ax1 ay1 ax2 ay2
  lassign $b - bx1 by1 bx2 by2
  set gap_x [expr {max(0, max($ax1, $bx1) - min($ax2, $bx2))}]
  set gap_y [expr {max(0, max($ay1, $by1) - min($ay2, $by2))}]
  set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [list $gap_x $gap_y [expr {max($run_x, $run_y)}]]
}

proc shape_width {shape} {
  lassign $shape - x1 y1 x2 y2
  return [expr {min($x2 - $x1, $y2 - $y1)}]
}

proc microns {value} {
  global dbu
  return [expr {$value eq "-" ? "-" : [format %.4f [expr {double($value) / $dbu}]]}]
}

proc describe {shape} {
  global dbu
  lassign $shape layer x1 y1 x2 y2 kind owner
  return [format "%s:%s:%.3f,%.3f,%.3f,%.3f" $kind $owner [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

# Shapes that overlap or share an edge belong to one polygon. Shapes that meet only at a corner
# are counted apart.
proc polygons {shapes} {
  set count [llength $shapes]
  for {set index 0} {$index < $count} {incr index} {
    set parent($index) $index
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [gaps [lindex $shapes $i] [lindex $shapes $j]] gap_x gap_y run
      if {$gap_x == 0 && $gap_y == 0 && $run > 0} {
        set root_i $i
        while {$parent($root_i) != $root_i} {
          set root_i $parent($root_i)
        }
        set root_j $j
        while {$parent($root_j) != $root_j} {
          set root_j $parent($root_j)
        }
        set parent($root_j) $root_i
      }
    }
  }
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    set root $index
    while {$parent($root) != $root} {
      set root $parent($root)
    }
    dict lappend groups $root [lindex $shapes $index]
  }
  return [dict values $groups]
}

# A point strictly inside any of the shapes
proc covered {shapes x y} {
  foreach shape $shapes {
    lassign $shape - x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Whether the corner of shape a that faces shape b is a convex corner of a's own metal: the three
# quadrants away from a's inside hold none of it.
proc convex_corner {a b own} {
  lassign $a - ax1 ay1 ax2 ay2
  lassign $b - bx1 by1 bx2 by2
  set dx [expr {$bx1 >= $ax2 ? 1 : -1}]
  set dy [expr {$by1 >= $ay2 ? 1 : -1}]
  set x [expr {$dx > 0 ? $ax2 : $ax1}]
  set y [expr {$dy > 0 ? $ay2 : $ay1}]
  return [expr {![covered $own [expr {$x + $dx}] [expr {$y + $dy}]]
    && ![covered $own [expr {$x - $dx}] [expr {$y + $dy}]]
    && ![covered $own [expr {$x + $dx}] [expr {$y - $dy}]]}]
}

# Nearest pair of shapes between two lists, as {distance gap_x gap_y run a b}, and the nearest
# pair that stands corner to corner, apart along both axes with a convex corner on each side, as
# {larger_gap gap_x gap_y a b}
proc nearest {shapes_a shapes_b} {
  set best ""
  set corner ""
  foreach a $shapes_a {
    foreach b $shapes_b {
      lassign [gaps $a $b] gap_x gap_y run
      set distance [expr {sqrt(double($gap_x) * $gap_x + double($gap_y) * $gap_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $gap_x $gap_y $run $a $b]
      }
      set larger [expr {max($gap_x, $gap_y)}]
      if {$gap_x > 0 && $gap_y > 0 && ($corner eq "" || $larger < [lindex $corner 0])
          && [convex_corner $a $b $shapes_a] && [convex_corner $b $a $shapes_b]} {
        set corner [list $larger $gap_x $gap_y $a $b]
      }
    }
  }
  return [list $best $corner]
}

# Measurement of one marker
# Between sources, the nearest pair of their shapes within 0.05 um of the marker, and the nearest
# corner-to-corner pair. On one net, its shapes there are merged into polygons, and the polygons
# that touch the marker are counted and measured the same way. The shapes within 0.1 um are kept
# in marker_shapes for the table of shapes.
proc measure {type sources box layer} {
  global dbu
  lassign $box x1 y1 x2 y2
  set marker [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  set window [bloat $marker [expr {round(0.2 * $dbu)}]]
  set near [bloat $marker [expr {round(0.05 * $dbu)}]]
  set touch [bloat $marker 1]

  set names [lsort -unique [regexp -all -inline {\S+} $sources]]
  set groups {}
  set ::marker_shapes {}
  foreach source $names {
    set shapes [source_shapes $source $window]
    lappend groups [in_window $shapes $layer $near]
    lappend ::marker_shapes $source [in_window $shapes $layer [bloat $marker [expr {round(0.1 * $dbu)}]]]
  }

  set polygons -
  set beside -
  if {[llength $names] == 1} {
    set parts [polygons [lindex $groups 0]]
    set groups {}
    foreach part $parts {
      if {[llength [in_window $part $layer $touch]]} {
        lappend groups $part
      }
    }
    set polygons [llength $parts]
    set beside [llength $groups]
    if {$beside == 1} {
      set touching [in_window [lindex $groups 0] $layer $touch]
      set names {}
      foreach shape $touching {
        lappend names [describe $shape]
      }
      return [list $polygons $beside - - - - [shape_width [lindex $touching 0]] - [join $names +] - - - - -]
    }
  }

  set best ""
  set corner ""
  for {set i 0} {$i < [llength $groups]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
      lassign [nearest [lindex $groups $i] [lindex $groups $j]] pair diagonal
      if {$pair ne "" && ($best eq "" || [lindex $pair 0] < [lindex $best 0])} {
        set best $pair
      }
      if {$diagonal ne "" && ($corner eq "" || [lindex $diagonal 0] < [lindex $corner 0])} {
        set corner $diagonal
      }
    }
  }
  if {$best eq ""} {
    return [list $polygons $beside - - - - - - - - - - - -]
  }
  lassign $best distance gap_x gap_y run a b
  set row [list $polygons $beside $distance $gap_x $gap_y $run [shape_width $a] [shape_width $b] \
    [describe $a] [describe $b]]
  if {$corner eq ""} {
    lappend row - - - -
  } else {
    lassign $corner - corner_x corner_y corner_a corner_b
    lappend row $corner_x $corner_y [describe $corner_a] [describe $corner_b]
  }
  return $row
}

# Check again on the marker's own box
# A check of a box runs only the checker's tiles whose own area, widened by its margin, meets the
# box, and those are the tiles that detailed routing would hold responsible for it. The whole-die
# check also keeps markers that a tile found well outside its area, where it has read only part
# of the layout. A marker that the responsible tiles do not find again is one of those. The box
# is widened by one database unit, because the checker takes a box without area for the whole die.
proc found_again {check type sources box layer} {
  global out dbu recheck_results
  set key [list $check $box $layer]
  if {![info exists recheck_results($key)]} {
    set report $out/${check}_recheck.rpt
    file delete $report
    lassign $box x1 y1 x2 y2
    set area [list [expr {round($x1 * $dbu) - 1}] [expr {round($y1 * $dbu) - 1}] \
      [expr {round($x2 * $dbu) + 1}] [expr {round($y2 * $dbu) + 1}]]
    drt::check_drc -output_file $report -box $area -marker_name ${check}_recheck
    set recheck_results($key) [read_drc_markers $report]
  }
  set wanted [lsort [regexp -all -inline {\S+} $sources]]
  foreach marker $recheck_results($key) {
    lassign $marker other_type other_sources other_box other_layer
    if {$other_type eq $type && $other_layer eq $layer && $other_box eq $box
        && [lsort [regexp -all -inline {\S+} $other_sources]] eq $wanted} {
      return yes
    }
  }
  return no
}

# Checks
# The plain check sees the design as written. The wide check adds a rectangle over each wide
# segment of the rule nets first, as the spacing ECO does, and must run after the plain one.
set header "check\tindex\ttype\tlayer\tsources\tkinds\tx1\ty1\tx2\ty2\tfound_again\tpolygons\tbeside\tdistance\tgap_x\tgap_y\trun\twidth_a\twidth_b\tshape_a\tshape_b\tcorner_x\tcorner_y\tcorner_a\tcorner_b"
foreach check $checks {
  if {$check eq "wide"} {
    add_wide_patches
  } elseif {$check ne "plain"} {
    error "unknown check $check"
  }
  set report $out/${check}_check.rpt
  set started [clock seconds]
  if {$::env(MARKERS_REUSE) && [file isfile $report]} {
    puts "$check check: reading $report again"
  } else {
    file delete $report
    drt::check_drc -output_file $report -marker_name ${check}_check
  }
  set markers [read_drc_markers $report]
  puts "$check check: [llength $markers] markers in [expr {[clock seconds] - $started}] s"

  set handle [open $out/${check}_markers.tsv w]
  puts $handle $header
  set shapes_handle [open $out/${check}_shapes.tsv w]
  puts $shapes_handle "index\tsource\tkind\tx1\ty1\tx2\ty2"
  set index 0
  foreach marker $markers {
    lassign $marker type sources box layer
    set values [measure $type $sources $box $layer]
    foreach {source shapes} $::marker_shapes {
      foreach shape $shapes {
        lassign $shape - x1 y1 x2 y2 kind
        puts $shapes_handle [join [list [expr {$index + 1}] $source $kind $x1 $y1 $x2 $y2] \t]
      }
    }
    lassign $values polygons beside distance gap_x gap_y run width_a width_b shape_a shape_b \
      corner_x corner_y corner_a corner_b
    set kinds {}
    foreach source [regexp -all -inline {\S+} $sources] {
      lappend kinds [source_kind $source]
    }
    set again [found_again $check $type $sources $box $layer]
    set row [list $check [incr index] $type $layer [string trim $sources] [join $kinds ,] {*}$box $again \
      $polygons $beside]
    foreach value [list $distance $gap_x $gap_y $run $width_a $width_b] {
      lappend row [microns $value]
    }
    lappend row $shape_a $shape_b [microns $corner_x] [microns $corner_y] $corner_a $corner_b
    puts $handle [join $row \t]
  }
  close $handle
  close $shapes_handle
}
puts "router markers: done"
