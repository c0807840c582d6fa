# Hold ECO analysis of the routed top at FF, in a session of its own, for the routing ECO
#
# The hold stage repairs on global routes, and routing moved the register file's HCLK paths by
# up to 4.3 ps (run 20: +1.5 ps after the hold stage, -2.8 ps at FF once routed and extracted,
# on the settings' seed to applied_value paths). This session loads FF alone, as sign-off does
# for hold, reads the routed database and the routing ECO's SPEF, and lists every endpoint whose
# hold slack in the flow constraints is under the target, with its slack in ps, in
# HOLD_ECO_LIST. The routing ECO delays each one.

source flow/zander_hist/libraries.tcl
set_thread_count 4

foreach name {HOLD_ECO_ODB HOLD_ECO_SPEF HOLD_ECO_LIST HOLD_ECO_TARGET} {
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
set ends [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1]
set handle [open $::env(HOLD_ECO_LIST) w]
foreach path_end $ends {
  puts $handle [list [get_full_name [$path_end pin]] [format %.2f [sta::time_sta_ui [$path_end slack]]]]
}
close $handle
puts "hold ECO: [llength $ends] endpoints under $target ps at FF"
