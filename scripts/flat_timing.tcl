# Flat timing of zander_hist at one corner, every channel copy from its own netlist and parasitics
#
# We read the top's netlist and the channel's netlist together, so each gen_channel[c].u_channel is
# timed cell by cell through its own SPEF, and no path is cut at a channel edge. With
# FLAT_MODEL=views the channel is its Liberty view instead, which is how the top's own flow sees
# it, so the two runs differ only in the channel model.

set corner $::env(FLAT_CORNER)
set model $::env(FLAT_MODEL)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set channel_netlist $::env(FLAT_CHANNEL_NETLIST)
set channel_spef $::env(FLAT_CHANNEL_SPEF)
set channel_view $::env(FLAT_CHANNEL_VIEW)
set sdc $::env(FLAT_SDC)

set name [string tolower "${model}_$corner"]
set check [expr {$corner eq "FF" ? "min" : "max"}]
set summary_file $out/$name.summary
file mkdir $out
file delete -force $summary_file

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc summary {key value} {
  global summary_file
  set handle [open $summary_file a]
  puts $handle "$key $value"
  close $handle
}

# Inputs
set inputs [list $top_netlist $top_spef $sdc build/grade/fakeregfile_128x64.lib]
if {$model eq "flat"} {
  lappend inputs $channel_netlist $channel_spef
} else {
  lappend inputs $channel_view
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Libraries of the one corner
source flow/zander_hist/libraries.tcl
suppress_msg 1212
foreach file [kit_libraries $corner] {
  read_liberty $file
}
read_liberty build/grade/fakeregfile_128x64.lib
if {$model eq "views"} {
  read_liberty $channel_view
}

# Netlists
# Filler and tap cells have no pins and no Liberty view. The run-time copies leave them out, so
# that any cell still without a view after linking is a real black box.
proc copy_without_physical_cells {source target} {
  set input [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {![regexp {^\s+\S+\s+\S+\s*\(\);\s*$} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}

copy_without_physical_cells $top_netlist $out/${name}_top.v
read_verilog $out/${name}_top.v
if {$model eq "flat"} {
  copy_without_physical_cells $channel_netlist $out/${name}_channel.v
  read_verilog $out/${name}_channel.v
}
if {[catch {link_design zander_hist} message]} {
  fail "link of zander_hist: $message"
}

set channels [get_cells -quiet -filter "ref_name == hist_channel" *]
if {![llength $channels]} {
  fail "the top netlist has no hist_channel instance"
}
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
    lappend black_boxes "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] instances have neither a netlist nor a Liberty cell: [lrange $black_boxes 0 4]"
}
puts "linked zander_hist: [llength $channels] channel copies, [llength [get_cells -hierarchical *]] instances"
summary channels [llength $channels]

# Parasitics
# The channel's SPEF names its nets from the channel's top, so each copy reads it under its own
# instance path. Brackets in that path are escaped, since they belong to the name.
read_spef $top_spef
if {$model eq "flat"} {
  foreach inst $channels {
    set path [string map {[ \\[ ] \\]} [get_full_name $inst]]
    read_spef -path $path $channel_spef
    puts "read $channel_spef for $path"
  }
}

# Annotation
# Drivers whose net reaches no load (clock tree dummy loads, tie cells and unused inputs) have no
# SPEF net. Every other driver must be annotated in full.
set annotation $out/${name}_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] \
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no annotation counts in $annotation"
}

set loaded {}
foreach line [split $text "\n"] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Found *" $pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set port [get_ports -quiet $pin_name]
    if {$port ne ""} {
      set pin [sta::get_port_pin $port]
    }
  }
  if {$pin eq ""} {
    fail "unannotated driver $pin_name not found in the netlist"
  }
  set loads 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $pins finish
  if {$loads} {
    lappend loaded $pin_name
  }
}
summary unannotated $unannotated
summary unannotated_with_loads [llength $loaded]
summary partially_annotated $partial
puts "annotation: $unannotated drivers without parasitics, [llength $loaded] of them with loads; $partial partially annotated"
if {[llength $loaded] || $partial} {
  fail "parasitics incomplete: [llength $loaded] driven nets unannotated (first [lrange $loaded 0 4]), $partial partially annotated, see $annotation"
}

# Constraints
# The top's SDC alone. The channel's own file only budgets its ports, which are no ports here,
# and holds scan_en low, which the top's case analysis does through the netlist.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  summary reference_pin [string map {" " _} $key]
}

# Reports
set report $out/$name.rpt
set kind [expr {$check eq "max" ? "setup" : "hold"}]
report_worst_slack -$check -digits 1 > $report
report_tns -$check -digits 1 >> $report

set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
summary worst $worst
summary tns $tns

proc path_line {path_end} {
  set start [[[$path_end path] start_path] pin]
  return [format "%.1f %s %s" [sta::time_sta_ui [$path_end slack]] [get_full_name $start] \
    [get_full_name [$path_end pin]]]
}

