# Transition ECO analysis of the routed top, in a session of its own, for the finish stage
#
# The routed database is extracted here and read back at SS, where transitions are longest, and
# every pin over the ECO's tighter limit in the sign-off func constraints is listed with its
# driver in SLEW_ECO_LIST. The finish stage swaps those drivers to their SLVT twins. Extraction
# stays out of the finish stage's own session, since there it changed the database (channel,
# run 15).

source flow/zander_hist/libraries.tcl
set_thread_count 4

# The routing ECO stage names its own database, SPEF and report; the finish stage takes these.
proc eco_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
read_db [eco_setting SLEW_ECO_ODB $top_build/stages/10_detail_route.odb]
read_corner SS

set spef [eco_setting SLEW_ECO_SPEF $top_build/stages/10_slew_eco.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/zander_hist.sdc
set limit $::env(SLEW_ECO_LIMIT)
set_max_transition $limit [current_design]

# The report goes to a file, since the command prints it and returns nothing.
set report_file [eco_setting SLEW_ECO_REPORT $top_build/stages/10_slew_eco.rpt]
report_check_types -max_slew -violators > $report_file
set handle [open $report_file]
set report [read $handle]
close $handle
set pins {}
foreach line [split $report \n] {
  if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
    lappend pins $pin
  }
}
set pins [lsort -unique $pins]
puts "slew ECO: [llength $pins] pins over $limit ps"
set handle [open $::env(SLEW_ECO_LIST) w]
foreach pin $pins {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set slew [get_property [get_pins $pin] slew_max]
    puts $handle [list [get_full_name [get_cells -of_objects $driver]] $pin [format %.1f $slew]]
  }
}
close $handle

# Clock path pins
# The SDC holds clock paths to 50 ps, which the limit above does not apply. The driver of every
# clock network pin over 45 ps goes on the list too. After run 31's tree, the far delay buffers
# on channel 4's east spur read 47.6 to 50.4 ps at SS, nearly all of it in the wire: the SLVT
# twin of its BUFx16f brought them to 45.9 to 48.7 ps (probe on the routed database).
source flow/common/clock_network.tcl
set clock_limit 45.0
set clock_listed 0
set handle [open $::env(SLEW_ECO_LIST) a]
foreach pin [dict values [clock_network_pins]] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_limit || [$pin is_top_level_port]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    puts $handle [list [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin] [format %.1f $slew]]
    incr clock_listed
  }
}
close $handle
puts "slew ECO: $clock_listed clock path pins over $clock_limit ps"

# Channel pin balance
# The clock tree stage balances the channel pins on global routes whose estimate credits the tree
# wire's width, which the extraction does not. Extracted, run 31's even channel pins came 17 to 20
# ps after the odd ones (339.5 to 359.4 ps at SS), each behind one BUFx4 delay buffer, and flat
# timing put the latest register at 604.3 ps and the skew at 102.2 ps, over 600 and 100. The delay
# buffers ahead of each channel pin more than 10 ps after the earliest go on the list for their
# SLVT twins, which brought those pins to 347.8 to 351.2 ps on that database (probe).
set pin_arrivals {}
foreach cell [get_cells -filter "ref_name == hist_channel" *] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == core_clk"]
  dict set pin_arrivals [get_full_name $pin] [list $pin [get_property $pin arrival_max_rise]]
}
if {[dict size $pin_arrivals] != 8} {
  error "pin balance: [dict size $pin_arrivals] channel clock pins, expected 8"
}
set earliest [tcl::mathfunc::min {*}[lmap {name value} $pin_arrivals {lindex $value 1}]]
set balance_listed 0
set handle [open $::env(SLEW_ECO_LIST) a]
dict for {name value} $pin_arrivals {
  lassign $value pin arrival
  if {$arrival - $earliest <= 10.0} {
    continue
  }
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![string match clkbuf_delay_* [get_full_name $cell]]} {
      break
    }
    puts $handle [list [get_full_name $cell] $name balance]
    puts [format "pin balance: %s at %.1f ps, %.1f ps after the earliest, %s listed" $name $arrival \
      [expr {$arrival - $earliest}] [get_full_name $cell]]
    incr balance_listed
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}
close $handle
puts "pin balance: $balance_listed delay buffers listed"

# Setup misses
# The cells of each path that misses setup at SS go to SLVT as well: run 18 missed by 4.0 ps on
# the statistics select, whose chain of repeaters global route's electrical repair had lengthened.
# The report goes to a file, and its data path lines give each cell with the pin it drives.
set setup_file $top_build/stages/10_setup_eco.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1 \
  -format full -digits 1 > $setup_file
set handle [open $setup_file]
set report [read $handle]
close $handle
set cells {}
foreach line [split $report \n] {
  if {[regexp {^\s+[-\d.]+\s+[-\d.]+\s+[\^v]\s+(\S+)/(Y|QN|Q|CON|SN)\s+\((\S+_ASAP7_75t_L)\)\s*$} $line -> cell pin master]} {
    dict set cells $cell $pin
  }
}
set handle [open $::env(SLEW_ECO_LIST) a]
dict for {cell pin} $cells {
  puts $handle [list $cell $cell/$pin setup]
}
close $handle
puts "setup ECO: [dict size $cells] cells on paths that miss setup"
