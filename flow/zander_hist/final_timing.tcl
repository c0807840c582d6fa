# zander_hist routed timing at one corner from extracted parasitics: setup at SS, hold at FF

source flow/zander_hist/libraries.tcl
set_thread_count 4

set corner $::env(TIMING_CORNER)
set reports $top_build/reports
set odb $top_build/stages/11_final.odb
# The ECO's top is timed by the same session
if {[info exists ::env(TIMING_ODB)]} {
  set odb $::env(TIMING_ODB)
  set reports $::env(TIMING_REPORTS)
}
file mkdir $reports

read_db $odb
read_corner $corner

# Parasitics
# The kit has one set of extraction rules. Each corner's session extracts and reads them back.
set spef [file rootname $odb]_[string tolower $corner].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/zander_hist.sdc

set check [expr {$corner eq "FF" ? "min" : "max"}]
set report $reports/final_timing_[string tolower $corner].rpt
report_worst_slack -$check -digits 1 > $report
report_tns -$check -digits 1 >> $report
report_checks -path_delay $check -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
