# zander_hist clock tree: core_clk spine and balanced tree to the channels, HCLK in the north band

source flow/zander_hist/libraries.tcl
set_thread_count 4

read_db $top_build/stages/7_detail_place.odb
read_corners {SS FF}
read_sdc flow/zander_hist/flow.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock layers
# The estimate takes the wide M7 trunk's resistance (2.5 ohm/um) for every clock net. The
# registers' leaf nets are short enough that the error there stays within a picosecond or two.
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -resistance 2.5e-3 -capacitance 0.21
estimate_parasitics -placement

# Channel register arrival
# The channel's slow view gives the shortest and longest clock path from its core_clk pin to its
# registers. The top's registers that talk to a channel are clocked at the midpoint after that pin.
set view_file build/hist_channel/views/hist_channel_ss.lib
set handle [open $view_file]
set view [read $handle]
close $handle
foreach side {min max} {
  set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $view -> tree_path($side)]} {
    error "no ${side}_clock_tree_path on core_clk in $view_file"
  }
}
# The view is written without derates, while flat timing puts the grade's late cell derate (1.10)
# on the channel's clock buffers, so the midpoint is scaled by it.
set channel_insertion [expr {1.10 * ($tree_path(min) + $tree_path(max)) / 2}]
puts [format "channel register arrival after its pin: %.1f ps derated (%.1f to %.1f in the view)" \
  $channel_insertion $tree_path(min) $tree_path(max)]

# Channels and their clock pins
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set core_net [[$block findBTerm core_clk] getNet]
set channels {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {gen_channel\[(\d+)\]} [plain_name $inst] -> index
    set box [$inst getBBox]
    dict set channels $index [list $iterm [centre [$iterm getBBox]] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set count [dict size $channels]
if {$count != 8} {
  error "expected 8 channel clock pins on core_clk, found $count"
}
set spine_x [lindex [dict get $channels 0] 1 0]
set north_edge [lindex [dict get $channels 0] 3]

# Middle of the plain channel above channel c, or of the north band's first rows for channel 0
proc gap_above {index} {
  global channels
  set top [lindex [dict get $channels $index] 3]
  if {$index == 0} {
    return [expr {$top + 4.0}]
  }
  return [expr {($top + [lindex [dict get $channels [expr {$index - 1}]] 2]) / 2}]
}

# Tree buffers
proc add_buffer {name master x y input} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] clkbuf_$name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Free the clock port
set core_sinks {}
foreach iterm [$core_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend core_sinks $iterm
  }
  $iterm disconnect
}

# Spine
# The root buffer sits under the core_clk pin and drives the M7 spine through a repeater in the
# plain channel above channel 1 to the trunk buffer in the plain channel above channel 2, which
# feeds, through a repeater above channel 3, two spine buffers in the plain channel in the middle
# of the stack, one for each half. Buffers can only stand in the north band and the plain
# channels, which are one channel pitch (about 80 um) apart. No stage up to the quarter buffers
# spans more than about one and a half pitches: the extraction gives the 0.16 um rule wire the
# resistance of a minimum-width one (about 12 ohm/um on M7), and in release 1.2, whose stages
# spanned two pitches, the inputs of the trunk, spine and half buffers reached 65 to 79 ps of
# transition at every corner against the 50 ps limit on clock paths.
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set trunk_x [expr {$spine_x - 4.0}]
set spur_x [expr {$spine_x + 4.0}]
set middle [expr {$count / 2}]

set root_net [add_buffer core_root BUFx24_ASAP7_75t_L $spine_x [expr {$die_top - 4.0}] $core_net]
set root_net [add_buffer core_root_repeater BUFx24_ASAP7_75t_L $spine_x [gap_above [expr {$middle - 3}]] $root_net]
set trunk_net [add_buffer core_trunk BUFx24_ASAP7_75t_L $trunk_x [gap_above [expr {$middle - 2}]] $root_net]
set trunk_net [add_buffer core_trunk_repeater BUFx24_ASAP7_75t_L [expr {$trunk_x - 6.0}] [gap_above [expr {$middle - 1}]] $trunk_net]

