# Abstract and timing view of hist_channel at one corner, for the top

source flow/zander_hist/libraries.tcl
set_thread_count 4

set corner $::env(VIEW_CORNER)
set views_dir build/hist_channel/views
file mkdir $views_dir

# One corner a session, or every view gets the slow clock-to-output.
read_db $::env(CHANNEL_ODB)
foreach file [kit_libraries $corner] {
  read_liberty $file
}
read_liberty build/grade/fakeregfile_128x64.lib

# Channel constraints for the view
# The driving cell on core_clk would be counted into every arc, and case analysis would drop
# the scan arcs, so both are left out of a run-time copy of the channel's func constraints.
set source_file [open constraints/hist_channel.sdc]
set view_sdc $views_dir/hist_channel_view_[string tolower $corner].sdc
set copy_file [open $view_sdc w]
set command ""
while {[gets $source_file line] >= 0} {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $command]} {
    puts -nonewline $copy_file $command
  }
  set command ""
}
close $source_file
close $copy_file

# Clock tree
# Once the channel has a tree, its clock is propagated, so that every arc and the clock tree paths
# carry the tree's latency. With an ideal clock the arcs would start at the registers' clock pins.
set block [ord::get_db_block]
set tree_built 1
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    set tree_built 0
    break
  }
}
set ::clock_tree_built $tree_built
read_sdc $view_sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# The model writer sets the derates aside in any case.
unset_timing_derate

# Parasitics
# A routed channel is extracted, a placed one estimated.
source $platform_dir/setRC.tcl
set routed 0
set placed 1
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    set placed 0
    break
  }
}
# The extraction goes through a SPEF file: read straight from extract_parasitics in the same
# session, the slow view put the channel's register clock 28 to 37 ps early (130 to 177 ps after
# its pin, against 158 to 215 ps read back from SPEF) and its clock-to-output up to 93 ps early
# (channel of run 15), so the top aimed its registers at a channel arrival 36 ps too early and
# flat timing found the paths out of a channel 114 ps worse than the views (run 18).
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $views_dir/hist_channel_[string tolower $corner].spef
  write_spef $spef_file
  read_spef $spef_file
} elseif {$placed} {
  estimate_parasitics -placement
}

# Timing view
# The model writer drops the grade, so the view is rewritten from the port slacks with the grade
# set, over a grid of clock and data slews. The late corners' clock-to-output arcs hold the latest
# arrival and the fast one's the earliest, each divided by the cell derate that the top applies.
set lib_name hist_channel_[string tolower $corner]
set bare_dir $views_dir/bare
file mkdir $bare_dir
write_timing_model -library_name $lib_name $bare_dir/$lib_name.lib

source flow/common/view_arcs.tcl
view_arc_slacks $bare_dir/$lib_name.lib constraints/grade.sdc {5 25 50} {5 30 80} $bare_dir/${lib_name}_slacks.txt
exec python3 scripts/view_liberty.py --raw $bare_dir/$lib_name.lib --slacks $bare_dir/${lib_name}_slacks.txt \
  --grade constraints/grade.sdc --side [expr {$corner eq "FF" ? "early" : "late"}] \
  --out $views_dir/$lib_name.lib --report $bare_dir/${lib_name}_rewrite.txt >@stdout 2>@stderr

# Abstract, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/hist_channel.lef
}
