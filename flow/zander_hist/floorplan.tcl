# zander_hist floorplan

source flow/zander_hist/libraries.tcl
set_thread_count 4

read_db $top_build/results/asap7/zander_hist/base/1_synth.odb
read_corner SS
read_sdc constraints/zander_hist.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Channels
# Instance names keep the escapes of their brackets, which the queries below drop.
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hist_channel"} {
    if {![regexp {gen_channel\[(\d+)\]} [plain_name $inst] -> index]} {
      error "channel instance [plain_name $inst] has no generate index"
    }
    lappend channels [list $index $inst]
  }
}
set channels [lsort -integer -index 0 $channels]
if {[llength $channels] != 8} {
  error "expected 8 hist_channel instances, found [llength $channels]"
}
set channel_master [[lindex $channels 0 1] getMaster]
set channel_width [expr {[$channel_master getWidth] / double($dbu)}]
set channel_height [expr {[$channel_master getHeight] / double($dbu)}]

# Outline
# The die follows the channel's outline: a north band for the register file and the
# clock and reset entry, a west column for the ingress repeaters and rate copies, an
# east column for the collector, and plain channels of at least 10 um between the channels.
set north_band 30.0
set west_column 17.0
set east_column 23.0
set south_margin 8.0
set channel_gap 10.0
set core_margin 1.08
set halo 1.08

# Channel grid
# The channel's pins sit on its own M4 and M5 tracks, so its origin must also fall on the top's
# 48 nm pitch of both layers, besides the row and site grid. Off that grid the router finds no
# access to some of them (DRT-0073). In y this leaves a position every 2.16 um, so the stack's
# pitch is rounded up to a multiple of that, and the plain channels grow to 11.6 um.
set track_pitch 0.048
set stack_step $row_height
while {[to_dbu $stack_step] % [to_dbu $track_pitch]} {
  set stack_step [expr {$stack_step + $row_height}]
}
set channel_pitch [expr {ceil(($channel_height + $channel_gap) / $stack_step) * $stack_step}]