# Balanced tree
# Each spine buffer drives a half buffer two pitches away through a repeater a pitch away, and
# each half drives the quarter
# buffers one pitch away on each side. A quarter location sits in the plain channel above its
# second channel and holds one buffer for each of its two channels, which drives that channel's
# clock pin and the spur buffer next to it. One channel's pin is
# beside its buffer and the other's a pitch north, so every channel pin is eight levels from the
# root. The spur buffers feed the M6 spurs to the registers beside the channel, so that a
# channel and its registers part only there. One quarter buffer for both channels left 59 ps of
# transition on its net. Each channel has a west and an east spur, each with a BUFx16f of its
# own: one BUFx12f for both columns left the far delay buffers of release 1.2's spurs at 73 to
# 86 ps of transition at SS.
set spur_nets {}
set quarter_nets {}
foreach half_gap [list [expr {$middle - 2}] [expr {$middle + 2}]] {
  set side [expr {$half_gap < $middle ? "north" : "south"}]
  set spine_net [add_buffer core_spine_$side BUFx24_ASAP7_75t_L $trunk_x [gap_above $middle] $trunk_net]
  set spine_net [add_buffer core_spine_repeater_$side BUFx24_ASAP7_75t_L [expr {$trunk_x - 10.0}] \
    [gap_above [expr {($middle + $half_gap) / 2}]] $spine_net]
  set half_net [add_buffer core_half_$half_gap BUFx24_ASAP7_75t_L [expr {$trunk_x - 4.0}] [gap_above $half_gap] $spine_net]
  foreach quarter_gap [list [expr {$half_gap - 1}] [expr {$half_gap + 1}]] {
    foreach index [list [expr {$quarter_gap - 1}] $quarter_gap] offset {-2.0 0.0} {
      set quarter_net [add_buffer core_quarter_$index BUFx16f_ASAP7_75t_L [expr {$trunk_x + $offset}] [gap_above $quarter_gap] $half_net]
      dict set quarter_nets $index $quarter_net
      [lindex [dict get $channels $index] 0] connect $quarter_net
      # Channel 0's spur stands in the plain channel below it, beside channel 1's, rather than in
      # the north band: there the band's own logic left it no straight M6 path west, and it ran
      # round by the die's edge at 1.37 times its straight length (first global route of run 16).
      if {$index == 0} {
        set spur_y [gap_above 1]
        set spur_at [expr {$spur_x + 4.0}]
      } else {
        set spur_y [gap_above $index]
        set spur_at $spur_x
      }
      foreach column {west east} offset {0.0 2.0} {
        dict set spur_nets $index $column [add_buffer core_spur_${index}_$column BUFx16f_ASAP7_75t_L \
          [expr {$spur_at + $offset}] $spur_y $quarter_net]
      }
    }
  }
}

# North band spur
# The north band's groups and clock gates hang on a spur of their own, fed by channel 0's
# quarter buffer and standing beside channel 0's spur in the plain channel below channel 0. On
# channel 0's spur they shared one net with both of channel 0's columns, and the delay buffers at
# its far end saw 110 to 112 ps of transition after routing (run 18 finish stage). Standing in
# the band's first rows, the spur stretched the quarter net across channel 0, and its own input
# saw 117 ps of transition on the placement estimate (first clock tree stage of run 19).
set north_spur_net [add_buffer core_spur_north BUFx12f_ASAP7_75t_L [expr {$spur_x + 10.0}] [gap_above 1] [dict get $quarter_nets 0]]

