# Clock path slew of one level in one mode at one corner, on the sign-off run's netlist and
# parasitics (sta session of its own, one corner loaded)
#
# Every pin of the clock network, traced here through the netlist, is held to the clock path
# limit of the grade's transitions (set_max_transition -clock_path, 50 ps), which every mode's SDC
# reads. The run lists the pins over it, the number of pins judged and the worst of them, in lines
# that start with "clock path slew:". Data pins are left to the sign-off electrical check.

set level $::env(CPS_LEVEL)
set corner $::env(CPS_CORNER)
set netlist $::env(CPS_NETLIST)
set spef $::env(CPS_SPEF)
set sdc $::env(CPS_SDC)
set out $::env(CPS_OUT)
file mkdir $out

proc fail {message} {
  puts "clock path slew: FAIL $message"
  exit 1
}

# Libraries of the one corner: both Vt flavours of the kit, the register file, and at the top
# the channel's view, as the sign-off configuration names them
source flow/zander_hist/libraries.tcl
set libraries [kit_libraries $corner]
lappend libraries build/grade/fakeregfile_128x64.lib
if {$level eq "zander_hist"} {
  lappend libraries build/hist_channel/views/hist_channel_[string tolower $corner].lib
}
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
suppress_msg 1212
foreach file $libraries {
  read_liberty $file
}

# Netlist and parasitics
read_verilog $netlist
if {[catch {link_design $level} message]} {
  fail "link of $level: $message"
}
read_spef $spef
set annotation $out/annotation.txt
report_parasitic_annotation > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] \
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no annotation counts in $annotation"
}
puts "clock path slew: annotation $unannotated drivers without parasitics, $partial partially annotated"

# Constraints, with the tree built and its clocks propagated
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The clock path limit, from the grade's transitions that every mode's SDC reads
set handle [open constraints/grade.sdc]
set grade [read $handle]
close $handle
if {![regexp -line {^set_max_transition -clock_path ([\d.]+) \[all_clocks\]$} $grade -> limit]} {
  fail "no clock path limit in constraints/grade.sdc"
}
# A self-test may hold the pins to a tighter limit, never a looser one.
if {[info exists ::env(CPS_TIGHTER)] && $::env(CPS_TIGHTER) ne ""} {
  if {$::env(CPS_TIGHTER) >= $limit} {
    fail "a limit of $::env(CPS_TIGHTER) ps is not under the SDC's $limit ps"
  }
  set limit $::env(CPS_TIGHTER)
  puts "clock path slew: self-test limit $limit ps"
}

# Clock network pins (flow/common/clock_network.tcl)
source flow/common/clock_network.tcl
set seen [clock_network_pins]
if {![dict size $seen]} {
  fail "no clock source"
}
set network [dict values $seen]

# Every clock pin of a register, register file or channel must be on the traced network.
set unreached {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $seen [get_full_name $pin]]} {
    lappend unreached [get_full_name $pin]
  }
}
if {[llength $unreached]} {
  fail "[llength $unreached] register clock pins off the traced clock network, first [lrange $unreached 0 4]"
}
puts "clock path slew: [llength [all_registers -clock_pins]] register clock pins on the clock network"

# Slews
set clock_pins {}
set over {}
foreach pin $network {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double -strict $slew]} {
    fail "no slew at [get_full_name $pin]"
  }
  lappend clock_pins [list [get_full_name $pin] $slew]
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
set clock_pins [lsort -real -decreasing -index 1 $clock_pins]
set over [lsort -real -decreasing -index 1 $over]
set handle [open $out/clock_pins.txt w]
foreach row $clock_pins {
  puts $handle [format "%s %.2f" {*}$row]
}
close $handle
lassign [lindex $clock_pins 0] worst_pin worst_slew

puts [format "clock path slew: %d clock path pins, worst %s %.2f ps" [llength $clock_pins] $worst_pin $worst_slew]
foreach row $over {
  lassign $row pin slew
  puts [format "clock path slew: over %s %.2f ps (at most %.2f)" $pin $slew $limit]
}
puts [format "clock path slew: %d pins over" [llength $over]]