set report_options {-format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
sta::parse_report_path_options report_checks report_options full 0

# Path groups
# Paths into a channel pass one of its input pins, paths out of it one of its output pins. A
# channel's own paths start and end on its cells. Every copy is searched, since each has its own
# clock arrival and its own neighbours.
set channel_inputs {}
set channel_outputs {}
foreach inst $channels {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input"} {
      lappend channel_inputs $pin
    } else {
      lappend channel_outputs $pin
    }
  }
}

# A view's input pins end their paths, so there they are -to points.
set into [expr {$model eq "flat" ? "-through" : "-to"}]
set groups [list all 5 {} into_channel 5 [list $into $channel_inputs] \
  out_of_channel 5 [list -through $channel_outputs]]
if {$model eq "flat"} {
  foreach inst $channels {
    set cells [get_cells "[string map {[ \\[ ] \\]} [get_full_name $inst]]/*"]
    lappend groups "inside_[get_full_name $inst]" 1 [list -from $cells -to $cells]
  }
}
foreach {group count options} $groups {
  set started [clock seconds]
  set path_ends [lrange [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack {*}$options] 0 [expr {$count - 1}]]
  set handle [open $report a]
  puts $handle "\n==== $group: [llength $path_ends] worst $kind paths"
  close $handle
  if {![llength $path_ends]} {
    summary "path_$group" none
    continue
  }
  foreach path_end $path_ends {
    summary "path_$group" [path_line $path_end]
  }
  sta::redirect_file_append_begin $report
  sta::report_path_ends $path_ends
  sta::redirect_file_end
  puts "$group: [expr {[clock seconds] - $started}] s"
}

# Channel pin groups, copy by copy
# Setup and hold both, since each corner's view serves both checks at the top. Only paths
# between registers count: the port budgets count from the register clock pin nearest the mean
# arrival, and the mean takes in the channels' registers in the flat run and not in the views
# run (run 26: 10.9 ps apart on channel 0's scan inputs from the scan_in ports).
set group_starts [all_registers -clock_pins]
set group_ends [all_registers -data_pins]
if {$model eq "views"} {
  foreach inst $channels {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[string match */core_clk [get_full_name $pin]]} {
        lappend group_starts $pin
      } else {
        lappend group_ends $pin
      }
    }
  }
}
set pin_groups {
  ingress {ts_*} settings {rate_*} reset {rst_n} statistics_in {stat_snap stat_sel*}
  scan_in {scan_en scan_in*} statistics_out {stat_data*} records {rec_*} ready {ready}
  scan_out {scan_out*}
}
set started [clock seconds]
foreach inst $channels {
  set copy [get_full_name $inst]
  set path [string map {[ \\[ ] \\]} $copy]
  foreach {group patterns} $pin_groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $path/$pattern]
    }
    if {![llength $pins]} {
      fail "no pins $patterns on $copy"
    }
    set input [expr {[get_property [lindex $pins 0] direction] eq "input"}]
    if {$input} {
      set through [expr {$model eq "views" ? "-to" : "-through"}]
      set options [list -from $group_starts $through $pins]
    } else {
      set options [list -through $pins -to $group_ends]
    }
    foreach group_check {max min} {
      set path_ends [find_timing_paths -path_delay $group_check {*}$options -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
      if {[llength $path_ends]} {
        set slack [format %.1f [sta::time_sta_ui [[lindex $path_ends 0] slack]]]
      } else {
        set slack none
      }
      summary "group_$group_check" "$copy $group $slack"
    }
  }
}
puts "pin groups: [expr {[clock seconds] - $started}] s"

# Clock tree over both levels
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report

# Skew in one analysis
# report_clock_latency above takes its earliest register with the early derates and its latest
# with the late ones, so its skew holds the derates' spread too, which setup and hold already
# count against the slack. Skew here is the spread of the registers' arrivals in one analysis:
# each early derate of the grade constraints is set to its late value, so that every register's
# arrival has the delays of its latest arrival, and the latency is reported again under a line
# of its own. Insertion is the latest arrival in both reports.
set handle [open constraints/grade.sdc]
set grade [read $handle]
close $handle
set derates 0
foreach line [split $grade \n] {
  if {[regsub {^\s*set_timing_derate\s+-late\s+} $line {set_timing_derate -early } early]} {
    eval $early
    incr derates
  }
}
if {!$derates} {
  error "no late derate in constraints/grade.sdc"
}
set handle [open $report a]
puts $handle "one-analysis clock latency: early derates set to the late ones ($derates settings)"
close $handle
report_clock_latency -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Only the flat run is judged. The views run is there to compare with.
puts [format "%s %s: worst %s slack %.1f ps, TNS %.1f ps" $model $corner $kind $worst $tns]
summary done 1
if {$model eq "flat" && $worst < 0} {
  fail [format "flat %s worst %s slack %.1f ps is negative" $corner $kind $worst]
}