set die_width [snap [expr {$west_column + $channel_width + $east_column}] $site_width]
set die_height [snap [expr {$south_margin + 7 * $channel_pitch + $channel_height + $north_band}] $row_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Channel placement
# Channel 0 is at the north and every copy is R0, on the channel grid.
set channel_x [expr {$core_margin + [snap [expr {$west_column - $core_margin}] $site_width]}]
while {[to_dbu $channel_x] % [to_dbu $track_pitch]} {
  set channel_x [expr {$channel_x + $site_width}]
}
set north_channel_y [expr {floor(($die_height - $north_band - $channel_height) / $stack_step) * $stack_step}]

set channel_boxes {}
foreach entry $channels {
  lassign $entry index inst
  set y [expr {$north_channel_y - $index * $channel_pitch}]
  $inst setOrient R0
  $inst setLocation [to_dbu $channel_x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  dict set channel_boxes $index [list $channel_x $y [expr {$channel_x + $channel_width}] [expr {$y + $channel_height}]]
}
set north_y [lindex [dict get $channel_boxes 0] 3]
set south_y [lindex [dict get $channel_boxes 7] 1]
set east_x [expr {$channel_x + $channel_width}]

# Placement areas
# Top cells go by name into the north band, the slice of the west or east column beside
# one channel, or the middle of the east column. The middle holds the output stage and the
# statistics capture, whose single-cycle path from the selected channel's stat_data would
# not reach the north band from channel 7 in one period. For the same reason the ready gather and
# the snapshot pulse, which meet all eight channels, sit there too. A channel's drop register gathers the
# collisions of every stage below it, as far as stage 0 in the north, so it sits in the middle as
# well, and so do the drop count snapshots, which share one clock gate there. Each collector stage has its own reset copy beside it. A slice reaches to the middle of
# the plain channels on either side. Synthesis names registers and clock gates, and some
# cells only by the net that they drive.
proc area_of {name} {
  if {[regexp {^gen_channel\[(\d+)\]\.u_(ingress_repeater|rate_copy)\.} $name -> index]} {
    return [list west $index]
  }
  if {[regexp {^u_reset_sync\.channel_rst_n\[(\d+)\]} $name -> index]} {
    return [list west $index]
  }
  if {[regexp {^u_reset_sync\.collector_rst_n\[(\d+)\]} $name -> index]} {
    return [list east $index]
  }
  if {[regexp {^u_collector\.gen_counter\[\d+\]\.(dropped|snapshot)} $name]} {
    return [list middle 0]
  }
  if {[regexp {^u_collector\.gen_(stage|counter)\[(\d+)\]\.} $name -> unit index]} {
    return [list east $index]
  }
  if {[regexp {^(u_collector|u_core_ctrl\.(read_data|read_select|stat_sel|stat_snap|all_ready))} $name]} {
    return [list middle 0]
  }
  if {[regexp {^u_(ahb_regs|core_ctrl|reset_sync)\.} $name]} {
    return [list north 0]
  }
  return {}
}

# The east slices give way to the middle box, because regions must not overlap.
proc slice_box {side index} {
  global channel_boxes core_margin halo die_width channel_x east_x middle_box north_y
  if {$index == 0} {
    set y2 [expr {$north_y + $halo}]
  } else {
    set y2 [expr {([lindex [dict get $channel_boxes [expr {$index - 1}]] 1] + [lindex [dict get $channel_boxes $index] 3]) / 2}]
  }
  if {$index == 7} {
    set y1 $core_margin
  } else {
    set y1 [expr {([lindex [dict get $channel_boxes $index] 1] + [lindex [dict get $channel_boxes [expr {$index + 1}]] 3]) / 2}]
  }
  if {$side eq "west"} {
    return [list $core_margin $y1 [expr {$channel_x - $halo}] $y2]
  }
  lassign $middle_box - middle_y1 - middle_y2
  if {$y1 < $middle_y1 && $y2 > $middle_y1} {
    set y2 $middle_y1
  }
  if {$y1 < $middle_y2 && $y2 > $middle_y2} {
    set y1 $middle_y2
  }
  return [list [expr {$east_x + $halo}] $y1 [expr {$die_width - $core_margin}] $y2]
}

set cell_area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set area [area_of [plain_name $inst]]
  if {$area eq ""} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set area [area_of [plain_name [$term getNet]]]
        if {$area ne ""} {
          break
        }
      }
    }
  }
  if {$area ne ""} {
    dict set cell_area $inst $area
  }
}

# Statistics capture cone
# The AND-OR that picks one of sixteen words for u_core_ctrl.read_data is held in the middle
# too. Spread over the channels' slices it would run out to a channel and back in one cycle.
proc capture_cone {inst} {
  global cell_area
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [set net [$term getNet]] eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $cell_area $source]} {
        continue
      }
      set master [$source getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      dict set cell_area $source {middle 0}
      capture_cone $source
    }
  }
}

foreach inst [$block getInsts] {
  if {[string match {u_core_ctrl.read_data*} [plain_name $inst]] && [[$inst getMaster] isSequential]} {
    capture_cone $inst
  }
}

# Every other cell joins the area that most of its classified neighbours lie in, so that no
# cell is left to the open core. The placer diverges when a few thousand free cells share
# the die with fenced ones. A neighbour counts 1/(pins - 1) of a vote, so that a shared
# decode net does not outvote the cell's own path, and nets of more than 12 pins (reset,
# enables, selects) reach every area and cast no vote.
proc neighbour_areas {inst} {
  global cell_area
  set votes {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term isSpecial]} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 12} {
      continue
    }
    set weight [expr {1.0 / max(1, [llength $pins] - 1)}]
    foreach other $pins {
      set sink [$other getInst]
      if {$sink ne $inst && [dict exists $cell_area $sink]} {
        set area [dict get $cell_area $sink]
        if {![dict exists $votes $area]} {
          dict set votes $area 0.0
        }
        dict set votes $area [expr {[dict get $votes $area] + $weight}]
      }
    }
  }
  return $votes
}

