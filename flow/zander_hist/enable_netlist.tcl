# Channel enable ECO: the new cells and connections, on an open top database
#
# Every new register takes the name that synthesis of the patched RTL gives it, so that the
# equivalence check pairs it with the resynthesized netlist. The existing nets that the new logic
# taps are found from the pins of named registers and ports, through the buffers and inverters
# that synthesis, repair and the clock tree put behind them.

set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_cells {}
set eco_nets {}

# The database keeps the netlist's escaped brackets in names.
proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
  global eco_block
  set inst [$eco_block findInst [eco_escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$eco_block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "enable ECO: no instance $name"
  }
  return $inst
}

proc eco_pin_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "enable ECO: no net on $inst_name/$pin"
  }
  return [$iterm getNet]
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc eco_centre {inst} {
  global eco_dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $eco_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $eco_dbu}]]
}

# Nets of a signal behind its buffers and inverters, each with its polarity against the root
proc eco_tree {root} {
  set tree [dict create [$root getName] [list $root 1 0]]
  set queue [list $root 1 0]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity depth]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      set out [eco_output_net $inst]
      if {$out eq "NULL" || [dict exists $tree [$out getName]]} {
        continue
      }
      set sign [expr {[string match INV* $master] ? -$polarity : $polarity}]
      dict set tree [$out getName] [list $out $sign [expr {$depth + 1}]]
      lappend queue $out $sign [expr {$depth + 1}]
    }
  }
  return $tree
}

# The net of a tree with the wanted polarity whose load, other than a buffer, is nearest to a
# point. A new load then hangs on a leaf net, never on a trunk net of a clock or reset tree.
# The load's place is left in eco_nearest_point. With deep, a net up to 40 um further that lies
# behind more buffers wins: on a data input that keeps the hold delays that repair put there.
proc eco_nearest {tree polarity point {deep 0}} {
  global eco_dbu eco_nearest_point
  lassign $point x y
  set best NULL
  set best_distance 1e30
  dict for {name entry} $tree {
    lassign $entry net sign depth
    if {$deep} {
      set depth_bonus [expr {40.0 * $depth}]
    } else {
      set depth_bonus 0.0
    }
    if {$sign != $polarity} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]
          || [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [eco_centre $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y) - $depth_bonus}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set eco_nearest_point [list $ix $iy]
      }
    }
  }
  if {$best eq "NULL"} {
    error "enable ECO: no net of polarity $polarity in a tree"
  }
  return $best
}

proc eco_find_net {name} {
  global eco_block
  set net [$eco_block findNet [eco_escaped $name]]
  if {$net eq "NULL"} {
    set net [$eco_block findNet $name]
  }
  if {$net eq "NULL"} {
    error "enable ECO: no net $name"
  }
  return $net
}

# The netlist writer gives a net and a cell one namespace, so the ECO's own nets end in _net.
proc eco_net {name} {
  global eco_block eco_nets
  if {[string match eco_* $name]} {
    append name _net
  }
  set net [odb::dbNet_create $eco_block [eco_escaped $name]]
  if {$net eq "NULL"} {
    error "enable ECO: cannot create net $name"
  }
  lappend eco_nets $name
  return $net
}

# Registers, gates and blocks that a pin reaches through combinational cells
proc eco_registers {iterm} {
  set reached {}
  set seen {}
  set queue [list $iterm]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
      lappend reached [$inst getName]
      continue
    }
    set out [eco_output_net $inst]
    if {$out eq "NULL" || [dict exists $seen [$out getName]]} {
      continue
    }
    dict set seen [$out getName] 1
    foreach load [$out getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend queue $load
      }
    }
  }
  return [lsort -unique $reached]
}

