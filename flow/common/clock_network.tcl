# Pins of the clock network, traced through the linked netlist (OpenSTA commands, in sta or
# OpenROAD)
#
# From each clock's source through buffers, inverters and clock gates (CLK to GCLK) to the clock
# pins of registers, register files and channels. Every pin on the way counts: the drivers'
# outputs and every load's input. Returns a dict of pin names to pin objects, in the order found.

proc clock_network_pins {} {
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue $source
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set name [get_full_name $driver]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name $driver
    # A dummy load of the tree builder drives nothing; its input counts like any other.
    set loads {}
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && [$other is_leaf]} {
        lappend loads $other
      }
    }
    $connected finish
    foreach load $loads {
      set load_name [get_full_name $load]
      if {[dict exists $seen $load_name]} {
        continue
      }
      dict set seen $load_name $load
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      set pin_name [get_property $load lib_pin_name]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[regexp {^ICG} $master] && $pin_name eq "CLK"} {
        lappend queue [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
      }
    }
  }
  return $seen
}