# Labels spread for eight rounds, each recomputed from the last, so that a cell first reached
# over a shared net can still move to the area of its own path.
set named $cell_area
foreach round {1 2 3 4 5 6 7 8} {
  set next $named
  foreach inst [$block getInsts] {
    if {[dict exists $named $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set votes [neighbour_areas $inst]
    if {[dict size $votes]} {
      set ranked [lsort -stride 2 -index 1 -real -decreasing $votes]
      dict set next $inst [lindex $ranked 0]
    }
  }
  set cell_area $next
}

set free 0
foreach inst [$block getInsts] {
  if {![dict exists $cell_area $inst] && ![[$inst getMaster] isBlock]} {
    incr free
  }
}
puts "cells outside every area: $free"

set areas {}
dict for {inst area} $cell_area {
  dict lappend areas $area $inst
}

proc make_region {name box instances} {
  global block
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts [format "region %-10s %4d cells  %7.2f %7.2f %7.2f %7.2f" $name [llength $instances] $x1 $y1 $x2 $y2]
}

set middle_y [expr {($north_y + $south_y) / 2}]
set middle_box [list [expr {$east_x + $halo}] [expr {$middle_y - 1.5 * $channel_gap}] [expr {$die_width - $core_margin}] [expr {$middle_y + 1.5 * $channel_gap}]]
dict for {area instances} $areas {
  lassign $area side index
  switch $side {
    north {
      set box [list $core_margin [expr {$north_y + $halo}] [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
    }
    middle {
      set box $middle_box
    }
    default {
      set box [slice_box $side $index]
    }
  }
  make_region ${side}_$index $box $instances
}

# Pins
# Lane c enters on the west edge level with channel c, records leave at the middle of
# the east edge, the bus, clocks and resets enter on the north edge with core_clk at
# its middle, and the test ports sit on the south edge, except the scan inputs of the
# channel chains. Those chains start in channel 0, so scan_in[c] enters on the west edge
# level with channel 0's own scan_in[c] pin, one straight M4 run across the west column.
# From the south edge they climbed 560 um and missed setup by 157 ps at the clock tree stage,
# with a repeater in every plain channel (trial of run 16). Beside the north band (run 16)
# they ran down past channel 0's rate pins, where 581 applied lines to the channels below
# already pass, and detailed routing stopped on shorts at that edge.
foreach entry $channels {
  lassign $entry index inst
  lassign [dict get $channel_boxes $index] x1 y1 x2 y2
  set lane [list ts_valid\[$index\] ts_shot\[$index\] ts_dwell\[$index\]]
  for {set bit [expr {3 * $index}]} {$bit < 3 * $index + 3} {incr bit} {
    lappend lane ts_seq\[$bit\]
  }
  for {set bit [expr {10 * $index}]} {$bit < 10 * $index + 10} {incr bit} {
    lappend lane ts_data\[$bit\]
  }
  set_io_pin_constraint -pin_names $lane -region left:[expr {$y1 + 2}]-[expr {$y2 - 2}]
}
set_io_pin_constraint -pin_names [get_ports res_*] \
  -region right:[expr {$middle_y - 15}]-[expr {$middle_y + 15}]
set_io_pin_constraint -pin_names [get_ports {H* core_rst_n}] \
  -region top:[expr {$die_width / 2 - 100}]-[expr {$die_width / 2 + 100}]
set channel_0_y [lindex [dict get $channel_boxes 0] 1]
set m4_width [expr {[[[ord::get_db_tech] findLayer M4] getWidth] / double($dbu)}]
for {set chain 0} {$chain < 8} {incr chain} {
  set mterm [$channel_master findMTerm scan_in\[$chain\]]
  if {$mterm eq "NULL"} {
    error "hist_channel has no scan_in\[$chain\]"
  }
  set pin_box [$mterm getBBox]
  set pin_y [expr {$channel_0_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  place_pin -pin_name scan_in\[$chain\] -layer M4 -location [list 0 $pin_y] \
    -pin_size [list 0.084 $m4_width] -force_to_die_boundary
}
set_io_pin_constraint -pin_names [get_ports {scan_in[8] scan_in[9] scan_en scan_out* test_mode}] \
  -region bottom:[expr {$die_width / 2 - 60}]-[expr {$die_width / 2 + 60}]
place_pin -pin_name core_clk -layer M5 -location [list [snap [expr {$die_width / 2}] 0.048] $die_height] \
  -pin_size {0.024 0.5} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Taps and endcaps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

file mkdir $top_build/stages
write_db $top_build/stages/2_floorplan.odb
