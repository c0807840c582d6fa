# zander_hist finish: filler, final database, netlist and DEF for the GDS merge

source flow/zander_hist/libraries.tcl
set_thread_count 4

read_db $top_build/stages/10_spacing_eco.odb
foreach {stage file} {"routing ECO" 10_route_eco.status "spacing ECO" 10_spacing_eco.status} {
  set handle [open $top_build/stages/$file]
  puts "$stage: [string trim [read $handle]]"
  close $handle
}

# Shared tree to SLVT
# The buffers from the root to the quarter buffers (18 BUFx24 and BUFx16f) are on the clock path
# of every channel and every top register of core_clk, and go to their SLVT twins, which have
# the same layout. The repeaters that keep the tree's M7 stages under the 50 ps clock path limit
# had put the top's latest register at 615.3 ps at SS in run 31 (clock check), over the 600 ps
# insertion limit; with the twins a probe on the same routed database gave 573.2 ps, and every
# channel pin 42 to 43 ps earlier. Balance is unchanged, since every sink shares these buffers.
set shared 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^clkbuf_core_(root|root_repeater|trunk|trunk_repeater|spine_.*|half_\d+|quarter_\d+)$} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || ![$inst swapMaster [[ord::get_db] findMaster $twin]]} {
    error "shared tree: cannot swap [$inst getName] ($master) to its SLVT twin"
  }
  incr shared
}
if {$shared != 18} {
  error "shared tree: $shared buffers swapped, expected 18"
}
puts "shared tree: $shared buffers to SLVT"

# Transition ECO
# A session of its own extracts the routed wires and lists the driver of every pin over 95 ps at
# SS, and each goes from LVT to its SLVT twin, which has the same layout, so no wire moves.
# Pins that the twin does not bring under the limit stay in the final timing report. After the
# routing ECO stage's repeaters, this list holds the pins that it left, and the cells of paths
# that miss setup, the drivers of clock path pins over 45 ps, under the SDC's 50 ps on clock
# paths, and the delay buffers ahead of channel pins more than 10 ps late (slew_eco.tcl).
set ::env(SLEW_ECO_ODB) $top_build/stages/10_spacing_eco.odb
set eco_list $top_build/stages/10_slew_eco.txt
file delete $eco_list
set ::env(SLEW_ECO_LIST) $eco_list
set ::env(SLEW_ECO_LIMIT) 95
exec openroad -no_init -no_splash -exit -threads 4 flow/zander_hist/slew_eco.tcl \
  > $top_build/stages/10_slew_eco.log 2>@1
set handle [open $eco_list]
set drivers {}
foreach line [split [read $handle] \n] {
  if {[llength $line] == 3} {
    lappend drivers [lindex $line 0]
  }
}
close $handle
set block [ord::get_db_block]
set swapped 0
foreach name [lsort -unique $drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "transition ECO: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    puts "transition ECO: $name is a $master, whose output the ECO cannot change"
    continue
  }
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

# Hold ECO
# The faster drivers take some hold slack, and the routed wires left a few misses at FF. A second
# session lists the delay buffers on the capture clock of each miss, which go to SLVT as well.
write_db $top_build/stages/10_slew_eco.odb
set hold_list $top_build/stages/10_hold_swap.txt
file delete $hold_list
set ::env(HOLD_SWAP_ODB) $top_build/stages/10_slew_eco.odb
set ::env(HOLD_SWAP_LIST) $hold_list
exec openroad -no_init -no_splash -exit -threads 4 flow/zander_hist/hold_swap.tcl \
  > $top_build/stages/10_hold_swap.log 2>@1
set handle [open $hold_list]
set delays [split [string trim [read $handle]] \n]
close $handle
foreach name $delays {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold ECO: no instance $name"
  }
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin
  if {![$inst swapMaster [[ord::get_db] findMaster $twin]]} {
    error "hold ECO: cannot swap $name to $twin"
  }
  puts "hold ECO: $name $master to $twin"
}
puts "hold ECO: [llength $delays] delay buffers swapped"

# Filler
# Plain fillers only, because decap cells placed after routing can come too close to the wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $top_build/stages/11_final.odb
write_verilog $top_build/stages/11_final.v

# The flow scripts' GDS merge reads the DEF under its own name in the results folder.
write_def $top_build/results/asap7/zander_hist/base/6_final.def