# A new cell at a point, with its pins on the nets given, in pairs of pin and net
proc eco_cell {master name point connections} {
  global eco_block eco_dbu eco_cells
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "enable ECO: no master $master"
  }
  set inst [odb::dbInst_create $eco_block $lib_master [eco_escaped $name]]
  if {$inst eq "NULL"} {
    error "enable ECO: cannot create $name"
  }
  lassign $point x y
  $inst setLocation [expr {round($x * $eco_dbu)}] [expr {round($y * $eco_dbu)}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "enable ECO: $master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend eco_cells "$name $master"
  return $inst
}

proc eco_move_pin {inst_name pin net} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc eco_between {from to fraction} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
}

proc eco_offset {point dx dy} {
  lassign $point x y
  return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

# A repeated wire from a driver's net to a point: a buffer at every step, returning the last net.
# With at_source, the first buffer stands at the start, so that the driver's net keeps its load.
proc eco_repeat {net from to step name {at_source 0}} {
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {int($length / $step)}]
  if {$at_source} {
    incr count
  }
  for {set i 1} {$i <= $count} {incr i} {
    set out [eco_net ${name}_$i]
    set fraction [expr {$at_source ? double($i - 1) / $count : double($i) / ($count + 1)}]
    eco_cell BUFx12f_ASAP7_75t_L ${name}_buffer_$i [eco_between $from $to $fraction] [list A $net Y $out]
    set net $out
  }
  return $net
}

# Scan: a new flop goes into the chain just ahead of an existing flop of its clock, taking that
# flop's scan input and enable, so that only the hop into the existing flop changes.
# The new flop's functional output net carries the hop. A flop behind a new clock gate sees its
# clock a gate's delay late, so its hop in can take delay buffers for hold.
proc eco_stitch {new_flop chain_flop {delays 0}} {
  set si_net [eco_pin_net $chain_flop SI]
  set se_net [eco_pin_net $chain_flop SE]
  set point [eco_centre $new_flop]
  for {set i 1} {$i <= $delays} {incr i} {
    set index [llength $::eco_cells]
    set out [eco_net "eco_enable_hop_$index"]
    eco_cell BUFx2_ASAP7_75t_L "eco_enable_hop_delay_$index" $point [list A $si_net Y $out]
    set si_net $out
  }
  [$new_flop findITerm SI] connect $si_net
  [$new_flop findITerm SE] connect $se_net
  eco_move_pin $chain_flop SI [[$new_flop findITerm QN] getNet]
}

# Sources
set hclk_tree [eco_tree [eco_find_net HCLK]]
set hresetn_tree [eco_tree [eco_find_net HRESETn]]
set scan_flop [[eco_inst {u_ahb_regs.HRDATA[0]$_DFFE_PP_}] getMaster]
set flop_master [$scan_flop getName]
if {![string match SDFH* $flop_master]} {
  error "enable ECO: the top's flops are $flop_master, not scan flops"
}
proc address_qn {bit} {
  global register_file
  return [eco_nearest [eco_tree [eco_pin_net "u_ahb_regs.data_address\[$bit\]\$_DFFE_PP_" QN]] 1 $register_file]
}
# The register file's state machine is one-hot after synthesis: bit 4 is WRITE and bit 6 is READ.
set register_file [eco_centre [eco_inst {u_ahb_regs.HRDATA[4]$_DFFE_PP_}]]
set write_qn [eco_nearest [eco_tree [eco_pin_net {u_ahb_regs.state[4]$_DFF_P_} QN]] 1 $register_file]
set read_qn [eco_nearest [eco_tree [eco_pin_net {u_ahb_regs.state[6]$_DFF_P_} QN]] 1 $register_file]

# Word decode
# Word 0x004 (byte 0x010) and word 0x000 from the registered data-phase address, whose flops give
# the inverted bits.
set decode_high [eco_net eco_enable_decode_high]
eco_cell AND4x1_ASAP7_75t_L eco_enable_decode_high $register_file \
  [list A [address_qn 11] B [address_qn 10] C [address_qn 9] D [address_qn 8] Y $decode_high]
set decode_low [eco_net eco_enable_decode_low]
eco_cell AND5x1_ASAP7_75t_L eco_enable_decode_low $register_file \
  [list A [address_qn 7] B [address_qn 6] C [address_qn 5] D [address_qn 3] E [address_qn 2] Y $decode_low]