# Register groups
# Every core_clk register and clock gate joins a group with a root buffer of its own: the west or
# east column beside one channel, fed over an M6 spur in the plain channel above it, the north
# band, fed from channel 0's spur, or the output register, fed from the spur in the middle of the
# stack and balanced to the channels' mean. A group beside a channel shares the tree with it as far
# as their quarter buffer, so only short cell-dominated branches differ, which keeps the balance
# across corners. Fed from the spine instead, the output register needed a long BUFx2 chain and
# ran 260 ps ahead of the port budget at FF.
# Each clock gate is a group of its own, so that its gated registers are balanced apart.
proc drives_result {inst {depth 0}} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [set net [$term getNet]] eq "NULL"} {
      continue
    }
    foreach port [$net getBTerms] {
      if {[string match res_* [$port getName]]} {
        return 1
      }
    }
    if {$depth == 2} {
      continue
    }
    foreach load [$net getITerms] {
      set next [$load getInst]
      if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$next getMaster] getName]] && [drives_result $next [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc nearest_channel {y} {
  global channels
  set best ""
  dict for {index channel} $channels {
    lassign $channel - - bottom top
    set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

set groups {}
set group_sinks {}
set group_x {}
foreach iterm $core_sinks {
  set inst [$iterm getInst]
  lassign [centre [$inst getBBox]] x y
  set column [expr {$x < $spine_x ? "west" : "east"}]
  if {[drives_result $inst]} {
    set group output
    set feed [dict get $spur_nets $middle]
    set target output
  } elseif {$y > $north_edge} {
    set group north
    set feed $north_spur_net
    set target 0
  } else {
    set index [nearest_channel $y]
    set group ${column}_$index
    set feed [dict get $spur_nets $index]
    set target $index
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set group gate_[dict size $groups]
  }
  dict set groups $group feed $feed
  dict set groups $group target $target
  dict lappend group_sinks $group $iterm
  dict lappend group_x $group $x
}

# A group on a channel's spurs takes the spur of the column where the centre of its sinks lies.
dict for {group info} $groups {
  set feed [dict get $info feed]
  if {[llength $feed] == 4} {
    set xs [dict get $group_x $group]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    dict set groups $group feed [dict get $feed [expr {$x < $spine_x ? "west" : "east"}]]
  }
}

# Group roots
# A clock gate is the root of its own group and hangs on the spur like the other groups beside
# its channel. On the quarter buffer, a level earlier, the gates' delay chains stretched the
# quarter net to both columns, and the quarter nets of channels 0 and 4 broke the clock
# transition limit and detoured (trial of run 16). Every other group gets a root buffer at the
# centre of its sinks.
set tree_nets {}
dict for {group info} $groups {
  set sinks [dict get $group_sinks $group]
  if {[string match gate_* $group]} {
    set gate [[lindex $sinks 0] getInst]
    [lindex $sinks 0] connect [dict get $info feed]
    dict set groups $group root $gate
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [centre [[$iterm getInst] getBBox]] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $sinks]}]
    set y [expr {$y + $sink_y / [llength $sinks]}]
  }
  set net [add_buffer group_$group BUFx12f_ASAP7_75t_L $x $y [dict get $info feed]]
  foreach iterm $sinks {
    $iterm connect $net
  }
  dict set groups $group root [$block findInst clkbuf_group_$group]
  lappend tree_nets [$net getName]
}

# Column spur repeaters
# A column spur whose farthest load stands more than 130 um from its buffer gets a repeater at its
# loads' mean x in the spur buffer's plain channel, which then drives them all. On the extracted
# routes of run 31's first trial of this tree, channel 0's west spur reached its delay buffers
# 156 um away and they saw 66 to 68 ps of transition at SS; the other column spurs reached 75 to
# 121 um and stayed under 48 ps. Measured here between cell centres, before the delay buffers,
# channel 0's west spur and the east spurs of channels 1 and 2 pass 130 um.
set spur_nets_now {}
foreach net [$block getNets] {
  if {[regexp {^clknet_core_spur_\d+_(west|east)$} [$net getName]]} {
    lappend spur_nets_now $net
  }
}
foreach net $spur_nets_now {
  lassign [centre [[[$net getFirstOutput] getInst] getBBox]] driver_x driver_y
  set loads {}
  set farthest 0.0
  set x 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [centre [[$iterm getInst] getBBox]] load_x load_y
    set farthest [expr {max($farthest, abs($load_x - $driver_x) + abs($load_y - $driver_y))}]
    set x [expr {$x + $load_x}]
    lappend loads $iterm
  }
  if {$farthest <= 130.0} {
    continue
  }
  set x [expr {$x / [llength $loads]}]
  foreach iterm $loads {
    $iterm disconnect
  }
  set repeated [add_buffer [string range [$net getName] 7 end]_repeater BUFx16f_ASAP7_75t_L $x $driver_y $net]
  foreach iterm $loads {
    $iterm connect $repeated
  }
  puts [format "spur repeater: %s, farthest load %.1f um, repeater at x = %.1f um" [$net getName] $farthest $x]
}

# Gated branches and HCLK
# With a list of nets the tree builder leaves out every net that is not on it, so the clock gates'
# outputs are named too.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets HCLK
puts "clock groups: [dict size $groups], tree nets: [llength $tree_nets]"

clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -apply_ndr none -dont_use_dummy_load

