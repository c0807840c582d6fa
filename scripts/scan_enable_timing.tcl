# Settling time of scan_en and test_mode at SS, flat over both levels
#
# Sign-off holds both ports constant in each mode, and the flow drops the setup of scan_en, so
# nothing else times them. Here both are released, switch at the clock's edge at the port, and
# each pin they reach is timed against its own clock at the shift mode's 100 MHz. A pin's
# settling time is its arrival from the port plus its setup less its clock's arrival, which is
# how long before a capture edge at the clock port the tester must have the port stable.

set out $::env(SCAN_OUT)
set top_netlist $::env(SCAN_TOP_NETLIST)
set top_spef $::env(SCAN_TOP_SPEF)
set channel_netlist $::env(SCAN_CHANNEL_NETLIST)
set channel_spef $::env(SCAN_CHANNEL_SPEF)
set shift_sdc $::env(SCAN_SHIFT_SDC)

set summary_file $out/scan_enable.summary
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

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Inputs
set inputs [list $top_netlist $top_spef $channel_netlist $channel_spef $shift_sdc \
  constraints/grade.sdc build/grade/fakeregfile_128x64.lib]
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Libraries at SS
source flow/zander_hist/libraries.tcl
suppress_msg 1212
foreach file [kit_libraries SS] {
  read_liberty $file
}
read_liberty build/grade/fakeregfile_128x64.lib

# Netlists
# Filler and tap cells have no pins and no Liberty view, so the run-time copies leave them out.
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

copy_without_physical_cells $top_netlist $out/top.v
copy_without_physical_cells $channel_netlist $out/channel.v
read_verilog $out/top.v
read_verilog $out/channel.v
if {[catch {link_design zander_hist} message]} {
  fail "link of zander_hist: $message"
}

set channels [get_cells -quiet -filter "ref_name == hist_channel" *]
if {![llength $channels]} {
  fail "the top netlist has no hist_channel instance"
}

# Every leaf needs a Liberty cell. The scan flops and clock gates are collected on the way.
set black_boxes {}
set enable_pins {}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} {
    continue
  }
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    lappend black_boxes "[get_full_name $inst] ([get_property $inst ref_name])"
    continue
  }
  switch -glob [$cell name] {
    SDF* {set kind scan_flop}
    ICG* {set kind clock_gate}
    default {continue}
  }
  set pin [$inst find_pin SE]
  if {$pin eq "NULL"} {
    fail "[get_full_name $inst] ([get_name $cell]) has no SE pin"
  }
  dict set enable_pins [get_full_name $pin] $kind
}
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] instances have neither a netlist nor a Liberty cell: [lrange $black_boxes 0 4]"
}
set scan_flops [llength [lsearch -all [dict values $enable_pins] scan_flop]]
set clock_gates [llength [lsearch -all [dict values $enable_pins] clock_gate]]
puts "linked zander_hist: [llength $channels] channel copies, $scan_flops scan flops, $clock_gates clock gates"
summary channels [llength $channels]
summary scan_flops $scan_flops
summary clock_gates $clock_gates
if {!$scan_flops || !$clock_gates} {
  fail "found $scan_flops scan flops and $clock_gates clock gates"
}

# Parasitics
# Each channel copy reads the channel's SPEF under its own instance path.
read_spef $top_spef
foreach inst $channels {
  read_spef -path [escaped [get_full_name $inst]] $channel_spef
}

# Annotation
# Drivers whose net reaches no load have no SPEF net. Every other driver must be annotated.
set annotation $out/annotation.txt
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
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend loaded $pin_name
      break
    }
  }
  $pins finish
}
summary unannotated_with_loads [llength $loaded]
summary partially_annotated $partial
if {[llength $loaded] || $partial} {
  fail "parasitics incomplete: [llength $loaded] driven nets unannotated (first [lrange $loaded 0 4]), $partial partially annotated, see $annotation"
}