set decode_zero_n [eco_net eco_enable_decode_zero_n]
eco_cell NAND2x1_ASAP7_75t_L eco_enable_decode_zero_n $register_file \
  [list A $decode_high B $decode_low Y $decode_zero_n]
set word_enable_n [eco_net eco_enable_word_n]
eco_cell OR2x2_ASAP7_75t_L eco_enable_word_n $register_file \
  [list A $decode_zero_n B [address_qn 4] Y $word_enable_n]
# Reads of a channel block take priority in the register read, so both read selects also need
# data_block low. The equivalence check compares every state of the address registers, not only
# the reachable ones, in which a block address never decodes as word 0x004 or 0x000.
set block_qn [eco_nearest [eco_tree [eco_pin_net {u_ahb_regs.data_block$_DFFE_PP_} QN]] 1 $register_file]
set read_word [eco_net eco_enable_read_word]
eco_cell NOR2x1_ASAP7_75t_L eco_enable_read_word $register_file \
  [list A $word_enable_n B $read_qn Y $read_word]
set read_enable_n [eco_net eco_enable_read_n]
eco_cell NAND2x2_ASAP7_75t_L eco_enable_read_n $register_file \
  [list A $read_word B $block_qn Y $read_enable_n]
set read_zero [eco_net eco_enable_read_zero]
eco_cell NOR2x1_ASAP7_75t_L eco_enable_read_zero $register_file \
  [list A $decode_zero_n B $read_qn Y $read_zero]
set read_id [eco_net eco_enable_read_id]
eco_cell AND3x1_ASAP7_75t_L eco_enable_read_id $register_file \
  [list A $read_zero B [address_qn 4] C $block_qn Y $read_id]

# Staging enable
# The clock gate opens on HRESETn low or on a write commit to word 0x004. write_commit is
# HRESETn with the WRITE state.
set staging_enable [eco_net u_ahb_regs.u_enable_staging_gate.enable]
eco_cell OAI21x1_ASAP7_75t_L eco_enable_staging_enable $register_file \
  [list A1 $write_qn A2 $word_enable_n B [eco_nearest $hresetn_tree 1 $register_file] Y $staging_enable]
set staging_clk [eco_net u_ahb_regs.enable_staging_clk]
set staging_gate [eco_cell ICGx1_ASAP7_75t_L u_ahb_regs.u_enable_staging_gate.u_icg $register_file \
  [list CLK [eco_nearest $hclk_tree 1 $register_file] ENA $staging_enable \
    SE [eco_pin_net {u_ahb_regs.HRDATA[4]$_DFFE_PP_} SE] GCLK $staging_clk]]

