# Hold ECO analysis of the routed top at FF, in a session of its own, for the finish stage
#
# A few endpoints miss hold on the extracted wires after the hold stage's repair on global routes
# (nine timestamp inputs of lane 1 at -5.0 ps in run 17). A detailed route of new hold buffers on
# the routed database rerouted every net, so the capture clock is made earlier instead: the delay
# buffers ahead of the capturing register's group go to their SLVT twins, which have the same
# layout. The swap is kept only if the worst hold slack gets better, and the list goes to
# HOLD_SWAP_LIST for the finish stage.

source flow/zander_hist/libraries.tcl
set_thread_count 4

read_db $::env(HOLD_SWAP_ODB)
read_corner FF

# Parasitics go through a file, as in the transition ECO: annotated straight from the extraction,
# the worst hold slack here was -15.1 ps where the SPEF and sign-off gave -5.0 ps (run 17).
set spef [file rootname $::env(HOLD_SWAP_LIST)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/zander_hist.sdc

set block [ord::get_db_block]
set handle [open $::env(HOLD_SWAP_LIST) w]
set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "hold swap: worst hold slack %.1f ps" $before]

# Delay buffers on the capture clock
# The walk goes up the clock net from the register through buffers and clock gates, and stops at
# the spur buffer, which other groups share.
proc capture_delays {inst} {
  set delays {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [set net [$iterm getNet]] ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [string match clkbuf_core_* [$driver getName]]} {
      break
    }
    if {[string match clkbuf_delay_* [$driver getName]]} {
      lappend delays $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
  }
  return $delays
}

set swaps {}
if {$before < 0} {
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [$path_end pin]]]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    foreach delay [capture_delays $inst] {
      dict set swaps [$delay getName] $delay
    }
  }
}

set swapped {}
dict for {name delay} $swaps {
  set master [[$delay getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] && [$delay swapMaster [[ord::get_db] findMaster $twin]]} {
    lappend swapped $name
  }
}
if {[llength $swapped]} {
  set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "hold swap: %d delay buffers to SLVT, worst hold slack %.1f ps" [llength $swapped] $after]
  if {$after > $before} {
    foreach name $swapped {
      puts $handle $name
    }
  } else {
    puts "hold swap: no gain, nothing listed"
  }
}
close $handle
