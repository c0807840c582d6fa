# Port slacks behind a level's timing view, with and without the grade

# write_timing_model sets the SDC's derates aside and takes every port at zero slew, so its
# check arcs hold the bare margins inside the level (channel of run 25: 44.7 ps of SS setup lost
# at a channel input against flat timing). The slacks below, taken at the view's own clock once
# bare and then with the grade over a grid of clock and data slews, let scripts/view_liberty.py
# rewrite every check and clock-to-output arc as flat timing would see it.

# The ports of each clock are those whose arcs in the raw view name it as related pin. Each clock
# is timed alone, with the paths to and from the other clocks set false, because the crossing
# bounds between clocks would otherwise set the slack of a port that reaches both (scan_en).
proc view_arc_slacks {raw_lib grade_sdc clock_slews data_slews out_file} {
  set related [view_related_pins $raw_lib]
  set clock_names [lsort -unique [concat {*}[dict values $related]]]
  if {![llength $clock_names]} {
    error "view arcs: no related pin in $raw_lib"
  }
  foreach clock_name $clock_names {
    if {[get_clocks -quiet $clock_name] eq "" || [get_ports -quiet $clock_name] eq ""} {
      error "view arcs: related pin $clock_name of $raw_lib is not a clock port"
    }
  }
  set clock_ports [get_ports $clock_names]
  set all_data_inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] < 0} {
      lappend all_data_inputs $port
    }
  }

  set handle [open $out_file w]
  puts $handle "# kind grade clock clock_slew data_slew port slack_max_rise slack_max_fall slack_min_rise slack_min_fall"
  foreach clock_name $clock_names {
    set clock_port [get_ports $clock_name]
    set data_inputs {}
    foreach port $all_data_inputs {
      if {$clock_name in [view_port_clocks $related $port]} {
        lappend data_inputs $port
      }
    }
    set outputs {}
    foreach port [all_outputs] {
      if {$clock_name in [view_port_clocks $related $port]} {
        lappend outputs $port
      }
    }
    foreach other $clock_names {
      if {$other ne $clock_name} {
        set_false_path -from [get_clocks $clock_name] -to [get_clocks $other]
        set_false_path -from [get_clocks $other] -to [get_clocks $clock_name]
      }
    }

    # Ports at the clock edge, no outside load
    unset_input_delay $all_data_inputs
    unset_output_delay [all_outputs]
    if {[llength $data_inputs]} {
      set_input_delay 0 -clock $clock_name $data_inputs
    }
    if {[llength $outputs]} {
      set_output_delay 0 -clock $clock_name $outputs
    }
    set_load 0 [all_outputs]

    # Bare, as the model writer sees the level
    unset_timing_derate
    set_input_transition 0 [concat $clock_port $data_inputs]
    view_arc_rows $handle bare $clock_name 0 0 $data_inputs $outputs

    # Grade over the slew grid
    source $grade_sdc
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_port
      foreach data_slew $data_slews {
        if {[llength $data_inputs]} {
          set_input_transition $data_slew $data_inputs
        }
        view_arc_rows $handle grade $clock_name $clock_slew $data_slew $data_inputs $outputs
      }
    }
    unset_timing_derate
  }
  close $handle
}

proc view_related_pins {lib_file} {
  set related [dict create]
  set pin ""
  set handle [open $lib_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> clock_name]} {
      if {![dict exists $related $pin] || $clock_name ni [dict get $related $pin]} {
        dict lappend related $pin [string trim $clock_name]
      }
    }
  }
  close $handle
  return $related
}

proc view_port_clocks {related port} {
  set name [get_full_name $port]
  if {[dict exists $related $name]} {
    return [dict get $related $name]
  }
  return {}
}

proc view_arc_rows {handle grade clock_name clock_slew data_slew data_inputs outputs} {
  foreach {kind ports} [list input $data_inputs output $outputs] {
    foreach port $ports {
      set row [list $kind $grade $clock_name $clock_slew $data_slew [get_full_name $port]]
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set slack [get_property $port $property]
        if {$slack eq "" || [string match -nocase "*inf*" $slack]} {
          lappend row -
        } else {
          lappend row [format %.4f $slack]
        }
      }
      puts $handle [join $row " "]
    }
  }
}