# The eight flops sit together beside their gate, with the read terms, and each bit's OR into
# the read data beside its HRDATA flop.
# The seed's staging flops of set bits load HWDATA[k] or 1 on HRESETn, the same data as bit k
# of the staging enable, so those bits share the seed's gate. The other bits get their own.
set seed_channel 7
set staging_qn {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop_point $register_file
  set read_point [eco_centre [eco_inst "u_ahb_regs.HRDATA\[$bit\]\$_DFFE_PP_"]]
  set seed_data [eco_pin_net "u_ahb_regs.gen_settings\[$seed_channel\].seed\[$bit\]\$_DFF_P_" D]
  set seed_driver [[$seed_data getFirstOutput] getInst]
  if {$bit in {0 5 6 7}} {
    if {![string match OR2* [[$seed_driver getMaster] getName]]} {
      error "enable ECO: seed bit $bit of channel $seed_channel is driven by [[$seed_driver getMaster] getName], not an OR2"
    }
    set data $seed_data
  } else {
    set reset_seed [eco_pin_net "u_ahb_regs.gen_settings\[$seed_channel\].seed\[0\]\$_DFF_P_" D]
    set reset_or [[$reset_seed getFirstOutput] getInst]
    set reset_n NULL
    foreach pin {A B} {
      set net [[$reset_or findITerm $pin] getNet]
      if {[dict exists $hresetn_tree [$net getName]] && [lindex [dict get $hresetn_tree [$net getName]] 1] == -1} {
        set reset_n $net
      }
    }
    if {$reset_n eq "NULL"} {
      error "enable ECO: no inverted HRESETn on the seed's bit 0"
    }
    set data [eco_net "eco_enable_staging_data_$bit"]
    set hwdata_tree [eco_tree [eco_find_net "HWDATA\[$bit\]"]]
    eco_cell OR2x2_ASAP7_75t_L "eco_enable_staging_data_$bit" $flop_point \
      [list A [eco_nearest $hwdata_tree 1 $flop_point 1] B $reset_n Y $data]
  }
  set qn [eco_net "eco_enable_staging_qn_$bit"]
  set flop [eco_cell SDFHx4_ASAP7_75t_L "u_ahb_regs.enable_staging\[$bit\]\$_SDFF_PN1_" $flop_point \
    [list CLK $staging_clk D $data QN $qn]]
  eco_stitch $flop {u_ahb_regs.HRDATA[4]$_DFFE_PP_} [expr {$bit == 0 ? 2 : 0}]
  lappend staging_qn $qn

  # Read term: HRDATA[k] loads 0 at word 0x004 in the released map, so ORing the enable bit into
  # its data keeps every other read as it was. Bit 4 also takes the new ID bit at word 0x000.
  set term [eco_net "eco_enable_read_term_$bit"]
  eco_cell NOR2x1_ASAP7_75t_L "eco_enable_read_term_$bit" $flop_point \
    [list A $read_enable_n B $qn Y $term]
  set old_data [eco_pin_net "u_ahb_regs.HRDATA\[$bit\]\$_DFFE_PP_" D]
  set new_data [eco_net "eco_enable_read_data_$bit"]
  if {$bit == 4} {
    eco_cell OR3x1_ASAP7_75t_L "eco_enable_read_data_$bit" $read_point \
      [list A $old_data B $term C $read_id Y $new_data]
  } else {
    eco_cell OR2x2_ASAP7_75t_L "eco_enable_read_data_$bit" $read_point \
      [list A $old_data B $term Y $new_data]
  }
  eco_move_pin "u_ahb_regs.HRDATA\[$bit\]\$_DFFE_PP_" D $new_data
}