# HCLK leaf buffers beside their loads
# The tree builder left every HCLK leaf buffer beside the level-1 buffer that drives it, at 41 to
# 58 um in the north band, while the four clock gates that each drives stand up to 37 um further
# west (run 22's clock tree stage). The leaf net to gen_settings[7]'s applied gate then ran 72 um
# round channel 0's north-west corner, and that gate's clock pin reached 59.1 ps at SS against
# the 50 ps limit. Each leaf buffer whose loads' centre stands more than 5 um away moves there,
# and the level-1 nets that now reach it are tree nets, routed on M6 and M7.
set leaf_moves 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_HCLK [$net getName]]} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [centre [[$iterm getInst] getBBox]]
    }
  }
  if {![llength $loads]} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach point $loads {
    set x [expr {$x + [lindex $point 0] / [llength $loads]}]
    set y [expr {$y + [lindex $point 1] / [llength $loads]}]
  }
  lassign [centre [$driver getBBox]] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > 5.0} {
    set box [$driver getBBox]
    $driver setLocation [expr {round($x * $dbu - [$box getDX] / 2.0)}] [expr {round($y * $dbu - [$box getDY] / 2.0)}]
    incr leaf_moves
  }
}
puts "HCLK leaf buffers moved to their loads: $leaf_moves"
detailed_placement

# Channel pin balance
# The channel pin a pitch north of its quarter buffer gets its clock after the one beside it.
# Each earlier pin gets delay buffers ahead of it, up to the latest pin's arrival. These are
# BUFx4, since a BUFx2 left 60 ps of transition on a channel pin (trial of run 16); the register
# groups' chains stay BUFx2, whose loads are a root buffer or a clock gate beside it.
set_propagated_clock [all_clocks]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set delays 0
set step 25.0

proc channel_arrival {index} {
  global channels
  set inst [[lindex [dict get $channels $index] 0] getInst]
  return [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
}

proc insert_delay {input} {
  global block delay_master delays dbu
  set inst [$input getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [centre [$input getBBox]] x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
  } else {
    lassign [$inst getLocation] x y
  }
  set buffer [odb::dbInst_create $block $delay_master clkbuf_delay_${delays}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set feed [$input getNet]
  $input disconnect
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clknet_delay_${delays}]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $input connect $net
  incr delays
}

foreach round {1 2} {
  estimate_parasitics -placement
  set latest 0.0
  foreach index [dict keys $channels] {
    set latest [expr {max($latest, [channel_arrival $index])}]
  }
  foreach index [dict keys $channels] {
    set buffers [expr {int(floor(($latest - [channel_arrival $index]) / $step))}]
    for {set k 0} {$k < $buffers} {incr k} {
      insert_delay [lindex [dict get $channels $index] 0]
    }
  }
  detailed_placement
  set step 20.0
}
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]

# Group balance
# A group's registers are the flops that its root reaches through tree buffers and a clock gate.
proc root_pins {root} {
  if {[string match ICG* [[$root getMaster] getName]]} {
    return [list [$root findITerm CLK] [$root findITerm GCLK]]
  }
  return [list [$root findITerm A] [$root findITerm Y]]
}

