# Hold ECO analysis of the routed top at FF, in a session of its own, for the routing ECO
#
# The hold stage repairs on global routes, and routing moved the register file's HCLK paths by
# up to 4.3 ps (run 20: +1.5 ps after the hold stage, -2.8 ps at FF once routed and extracted,
# on the settings' seed to applied_value paths). This session loads FF alone, as sign-off does
# for hold, reads the routed database and the routing ECO's SPEF, and lists every endpoint whose
# hold slack in the flow constraints is under the target, with its slack in ps, in
# HOLD_ECO_LIST. The routing ECO delays each one. An endpoint on a channel's input pin is held to
# HOLD_ECO_BLOCK_TARGET instead: the channel's timing view put channel 0's scan inputs 7.5 to
# 9.7 ps above what flat timing gives for the same paths at FF (run 21: view +5.85 ps and flat
# -2.3 ps on scan_in[5], +11.47 and +1.8 ps on scan_in[7]).

source flow/zander_hist/libraries.tcl
set_thread_count 4

foreach name {HOLD_ECO_ODB HOLD_ECO_SPEF HOLD_ECO_LIST HOLD_ECO_TARGET HOLD_ECO_BLOCK_TARGET} {
  if {![info exists ::env($name)]} {
    error "hold ECO: $name is not set"
  }
}
read_db $::env(HOLD_ECO_ODB)
read_corner FF
read_spef $::env(HOLD_ECO_SPEF)
set ::clock_tree_built 1
read_sdc constraints/zander_hist.sdc
report_worst_slack -min -digits 1
report_tns -min -digits 1

set target $::env(HOLD_ECO_TARGET)
set block_target $::env(HOLD_ECO_BLOCK_TARGET)
set ends [find_timing_paths -path_delay min -slack_max [expr {max($target, $block_target)}] \
  -group_path_count 100000 -endpoint_path_count 1]
set handle [open $::env(HOLD_ECO_LIST) w]
set listed 0
set on_blocks 0
foreach path_end $ends {
  set pin [$path_end pin]
  set slack [sta::time_sta_ui [$path_end slack]]
  set on_block [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
  if {$slack >= ($on_block ? $block_target : $target)} {
    continue
  }
  puts $handle [list [get_full_name $pin] [format %.2f $slack]]
  incr listed
  incr on_blocks $on_block
}
close $handle
puts "hold ECO: $listed endpoints at FF under $target ps, or under $block_target ps on a channel's pins ($on_blocks of them)"