# Applied enable
# At the east end of the north band, above the collector column, on an HCLK leaf there, and in
# the chain ahead of the HCLK flop nearest to it. The gate takes the applied set's gate enable,
# and a buffer beside the applied set's gates keeps that net's load as it was. Each bit runs on
# repeaters to its collector stage, driven by a strong flop.
set applied_gate_name {u_ahb_regs.gen_settings[7].u_applied_gate.u_icg}
set stage_0 [eco_centre [eco_inst {u_collector.gen_stage[0].valid$_SDFF_PN0_}]]
set applied_point [list [expr {[lindex $stage_0 0] - 10.0}] [lindex $register_file 1]]
set applied_chain_flop NULL
set best_distance 1e30
foreach inst [$eco_block getInsts] {
  if {[string match u_ahb_regs.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lassign [eco_centre $inst] x y
    set distance [expr {abs($x - [lindex $applied_point 0]) + abs($y - [lindex $applied_point 1])}]
    if {$distance < $best_distance} {
      set applied_chain_flop [$inst getName]
      set best_distance $distance
    }
  }
}
set gate_enable [eco_nearest [eco_tree [eco_pin_net $applied_gate_name ENA]] 1 $applied_point]
set gate_enable_point $eco_nearest_point
set applied_gate_enable [eco_repeat $gate_enable $gate_enable_point $applied_point 120.0 \
  eco_enable_applied_gate_enable 1]
set reset_leaf [eco_nearest $hresetn_tree 1 $applied_point]
set applied_reset [eco_net eco_enable_applied_reset]
eco_cell BUFx6f_ASAP7_75t_L eco_enable_applied_reset [eco_between $eco_nearest_point $applied_point 0.5] \
  [list A $reset_leaf Y $applied_reset]
set applied_clk [eco_net u_ahb_regs.enable_applied_clk]
eco_cell ICGx1_ASAP7_75t_L u_ahb_regs.u_enable_applied_gate.u_icg $applied_point \
  [list CLK [eco_nearest $hclk_tree 1 $applied_point] ENA $applied_gate_enable \
    SE [eco_pin_net $applied_chain_flop SE] GCLK $applied_clk]
set applied_qn {}
for {set c 0} {$c < 8} {incr c} {
  set data [eco_net "eco_enable_applied_data_$c"]
  eco_cell NAND2x1_ASAP7_75t_L "eco_enable_applied_data_$c" $applied_point \
    [list A [lindex $staging_qn $c] B $applied_reset Y $data]
  set qn [eco_net "eco_enable_applied_qn_$c"]
  set flop [eco_cell SDFHx4_ASAP7_75t_L "u_ahb_regs.enable_applied\[$c\]\$_SDFF_PN1_" $applied_point \
    [list CLK $applied_clk D $data QN $qn]]
  eco_stitch $flop $applied_chain_flop [expr {$c == 0 ? 1 : 0}]
  lappend applied_qn $qn
}

# Collector stages, north to south
# The register that synthesis names after a stage's upstream wire is the next stage's own.
proc stage_valid_name {c} {
  if {$c == 0} {
    return {u_collector.gen_stage[0].valid$_SDFF_PN0_}
  }
  return "u_collector.gen_stage\[[expr {$c - 1}]\].upstream_valid\$_SDFF_PN0_"
}
set stage_points {}
for {set c 0} {$c < 8} {incr c} {
  lappend stage_points [eco_centre [eco_inst [stage_valid_name $c]]]
}

# rate_load
# The flop gives it inverted. An inverter at each stage carries it down the east column, and its
# input and output give the stage's load mux both levels.
set rate_load_tree [eco_tree [eco_pin_net {u_core_ctrl.rate_load$_SDFF_PN0_} QN]]
# A small buffer beside the tapped load keeps the released rate_load net's load as it was: the
# routed trial without it took 17 ps from the rate copy gate enable of channel 7.
set rate_load_n [eco_nearest $rate_load_tree 1 $stage_0]
set rate_load_tap [eco_net eco_enable_rate_load_tap]
eco_cell BUFx2_ASAP7_75t_L eco_enable_rate_load_tap $eco_nearest_point [list A $rate_load_n Y $rate_load_tap]
set rate_load_chain [eco_repeat $rate_load_tap $eco_nearest_point $stage_0 80.0 eco_enable_rate_load_feed]
set chain_polarity -1

set core_clk_tree [eco_tree [eco_find_net core_clk]]
set collector_flops {}
foreach inst [$eco_block getInsts] {
  if {[string match u_collector.gen_stage* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend collector_flops $inst
  }
}

# Per stage: the active enable, its load mux and the take gate
# take = rec_valid & enable_active replaces rec_valid at every load of the stage but the
# collision flag's clear, which must see every record, taken or dropped.
for {set c 0} {$c < 8} {incr c} {
  set point [lindex $stage_points $c]

  # The active enable and its gates sit among the loads of rec_valid[c], where the take gate goes.
  set record [eco_find_net "rec_valid\[$c\]"]
  set take_x 0.0
  set take_y 0.0
  set loads 0
  foreach iterm [$record getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [eco_centre [$iterm getInst]] x y
      set take_x [expr {$take_x + $x}]
      set take_y [expr {$take_y + $y}]
      incr loads
    }
  }
  if {!$loads} {
    error "enable ECO: rec_valid\[$c\] has no load"
  }
  set cluster [list [expr {$take_x / $loads}] [expr {$take_y / $loads}]]

  set next [eco_net "eco_enable_rate_load_$c"]
  eco_cell INVx6_ASAP7_75t_L "eco_enable_rate_load_$c" [eco_offset $cluster 0 -2] \
    [list A $rate_load_chain Y $next]
  if {$chain_polarity > 0} {
    set stage_load $rate_load_chain
    set stage_n $next
  } else {
    set stage_load $next
    set stage_n $rate_load_chain
  }
  set rate_load_chain $next
  set chain_polarity [expr {-$chain_polarity}]

  set applied [eco_repeat [lindex $applied_qn $c] $applied_point $cluster 120.0 "eco_enable_applied_feed_$c" 1]
  set active_qn [eco_net "eco_enable_active_qn_$c"]
  set mux [eco_net "eco_enable_active_mux_$c"]
  eco_cell AOI22x1_ASAP7_75t_L "eco_enable_active_mux_$c" $cluster \
    [list A1 $stage_load A2 $applied B1 $stage_n B2 $active_qn Y $mux]
  set reset_tree [eco_tree [eco_pin_net "u_reset_sync.collector_rst_n\[$c\]\$_DFF_P_" QN]]
  set data [eco_net "eco_enable_active_data_$c"]
  eco_cell OR2x2_ASAP7_75t_L "eco_enable_active_data_$c" $cluster \
    [list A [eco_nearest $reset_tree 1 $cluster 1] B $mux Y $data]
  # The flop hangs on the core_clk leaf nearest to it, since the host's leaf put stage 7's flop
  # 80.8 ps of clock transition away (run 28). It goes into the chain ahead of the collector flop
  # nearest to it and takes that flop's scan enable. Stage 1's flop joins stage 0's host, since
  # the two stand side by side, so that fewer released nets change.
  if {$c != 1} {
    set host_name NULL
    set best_distance 1e30
    foreach inst $collector_flops {
      lassign [eco_centre $inst] x y
      set distance [expr {abs($x - [lindex $cluster 0]) + abs($y - [lindex $cluster 1])}]
      if {$distance < $best_distance} {
        set host_name [$inst getName]
        set best_distance $distance
      }
    }
  }
  set flop [eco_cell SDFHx4_ASAP7_75t_L "u_collector.gen_stage\[$c\].enable_active\$_SDFFE_PN1P_" $cluster \
    [list CLK [eco_nearest $core_clk_tree 1 $cluster] D $data QN $active_qn]]
  eco_stitch $flop $host_name

  # Take gate
  set record_tree [eco_tree $record]
  set flag_name "u_collector.gen_counter\[$c\].flag\$_SDFFE_PP0P_"
  set flag_pins {}
  dict for {name entry} $record_tree {
    lassign $entry net sign depth
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set reached [eco_registers $iterm]
      if {[eco_escaped $flag_name] in $reached} {
        if {[llength $reached] != 1} {
          error "enable ECO: [$inst getName] of rec_valid\[$c\] reaches the collision flag and [llength $reached] registers"
        }
        lappend flag_pins $iterm $sign
      }
    }
  }
  # Channel 0's record enters the chain at its last stage and is never dropped, so synthesis
  # removed its counter and flag.
  if {$c > 0 && ![llength $flag_pins]} {
    error "enable ECO: the collision flag of channel $c reads no rec_valid"
  }
  set take [eco_net "eco_enable_take_$c"]
  foreach iterm [$record getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $take
    }
  }
  set record_n [eco_net "eco_enable_record_n_$c"]
  eco_cell INVx1_ASAP7_75t_L "eco_enable_record_n_$c" $cluster [list A $record Y $record_n]
  eco_cell NOR2x2_ASAP7_75t_L "eco_enable_take_$c" $cluster [list A $record_n B $active_qn Y $take]
  foreach {iterm sign} $flag_pins {
    $iterm disconnect
    $iterm connect [expr {$sign > 0 ? $record : $record_n}]
  }
}
puts "enable ECO: [llength $eco_cells] cells and [llength $eco_nets] nets added"
