# Port slacks behind a level's timing view, with and without the grade

# write_timing_model sets the SDC's derates aside and takes every port at zero slew, so its
# check arcs hold the bare margins inside the level (channel of run 25: 44.7 ps of SS setup lost
# at a channel input against flat timing). The slacks below, taken at the view's own clock once
# bare and then with the grade over a grid of clock and data slews, let scripts/view_liberty.py
# rewrite every check and clock-to-output arc as flat timing would see it.

proc view_arc_slacks {clock_name grade_sdc clock_slews data_slews out_file} {
  set clock [get_clocks $clock_name]
  if {$clock eq ""} {
    error "view arcs: no clock $clock_name"
  }
  set clock_ports [get_ports $clock_name]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] < 0} {
      lappend data_inputs $port
    }
  }
  set outputs [all_outputs]

  # Ports at the clock edge, no outside load
  unset_input_delay $data_inputs
  unset_output_delay $outputs
  set_input_delay 0 -clock $clock_name $data_inputs
  set_output_delay 0 -clock $clock_name $outputs
  set_load 0 $outputs

  set handle [open $out_file w]
  puts $handle "# kind grade clock_slew data_slew port slack_max_rise slack_max_fall slack_min_rise slack_min_fall"

  # Bare, as the model writer sees the level
  unset_timing_derate
  set_input_transition 0 [concat $clock_ports $data_inputs]
  view_arc_rows $handle bare 0 0 $data_inputs $outputs

  # Grade over the slew grid
  source $grade_sdc
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
      set_input_transition $data_slew $data_inputs
      view_arc_rows $handle grade $clock_slew $data_slew $data_inputs $outputs
    }
  }
  close $handle
  unset_timing_derate
}

proc view_arc_rows {handle grade clock_slew data_slew data_inputs outputs} {
  foreach {kind ports} [list input $data_inputs output $outputs] {
    foreach port $ports {
      set row [list $kind $grade $clock_slew $data_slew [get_full_name $port]]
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
