# Floorplan and scan rules of hist_channel, on the placed database and the flow settings

set target_utilization 53
set target_top_layer M6
set target_chains 8
set target_pockets 4
set least_halo {1.0 0.5}
set west_ports {ts_* rate_* rst_n scan_en scan_in* scan_out*}
set east_ports {rec_* stat_* ready}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Pins and cells reached from a net through buffers
proc reach {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set buffered [[$inst findITerm Y] getNet]
      if {$buffered ne "NULL"} {
        set found [concat $found [reach $buffered]]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# Settings
if {$::env(CORE_UTILIZATION) != $target_utilization} {
  fail "CORE_UTILIZATION is $::env(CORE_UTILIZATION), not $target_utilization"
}
if {$::env(MAX_ROUTING_LAYER) ne $target_top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $target_top_layer"
}
if {$::env(SCAN_CHAINS) != $target_chains} {
  fail "SCAN_CHAINS is $::env(SCAN_CHAINS), not $target_chains"
}
lassign $::env(MACRO_HALO) halo_x halo_y
if {$halo_x < [lindex $least_halo 0] || $halo_y < [lindex $least_halo 1]} {
  fail "MACRO_HALO $::env(MACRO_HALO) is below $least_halo"
}

# Utilization at the floorplan
# The synthesized cells and the macros over the core, before taps, buffers and scan.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
if {abs($utilization - $target_utilization) > 1.0} {
  fail [format "utilization at the floorplan is %.1f%%, not %d%%" $utilization $target_utilization]
}
puts [format "floorplan: utilization %.1f%%" $utilization]

source flow/common/stage.tcl
open_stage $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]

# Macro orientation and order
# Bank A is mirrored with its pins facing east into its pocket, bank B faces west, and the pockets
# follow the hypotheses from west to east.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {\[(\d+)\\?\].*bank_?([ab])\y} $name -> hypothesis bank]} {
    fail "macro $name is no bank of a pocket"
    continue
  }
  set expected [expr {$bank eq "a" ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    fail "$name is [$inst getOrient], not $expected"
  }
  dict set banks $hypothesis $bank [[$inst getBBox] xMin]
}
if {[dict size $banks] != $target_pockets} {
  fail "[dict size $banks] pockets with banks, not $target_pockets"
}
set previous -1
foreach hypothesis [lsort -integer [dict keys $banks]] {
  if {[dict size [dict get $banks $hypothesis]] != 2} {
    fail "pocket $hypothesis has banks [dict keys [dict get $banks $hypothesis]], not a and b"
    continue
  }
  set bank_a [dict get $banks $hypothesis a]
  set bank_b [dict get $banks $hypothesis b]
  if {$bank_a >= $bank_b || $bank_a <= $previous} {
    fail "pocket $hypothesis is out of order"
  }
  set previous $bank_b
}
puts "macros: [dict size $banks] pockets"

# Macro keep-outs
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] \
      [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail "[$inst getName] lies in the keep-out of $name"
    }
  }
}

# Pin sides and layers
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $target_top_layer} {
          fail "supply pin $name on [$layer getName], not $target_top_layer"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "pin $name on [$layer getName], above $target_top_layer"
      }
      set side ""
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {[$box yMax] == [$die yMax]} { set side north }
      set expected ""
      foreach pattern $west_ports {
        if {[string match $pattern $name]} { set expected west }
      }
      foreach pattern $east_ports {
        if {[string match $pattern $name]} { set expected east }
      }
      if {$name eq "core_clk"} {
        set expected north
        set middle [expr {([$die xMin] + [$die xMax]) / 2}]
        if {abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 2 * $dbu} {
          fail "core_clk is more than 2 um from the middle of the north edge"
        }
      }
      if {$expected eq "" || $side ne $expected} {
        fail "pin $name is on side '$side', expected '$expected'"
      }
    }
  }
}

# Signal wires
# A placed database has none, and then the layers are left to the sign-off routing check.
set routed_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  incr routed_nets
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fail "net [$net getName] routed above $target_top_layer"
      break
    }
  }
}
if {$routed_nets} {
  puts "signal wires: $routed_nets nets, none above $target_top_layer"
} else {
  puts "signal wires: none in this database, so routing layers are not checked here"
}

# Scan flops
set scan_flops {}
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled {}
foreach pin [reach $scan_enable] {
  if {[string match *dbITerm $pin]} {
    lappend enabled [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
    if {"[$inst getName]/SE" ni $enabled} {
      fail "[$inst getName]/SE is not driven by scan_en"
    }
  }
}

# Scan chains
set lengths {}
for {set j 0} {$j < $target_chains} {incr j} {
  set net [[$block findBTerm "scan_in\[$j\]"] getNet]
  set length 0
  while 1 {
    set next ""
    set pins [expr {$net eq "NULL" ? {} : [reach $net]}]
    foreach pin $pins {
      if {[string match *dbBTerm $pin] && [$pin getName] eq "scan_out\[$j\]"} {
        set next end
      } elseif {[string match *dbITerm $pin] && [[$pin getMTerm] getName] eq "SI"} {
        set next [$pin getInst]
      }
    }
    if {$next eq "" || $next eq "end"} {
      break
    }
    set name [$next getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      set next ""
      break
    }
    dict set scan_flops $name 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$next ne "end"} {
    fail "chain $j breaks after $length flops"
  }
  lappend lengths $length
}
set stitched [llength [lsearch -all [dict values $scan_flops] 1]]
if {$stitched != [dict size $scan_flops]} {
  fail "[expr {[dict size $scan_flops] - $stitched}] of [dict size $scan_flops] scan flops are on no chain"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 1.1 * $shortest} {
  fail "chains are unbalanced: $lengths"
}
puts "scan: [dict size $scan_flops] flops, chains $lengths"

foreach failure [lrange $failures 0 49] {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: PASS"