# Constraints
# The shift mode's clocks, uncertainty, derates, drivers and loads. Its case analysis and port
# budgets are left out, because the sdc.tcl wrapper can't replace an input delay that has a
# reference pin.
set handle [open $shift_sdc]
set shift [read $handle]
close $handle
set kept 0
foreach line [split $shift \n] {
  if {[regexp {^\s*(create_clock|set_clock_uncertainty|set_driving_cell|set_load|source constraints/grade\.sdc)\M} $line]} {
    eval $line
    incr kept
  }
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
if {[lsort $clocks] ne {HCLK core_clk}} {
  fail "$shift_sdc made clocks {$clocks}, not core_clk and HCLK"
}
summary shift_constraints $kept
set_propagated_clock [all_clocks]

# Test ports
# Both ports switch at the clock's edge at its port. Every pin is timed against its own clock
# only, so the crossings between the two are false.
set test_ports [get_ports {scan_en test_mode}]
set_input_delay 0 -clock core_clk $test_ports
set_input_delay 0 -clock HCLK -add_delay $test_ports
set_false_path -from [get_clocks core_clk] -to [get_clocks HCLK]
set_false_path -from [get_clocks HCLK] -to [get_clocks core_clk]

# Settling per pin
# Slack plus settling time is the capture edge less the setup uncertainty (9,970 ps here) on
# every pin, as long as no other exception and no clock reconvergence pessimism applies. The
# spread of that sum is checked per clock, so that the slacks can stand for the settling times.
set report $out/scan_enable.rpt
file delete -force $report
set report_options {-format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
sta::parse_report_path_options report_checks report_options full 0

foreach port {scan_en test_mode} {
  set started [clock seconds]
  set path_ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set settling {}
  set worst ""
  set offsets {}
  foreach path_end $path_ends {
    set pin [get_full_name [$path_end pin]]
    if {[dict exists $settling $pin]} {
      continue
    }
    set path [$path_end path]
    set arrival [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
    set setup [$path_end margin]
    set clock_arrival [$path_end target_clk_delay]
    set settle [sta::time_sta_ui [expr {$arrival + $setup - $clock_arrival}]]
    set slack [sta::time_sta_ui [$path_end slack]]
    set clock [get_name [[$path_end target_clk_edge] clock]]
    dict lappend offsets $clock [expr {$slack + $settle}]
    set ref [get_property [[$path_end pin] instance] ref_name]
    dict set settling $pin [list $settle $slack [sta::time_sta_ui $arrival] [sta::time_sta_ui $setup] \
      [sta::time_sta_ui $clock_arrival] $clock $ref]
    if {$worst eq "" || $settle > [lindex $worst 0]} {
      set worst [list $settle $path_end $pin $slack $clock]
    }
  }

  set handle [open $out/${port}_pins.txt w]
  puts $handle "# settling slack arrival setup clock_arrival clock cell kind pin (ps)"
  set counts {scan_flop 0 clock_gate 0 other 0}
  dict for {pin values} $settling {
    set kind other
    if {[dict exists $enable_pins $pin]} {
      set kind [dict get $enable_pins $pin]
    }
    dict incr counts $kind
    puts $handle [format "%.1f %.1f %.1f %.1f %.1f %s %s %s %s" {*}[lrange $values 0 4] \
      {*}[lrange $values 5 6] $kind $pin]
  }
  close $handle

  puts "$port: [dict size $settling] pins in [expr {[clock seconds] - $started}] s ($counts)"
  summary ${port}_pins [dict size $settling]
  dict for {kind count} $counts {
    summary ${port}_$kind $count
  }
  if {![dict size $settling]} {
    fail "$port reaches no timed pin"
  }

  # Slack plus settling per clock
  dict for {clock values} $offsets {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    summary ${port}_offset [format "%s %.1f %.1f" $clock $low $high]
    if {$high - $low > 0.1} {
      fail [format "%s: slack plus settling runs from %.1f to %.1f ps on %s pins" $port $low $high $clock]
    }
  }

  lassign $worst settle path_end pin slack clock
  summary ${port}_worst [format "%.1f %.1f %s %s" $settle $slack $clock $pin]
  set handle [open $report a]
  puts $handle [format "\n==== %s: settling %.1f ps at %s (%s), slack %.1f ps" $port $settle $pin $clock $slack]
  close $handle
  sta::redirect_file_append_begin $report
  sta::report_path_ends [list $path_end]
  sta::redirect_file_end
  puts [format "%s: settling %.1f ps at %s (%s), slack %.1f ps" $port $settle $pin $clock $slack]

  # Every scan enable and clock gate test pin must be reached by scan_en
  if {$port eq "scan_en"} {
    set unreached {}
    set by_copy {}
    set channel_names {}
    foreach inst $channels {
      lappend channel_names [get_full_name $inst]
    }
    foreach pin [dict keys $enable_pins] {
      if {![dict exists $settling $pin]} {
        lappend unreached $pin
        set copy [lindex [split $pin /] 0]
        dict incr by_copy [expr {$copy in $channel_names ? $copy : "the top"}]
      }
    }
    summary scan_en_unreached [llength $unreached]
    if {[llength $unreached]} {
      set handle [open $out/scan_en_unreached.txt w]
      puts $handle [join $unreached \n]
      close $handle
      set places {}
      dict for {copy count} $by_copy {
        lappend places "$count in $copy"
      }
      fail "[llength $unreached] of [dict size $enable_pins] SE pins unreached by scan_en ([join $places {, }]), first [join [lrange $unreached 0 2] {, }]"
    }
  }
}

summary done 1
