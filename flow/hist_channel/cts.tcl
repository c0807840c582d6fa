# hist_channel clock tree

source flow/common/stage.tcl
source flow/hist_channel/fences.tcl
open_stage $::env(WORK_HOME)/stages/6_detail_place.odb

set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# Clock layers
# Only trunk nets take the clock range, so the leaves still reach the flops on the lower layers.
# The tree is sized for M5, whose resistance is under half of the platform's clock estimate.
set_routing_layers -clock M5-M6
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Register file clocks off the tree
# Left on, the tree builder puts the banks on a macro tree of their own and clocks them well
# before the flops around them.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set bank_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend bank_clock_pins $iterm
  }
}
foreach iterm $bank_clock_pins {
  $iterm disconnect
}

# Tree
# SLVT is barred while the tree is built, so that its buffers and dummy loads are all LVT.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -apply_ndr none -repair_clock_nets
report_cts

# Clock gates
# The placer leaves the pockets' clock gates at the east end beside their enable logic, so the
# tree's net to them runs up to 190 um and reached 160 ps of slew. Long clock wires are cut.
repair_clock_nets -max_wire_length 40
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)

# Bank clock buffers
# Each bank gets a buffer of its own beside its clock pins, fed from the free-running tree near the
# nearest leaf buffer.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }

  # Leaves behind a clock gate are skipped.
  set net [[$buffer findITerm A] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set upstream [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$upstream getMaster] getName]]} {
      break
    }
    set net [[$upstream findITerm A] getNet]
  }
  if {[llength [$net getBTerms]]} {
    dict set leaf_buffers [$buffer getName] $buffer
  }
}

# Each bank clock pin gets a BUFx16f of its own beside it. The two clock pins of a bank load
# 50 fF, which left a BUFx8 at 62 ps of slew, and one BUFx16f for both pins 53.1 ps at SS in
# release 1.2's routed channel, against the 50 ps limit on clock paths.
set bank_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set bank_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm $bank_clock_pins {
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
    }
  }
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }

  set nearest ""
  set nearest_distance 0
  dict for {name buffer} $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }

  # The bank clock is taken one level up the tree, one buffer ahead of the pocket flops. The banks
  # need 50 ps of hold on every input, and their read path is the longer one.
  set leaf_input [[$nearest findITerm A] getNet]
  set parent [[$leaf_input getFirstOutput] getInst]
  set feed [[$parent findITerm A] getNet]

  foreach iterm $pins {
    set box [$iterm getBBox]
    set bank_buffer [odb::dbInst_create $block $bank_buffer_master clkbuf_bank_$bank_index]
    $bank_buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $bank_buffer setPlacementStatus PLACED
    [$bank_buffer findITerm A] connect $feed
    set bank_net [odb::dbNet_create $block clknet_bank_$bank_index]
    $bank_net setSigType CLOCK
    [$bank_buffer findITerm Y] connect $bank_net
    $iterm connect $bank_net
    puts [format "bank clock: %s/%s from %s, %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
      [$nearest getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
    incr bank_index
  }
}

# Trunk rule
# Nets that drive only tree buffers and inverters get double spacing on M5 and M6. A wider wire is not used
# because the deck allows no even multiple of the minimum width.
create_ndr -name clock_trunk -spacing {M5 0.048 M6 0.064} -width {M5 0.024 M6 0.032}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "clock trunk nets: $trunk_nets"
join_fences
detailed_placement

# Constraints on the built tree
# The port budgets count from the registers' mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_check_types -max_slew -violators

# Timing repair
# Hold is repaired at both corners with 15 ps to spare, since hold inside the channel reads a few
# ps worse when the top is timed flat.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin 15
join_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage 7_cts
