# Hand-off abstract and timing view of one routed level at one corner

source flow/zander_hist/libraries.tcl
set_thread_count 4

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set odb $::env(VIEW_ODB)
set out $::env(VIEW_OUT)
set work $::env(VIEW_WORK)
file mkdir $out $work

foreach file [list $odb $::env(VIEW_GRADE_LIB) constraints/$level.sdc] {
  if {![file exists $file]} {
    error "views: $file is missing"
  }
}

read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "views: $odb holds [$block getName], not $level"
}

# Libraries
# One corner a session, or every view gets the slow clock-to-output. The top also reads the
# channel's view at the same corner, which this target wrote just before.
source $platform_dir/liberty_suppressions.tcl
foreach file [kit_libraries $corner] {
  read_liberty $file
}
if {$level eq "zander_hist"} {
  set channel_lib $::env(VIEW_CHANNEL_LIB)
  if {![file exists $channel_lib]} {
    error "views: $channel_lib is missing"
  }
  read_liberty $channel_lib
}
read_liberty $::env(VIEW_GRADE_LIB)

# Constraints for the view
# The driving cell on core_clk would be counted into every arc, and case analysis would drop
# the scan arcs, so both are left out of a run-time copy of the level's func constraints. The
# top's port delays and delay bounds are left out too. The delays hang on reference pins, which
# the sign-off SDC helper can't replace on a port of both clocks (scan_en), and the port slacks
# below set their own and time each clock alone. The model writer ignores the bound on
# core_rst_n, so its setup slack is taken as a plain core_clk input's to match.
set dropped {set_driving_cell|set_case_analysis}
if {$level eq "zander_hist"} {
  append dropped {|set_input_delay|set_output_delay|set_max_delay}
}
set source_file [open constraints/$level.sdc]
set view_sdc $work/${level}_view_[string tolower $corner].sdc
set copy_file [open $view_sdc w]
set command ""
while {[gets $source_file line] >= 0} {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {![regexp "^\\s*($dropped)\\M" $command]} {
    puts -nonewline $copy_file $command
  }
  set command ""
}
close $source_file
close $copy_file

# Routed database only
# A hand-off view is never estimated, so a database without wires or without a clock tree stops here.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "views: $odb has no routed wires"
}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    error "views: core_clk of $odb reaches a register without a clock tree"
  }
}

# The port budgets count from the mean register arrival, which needs the built tree.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# The model writer sets the derates aside in any case.
unset_timing_derate

# Parasitics, the kit's one set of extraction rules
# They go through a SPEF file: read straight from extract_parasitics in the same session, the
# channel's view put its registers' clock 28 to 37 ps and its clock-to-output up to 93 ps early
# against a view written from the same extraction read back from SPEF (channel of run 15).
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $work/${level}_view_[string tolower $corner].spef
write_spef $spef_file
read_spef $spef_file

# Timing view
# The model writer drops the grade, so each view is rewritten from the port slacks with the grade
# set, as the top's own flow reads the channel's and a die would read the top's.
set lib_name ${level}_[string tolower $corner]
write_timing_model -library_name $lib_name $work/${lib_name}_bare.lib
source flow/common/view_arcs.tcl
view_arc_slacks $work/${lib_name}_bare.lib constraints/grade.sdc {5 25 50} {5 30 80} $work/${lib_name}_slacks.txt
exec python3 scripts/view_liberty.py --raw $work/${lib_name}_bare.lib --slacks $work/${lib_name}_slacks.txt \
  --grade constraints/grade.sdc --side [expr {$corner eq "FF" ? "early" : "late"}] \
  --out $out/$lib_name.lib --report $work/${lib_name}_rewrite.txt >@stdout 2>@stderr

