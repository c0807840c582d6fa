# Clock tree check of a routed database at the slow corner, run by check_clock_tree.py

set level $::env(CLOCK_TREE_LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures {}

# Level settings
switch $level {
  hist_channel {
    set clock_ports {core_clk}
    set trunk_layers {M5 M6}
    set sdc constraints/hist_channel.sdc
    set other_libraries {build/grade/fakeregfile_128x64.lib}
  }
  zander_hist {
    set clock_ports {core_clk HCLK}
    set trunk_layers {M6 M7}
    set sdc constraints/zander_hist.sdc
    set other_libraries {build/hist_channel/views/hist_channel_ss.lib build/grade/fakeregfile_128x64.lib}
  }
  default {
    puts "clock tree: FAIL unknown level $level"
    exit 1
  }
}
set minimum_trunk_share 0.90
set maximum_slew 50.0
set maximum_skew 100.0
set maximum_insertion 600.0

# Slow corner
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach file $other_libraries {
  read_liberty $file
}
read_db $::env(CLOCK_TREE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock network
# Every net reached from a clock port through buffers, inverters and clock gates. A net that drives
# only buffers and inverters is a trunk net, and any other load of the network is a sink. The
# clock gates' own clock pins count for the slew limit but not for skew and insertion.
set trunk_nets {}
set sinks {}
set gates {}
set buffers 0
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "no clock net on port $port"
    continue
  }
  dict set sinks $port {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst getFirstOutput]
      if {$output ne "NULL"} {
        set output [$output getNet]
      }

      # The tree builder's dummy loads have no output net.
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        if {$output ne "NULL"} {
          lappend queue $output
        }
        incr buffers
      } elseif {[regexp {^ICG} $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK" && $output ne "NULL"} {
          lappend queue $output
          lappend gates $iterm
        }
        set trunk 0
      } else {
        dict lappend sinks $port $iterm
        set trunk 0
      }
    }
    if {$trunk} {
      lappend trunk_nets $net
    }
  }
}

# Trunk wire length by layer
# A segment's box runs half a width past each end, so its length is the long side less the short.
proc wire_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set long [expr {max([$shape getDX], [$shape getDY])}]
      set short [expr {min([$shape getDX], [$shape getDY])}]
      dict incr lengths [[$shape getTechLayer] getName] [expr {$long - $short}]
    }
  }
  return $lengths
}

set trunk_lengths {}
set unrouted 0
foreach net $trunk_nets {
  set lengths [wire_lengths $net]
  if {![dict size $lengths]} {
    incr unrouted
  }
  dict for {layer length} $lengths {
    dict incr trunk_lengths $layer $length
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $trunk_lengths]]
set on_trunk_layers 0
foreach layer $trunk_layers {
  if {[dict exists $trunk_lengths $layer]} {
    incr on_trunk_layers [dict get $trunk_lengths $layer]
  }
}
puts [format "trunk nets %d, sinks %d, clock gates %d, tree buffers and inverters %d" \
  [llength $trunk_nets] [llength [concat {*}[dict values $sinks]]] [llength $gates] $buffers]
puts "trunk wire length by layer (um):"
foreach layer [lsort [dict keys $trunk_lengths]] {
  set length [dict get $trunk_lengths $layer]
  puts [format "  %-4s %9.1f %5.1f%%" $layer [expr {$length / double($dbu)}] [expr {100.0 * $length / $total}]]
}
if {$unrouted || $total == 0} {
  lappend failures "trunk nets without routed wires: $unrouted of [llength $trunk_nets]"
} else {
  set share [expr {double($on_trunk_layers) / $total}]
  puts [format "trunk share on %s: %.1f%% (at least %.0f%%)" [join $trunk_layers -] \
    [expr {100.0 * $share}] [expr {100.0 * $minimum_trunk_share}]]
  if {$share < $minimum_trunk_share} {
    lappend failures [format "trunk share on %s is %.1f%%" [join $trunk_layers -] [expr {100.0 * $share}]]
  }
}

# Parasitics and constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# Parasitics go through a file, as in the flows' routed timing. Annotated straight from the
# extraction, the top's registers read 306 ps where its routed timing puts them near 500 ps
# (run 18).
set spef [file rootname $::env(CLOCK_TREE_ODB)]_clock_check.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Slews and arrivals at the sinks
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set worst_slew 0.0
set worst_slew_pin ""
foreach iterm [concat {*}[dict values $sinks] $gates] {
  set pin [pin_of $iterm]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts [format "clock slew at the sinks and gates: %.1f ps at %s (at most %.0f)" \
  $worst_slew $worst_slew_pin $maximum_slew]
if {$worst_slew > $maximum_slew} {
  lappend failures [format "clock slew %.1f ps at %s" $worst_slew $worst_slew_pin]
}

# Skew and insertion by clock
# A channel's clock pin is no register: its registers follow about 225 ps later (flat timing of
# run 17). At the top the pins are listed on their own, skew and insertion cover the top's own
# registers, and flat timing judges both levels together.
dict for {port port_sinks} $sinks {
  set registers {}
  set pins {}
  foreach iterm $port_sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "hist_channel"} {
      lappend pins [get_property [pin_of $iterm] arrival_max_rise]
    } else {
      lappend registers $iterm
    }
  }
  if {[llength $pins]} {
    set pins [lsort -real $pins]
    puts [format "%s: %d channel clock pins, arrival %.1f to %.1f ps" $port [llength $pins] \
      [lindex $pins 0] [lindex $pins end]]
  }
  set port_sinks $registers
  if {![llength $port_sinks]} {
    lappend failures "no clock sinks on $port"
    continue
  }
  set early ""
  set late ""
  foreach iterm $port_sinks {
    set pin [pin_of $iterm]
    set arrival [get_property $pin arrival_max_rise]
    if {$early eq "" || $arrival < [lindex $early 0]} {
      set early [list $arrival [get_full_name $pin]]
    }
    if {$late eq "" || $arrival > [lindex $late 0]} {
      set late [list $arrival [get_full_name $pin]]
    }
  }
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  puts [format "%s: %d sinks, insertion %.1f ps at %s (at most %.0f)" $port [llength $port_sinks] \
    {*}$late $maximum_insertion]
  puts [format "%s: earliest sink %.1f ps at %s" $port {*}$early]
  puts [format "%s: skew %.1f ps (at most %.0f)" $port $skew $maximum_skew]
  if {[lindex $late 0] > $maximum_insertion} {
    lappend failures [format "insertion %.1f ps on %s" [lindex $late 0] $port]
  }
  if {$skew > $maximum_skew} {
    lappend failures [format "skew %.1f ps on %s" $skew $port]
  }
}

foreach failure $failures {
  puts "clock tree: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clock tree: PASS"
