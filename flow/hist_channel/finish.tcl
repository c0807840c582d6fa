# hist_channel filler and final database

source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage $::env(WORK_HOME)/stages/9_detail_route.odb

# Transition ECO
# Routing can leave a pin or two a fraction of a picosecond over the 100 ps limit (run 15: two
# select pins at 100.6 and 100.8 ps). A session of its own extracts the routed wires and lists
# the drivers of every pin over 95 ps, and each goes from LVT to its SLVT twin, which has the
# same layout, so no wire moves.
set eco_list $::env(WORK_HOME)/stages/9_slew_eco.txt
file delete $eco_list
set ::env(SLEW_ECO_LIST) $eco_list
set ::env(SLEW_ECO_LIMIT) 95
exec openroad -no_init -no_splash -exit -threads 6 flow/hist_channel/slew_eco.tcl \
  > $::env(WORK_HOME)/stages/9_slew_eco.log 2>@1
set handle [open $eco_list]
set drivers {}
foreach line [split [read $handle] \n] {
  if {[llength $line] == 3} {
    lappend drivers [lindex $line 0]
  }
}
close $handle
set swapped 0
foreach name [lsort -unique $drivers] {
  # The timer names a flop of a bus without the escapes that the database keeps in its name.
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "transition ECO: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    puts "transition ECO: $name is a $master, which has no faster twin"
    continue
  }
  if {![$inst swapMaster [[ord::get_db] findMaster $twin]]} {
    error "transition ECO: cannot swap $name to $twin"
  }
  puts "transition ECO: $name $master to $twin"
  incr swapped
}
puts "transition ECO: $swapped drivers swapped"

# Filler
# Plain fillers only. Decap cells placed after routing can come too close to the wires.
set fillers {}
foreach master $::env(FILL_CELLS) {
  if {[string match FILLER* $master]} {
    lappend fillers $master
  }
}
filler_placement $fillers
check_placement -verbose

save_stage 10_final

# Netlist and DEF
# The GDS merge of the flow scripts reads the DEF under its own name in the results folder, where
# its technology file points the LEF paths.
write_verilog $::env(WORK_HOME)/stages/10_final.v
write_def $::env(RESULTS_DIR)/6_final.def

# Picture
set reports $::env(WORK_HOME)/reports
file mkdir $reports
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.05 $reports/10_final.png