# Abstract, once
if {$corner eq "SS" && $level ne "zander_hist"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# Top abstract with the M9 straps as supply pins
# The top's abstract of run 13 gave VDD and VSS one M9 shape each, at the north-east corner, and
# the die needs every strap to place its bumps against. The pins' M9 shapes are therefore replaced
# by the nets' M9 special wires. The raw abstract stays in the work folder, and a top without M9
# straps on either net stops here, so no abstract without them reaches the views.
if {$corner eq "SS" && $level eq "zander_hist"} {
  set straps [dict create]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set boxes {}
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
            lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    }
    if {![llength $boxes]} {
      error "views: $odb has no M9 strap on $name"
    }
    dict set straps $name [lsort -integer -index 0 [lsort -unique $boxes]]
  }

  set raw_lef $work/$level.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set handle [open $raw_lef]
  set lines [split [read -nonewline $handle] \n]
  close $handle

  set dbu [$block getDbUnitsPerMicron]
  proc lef_rect {box dbu} {
    set microns {}
    foreach value $box {
      lappend microns [regsub {\.0$} [expr {$value / double($dbu)}] ""]
    }
    return "RECT  $microns ;"
  }

  # The M9 obstruction is cut back to the gaps between the straps. Left whole it would cover the
  # pins, and a die tool could flag its V9 vias on the straps as shorts to the block. The gaps
  # stay obstructed, so the die still routes nothing on M9 across the block.
  set lef {}
  set pin ""
  set section ""
  set layer ""
  set written {}
  set obstruction_pieces 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]

    # Supply pins
    if {$section eq "" && $key eq "PIN"} {
      set pin [lindex $words 1]
    } elseif {[dict exists $straps $pin]} {
      if {$key eq "PORT"} {
        set section PORT
        set port [list $line]
        set layer ""
        set kept 0
        continue
      }
      if {$section eq "PORT"} {
        if {$key eq "END"} {
          if {$kept} {
            lappend lef {*}$port $line
          }
          set section ""
        } elseif {$key eq "LAYER"} {
          set layer [lindex $words 1]
          if {$layer ne "M9"} {
            lappend port $line
          }
        } elseif {$layer ne "M9"} {
          lappend port $line
          set kept 1
        }
        continue
      }
      if {$key eq "END" && [lindex $words 1] eq $pin} {
        lappend lef "    PORT" "      LAYER M9 ;"
        foreach box [dict get $straps $pin] {
          lappend lef "        [lef_rect $box $dbu]"
        }
        lappend lef "    END"
        dict set written $pin [llength [dict get $straps $pin]]
        set pin ""
      }
    }

    # Obstructions
    if {$key eq "OBS"} {
      set section OBS
      set layer ""
    } elseif {$section eq "OBS"} {
      if {$key eq "END"} {
        set section ""
      } elseif {$key eq "LAYER"} {
        set layer [lindex $words 1]
      } elseif {$layer eq "M9" && [regexp {^\s*RECT\s+([-.\d]+)\s+([-.\d]+)\s+([-.\d]+)\s+([-.\d]+)\s*;} $line -> x0 y0 x1 y1]} {
        set pieces [list [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
          [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]]
        foreach strap [concat {*}[dict values $straps]] {
          lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
          set remaining {}
          foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$strap_x0 >= $x1 || $strap_x1 <= $x0 || $strap_y0 >= $y1 || $strap_y1 <= $y0} {
              lappend remaining $piece
              continue
            }
            if {$x0 < $strap_x0} {
              lappend remaining [list $x0 $y0 $strap_x0 $y1]
            }
            if {$strap_x1 < $x1} {
              lappend remaining [list $strap_x1 $y0 $x1 $y1]
            }
            set middle_x0 [expr {max($x0, $strap_x0)}]
            set middle_x1 [expr {min($x1, $strap_x1)}]
            if {$y0 < $strap_y0} {
              lappend remaining [list $middle_x0 $y0 $middle_x1 $strap_y0]
            }
            if {$strap_y1 < $y1} {
              lappend remaining [list $middle_x0 $strap_y1 $middle_x1 $y1]
            }
          }
          set pieces $remaining
        }
        foreach piece $pieces {
          lappend lef "     [lef_rect $piece $dbu]"
        }
        incr obstruction_pieces [llength $pieces]
        continue
      }
    }

    lappend lef $line
  }

  foreach name {VDD VSS} {
    if {![dict exists $written $name]} {
      error "views: $raw_lef has no pin $name"
    }
    puts "views: $name pin with [dict get $written $name] M9 straps"
  }
  puts "views: M9 obstruction in $obstruction_pieces pieces between the straps"
  set handle [open $out/$level.lef w]
  puts $handle [join $lef \n]
  close $handle
}