proc group_registers {root} {
  set registers {}
  set queue [list [[lindex [root_pins $root] 1] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[string match SDFH* $master]} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return $registers
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc pin_arrival {index} {
  global channels
  set inst [[lindex [dict get $channels $index] 0] getInst]
  return [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
}

# The output register is aimed 15 ps ahead of the channels' mean, because its chains of delay
# buffers came out late by about that much and res_data missed setup by 67 ps against the port
# mean (run 13). It stays well inside the port registers' 47 ps spread.
set output_lead 15.0

# A group beside a channel, and the north band's, is aimed at the latest channel pin, not at its
# own channel's. The channel pins stay up to one delay buffer apart: after routing in run 23 the
# even channels' pins had their clock at 348.1 to 349.0 ps and the odd ones' at 331.6 to 332.7
# ps, and the groups that followed an odd channel's pin held flat timing's earliest registers
# (channel 5's rate copy, 491.8 ps), while channel 2's registers were the latest (594.2 ps), so
# flat skew was 102.4 ps against 100. Aimed at the latest pin, a group beside an odd channel is
# clocked up to that spread after its channel: its paths from the channel lose it as hold margin,
# which the hold stage repairs at FF, and its paths into the channel lose it as setup margin.
proc latest_pin_arrival {} {
  global channels
  set latest 0.0
  foreach index [dict keys $channels] {
    set latest [expr {max($latest, [pin_arrival $index])}]
  }
  return $latest
}

proc group_target {info} {
  global channels channel_insertion output_lead
  set target [dict get $info target]
  if {[string is integer -strict $target]} {
    return [expr {[latest_pin_arrival] + $channel_insertion}]
  }
  set total 0.0
  foreach index [dict keys $channels] {
    set total [expr {$total + [pin_arrival $index]}]
  }
  return [expr {$total / [dict size $channels] + $channel_insertion - $output_lead}]
}

# Each group short of its target gets a chain of BUFx2 ahead of its root. A first guess of the
# buffer's delay is corrected by what the previous round gained. On the placement estimate the
# groups are aimed 20 ps short of their target and the count is rounded down: the estimate puts
# the tree's nets later than global routes do (prototype of run 20: channel pins 14 to 41 ps,
# groups up to 53 ps),
# and a chain can only be lengthened, so the balance on global routes below finishes the job.
# Rounded to the nearest and aimed at the target, groups ended up to 46 ps past it (first clock
# tree stage of run 19). A chain stops at 28 buffers
# (about 500 ps), because a view of a channel without a clock tree has an unbuffered clock pin,
# which puts nanoseconds on the pin's arrival and would grow the chains without bound.
set step 25.0
set placement_lead 20.0
set longest_chain 28
foreach round {1 2 3} {
  estimate_parasitics -placement
  set gained 0.0
  set added 0
  dict for {group info} $groups {
    set registers [group_registers [dict get $info root]]
    if {![llength $registers]} {
      continue
    }
    set arrival [mean_arrival $registers]
    if {[dict exists $info arrival] && [dict get $info added]} {
      set gained [expr {$gained + $arrival - [dict get $info arrival]}]
      incr added [dict get $info added]
    }
    set short [expr {[group_target $info] - $arrival}]
    set chain [expr {[dict exists $info chain] ? [dict get $info chain] : 0}]
    set buffers [expr {min($longest_chain - $chain, max(0, int(floor(($short - $placement_lead) / $step))))}]
    dict set groups $group arrival $arrival
    dict set groups $group added $buffers
    dict set groups $group chain [expr {$chain + $buffers}]
    set input [lindex [root_pins [dict get $info root]] 0]
    for {set k 0} {$k < $buffers} {incr k} {
      insert_delay $input
    }
  }
  if {$added} {
    set step [expr {max(5.0, $gained / $added)}]
  }
  puts [format "balance round %d: %d delay buffers in all, %.1f ps a buffer" $round $delays $step]
  detailed_placement
}

# Arrivals
estimate_parasitics -placement
dict for {group info} $groups {
  set registers [group_registers [dict get $info root]]
  if {[llength $registers]} {
    puts [format "clock group %-10s %4d registers, arrival %6.1f ps, target %6.1f ps" $group \
      [llength $registers] [mean_arrival $registers] [group_target $info]]
  }
}
foreach index [dict keys $channels] {
  puts [format "channel %d clock pin arrival %6.1f ps" $index [pin_arrival $index]]
}

# Balance on global routes
# The placement estimate misjudges the tree's long M6 and M7 nets. On run 18's global routes the
# even channels' clock pins came 29 ps before the odd ones, which the estimate had balanced within
# 8 ps, and the top's register groups spread from 291 to 450 ps. After detailed routing the same
# registers' arrivals followed the global routes' within 10.5 ps (standard deviation over 1,992
# registers; all later by 62 ps on average, the channel pins by 61 to 67 ps), and flat timing
# found 204 ps of skew. So the balance is done again on global routes of the clock network alone,
# with the channels on their routing abstract and the layers of the routing stages: first the
# channel pins, then the groups, twice, each step on fresh routes.
source flow/zander_hist/route_abstract.tcl
set channel_insts {}
dict for {index channel} $channels {
  dict set channel_insts $index [[lindex $channel 0] getInst]
}
use_routing_abstract {SS FF}
dict for {index inst} $channel_insts {
  dict set channels $index [lreplace [dict get $channels $index] 0 0 [$inst findITerm core_clk]]
}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Every net of core_clk's network, from the port through buffers and clock gates to the registers
proc clock_network_nets {} {
  global block
  set nets {}
  set queue [list [[$block findBTerm core_clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] || ([regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# The top's own tree nets (clknet_core_*) take a wide rule for detailed routing (hold stage), and
# the estimate reads it: without it, global routes of the bare clock network put the channel pins
# 346 to 367 ps after the clock port (prototype of run 20's clock tree stage), against 241 to 270
# ps on run 18's routed guides with the rule and 308 to 332 ps after detailed routing. The rule is
# on only while the estimate runs, since the global router stops on it (GRT-0228), and it is taken
# off before the database is written; the hold stage puts the same rule on for detailed routing.
create_ndr -name core_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
set estimate_rule [$block findNonDefaultRule core_trunk]

proc estimate_clock_network {} {
  global block estimate_rule
  set ruled {}
  foreach net [$block getNets] {
    if {[string match clknet_core_* [$net getName]]} {
      $net setNonDefaultRule $estimate_rule
      lappend ruled $net
    }
  }
  estimate_parasitics -global_routing
  foreach net $ruled {
    $net setNonDefaultRule NULL
  }
}

# The first route takes the whole network; after each change, an incremental route takes the
# nets that changed. A second full route in the same session stopped the session. The new delay
# buffers are legalized only after the last route, at most about a micron from where they stand.
proc route_clock_network {} {
  set nets [clock_network_nets]
  foreach net $nets {
    grt::add_net_to_route $net
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
  foreach index [dict keys $::channels] {
    puts [format "global route without the rule: channel %d clock pin arrival %6.1f ps" $index [pin_arrival $index]]
  }
  estimate_clock_network
  puts "clock network routed: [llength $nets] nets"
}

proc reroute_clock_network {} {
  global_route -end_incremental -allow_congestion
  estimate_clock_network
}

proc report_balance {label} {
  global groups channels
  dict for {group info} $groups {
    set registers [group_registers [dict get $info root]]
    if {[llength $registers]} {
      puts [format "%s: clock group %-10s %4d registers, arrival %6.1f ps, target %6.1f ps" $label $group \
        [llength $registers] [mean_arrival $registers] [group_target $info]]
    }
  }
  foreach index [dict keys $channels] {
    puts [format "%s: channel %d clock pin arrival %6.1f ps" $label $index [pin_arrival $index]]
  }
}

# Channel pins, BUFx4 as on the placement estimate
route_clock_network
report_balance "global route 0"
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set latest 0.0
foreach index [dict keys $channels] {
  set latest [expr {max($latest, [pin_arrival $index])}]
}
set pin_delays 0
global_route -start_incremental
foreach index [dict keys $channels] {
  set buffers [expr {int(round(($latest - [pin_arrival $index]) / 20.0))}]
  for {set k 0} {$k < $buffers} {incr k} {
    insert_delay [lindex [dict get $channels $index] 0]
    incr pin_delays
  }
}
puts "global route balance: $pin_delays delay buffers ahead of channel pins"

# Groups, BUFx2; a group already past its target is left as it is
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach round {1 2} {
  reroute_clock_network
  if {$round == 1} {
    report_balance "global route 1"
  }
  set gained 0.0
  set added 0
  set new 0
  dict for {group info} $groups {
    set registers [group_registers [dict get $info root]]
    if {![llength $registers]} {
      continue
    }
    set arrival [mean_arrival $registers]
    if {$round == 2 && [dict get $info added]} {
      set gained [expr {$gained + $arrival - [dict get $info arrival]}]
      incr added [dict get $info added]
    }
    dict set groups $group arrival $arrival
    dict set groups $group added 0
  }
  if {$added} {
    set step [expr {max(5.0, $gained / $added)}]
  }
  global_route -start_incremental
  dict for {group info} $groups {
    set registers [group_registers [dict get $info root]]
    if {![llength $registers]} {
      continue
    }
    set short [expr {[group_target $info] - [dict get $info arrival]}]
    set chain [expr {[dict exists $info chain] ? [dict get $info chain] : 0}]
    set buffers [expr {min($longest_chain - $chain, max(0, int(round($short / $step))))}]
    dict set groups $group added $buffers
    dict set groups $group chain [expr {$chain + $buffers}]
    set input [lindex [root_pins [dict get $info root]] 0]
    for {set k 0} {$k < $buffers} {incr k} {
      insert_delay $input
    }
    incr new $buffers
  }
  puts [format "global route balance round %d: %d delay buffers added, %.1f ps a buffer" $round $new $step]
}
reroute_clock_network
report_balance "global route"
restore_channel_abstract
# The routing stages route every net afresh, so these guides are not kept.
foreach net [clock_network_nets] {
  $net clearGuides
}
# The new delay buffers stand at their loads' places until now: legalized inside an incremental
# route, a moved cell whose nets were not routed stopped the session (GRT addDirtyNet).
detailed_placement

# Constraints on the built tree
# The port budgets count from the registers' mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc flow/zander_hist/flow.sdc
estimate_parasitics -placement
report_clock_skew -digits 1
report_check_types -max_slew -violators

# Timing repair at both corners
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

global_connect
write_db $top_build/stages/8_cts.odb
