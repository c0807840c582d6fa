# zander_hist channel enable ECO on the routed top
#
# The released top's final database stays as it is: its cells keep their places, and only the
# new cells are legalized into free sites. Nets whose pins change lose their wires and are routed
# again by the incremental global route and the detailed router, which keeps every other wire
# where it stands.

source flow/zander_hist/libraries.tcl
source flow/zander_hist/route_abstract.tcl
source flow/zander_hist/route_markers.tcl
source flow/zander_hist/wide_wires.tcl
set_thread_count 8

set eco_build build/zander_hist_eco1
if {[info exists ::env(ECO_BUILD)]} {
  set eco_build $::env(ECO_BUILD)
}
set start_odb $top_build/stages/11_final.odb
set stages $eco_build/stages
set reports $eco_build/reports
set results $eco_build/results/asap7/zander_hist/base
file mkdir $stages $reports $results

read_db $start_odb
set block [ord::get_db_block]
read_corner SS
use_routing_abstract SS
set ::clock_tree_built 1
read_sdc constraints/zander_hist.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The released netlist and placement
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Fillers make room for the new cells and come back after legalization.
remove_fillers
global_route -start_incremental
source flow/zander_hist/enable_netlist.tcl

set handle [open $reports/12_eco_cells.txt w]
puts $handle [join $eco_cells \n]
close $handle

# Legalization of the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
  lassign [dict get $released [$inst getName]] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    puts "enable ECO: [$inst getName] moved"
    incr moved
  }
}
if {$moved} {
  error "enable ECO: legalization moved $moved released cells"
}
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted 0
set handle [open $reports/12_eco_nets.txt w]
dict for {name net} $changed {
  if {[dict exists $pins_before $name]} {
    incr rerouted
    puts $handle "released $name"
  } else {
    puts $handle "new $name"
  }
}
close $handle
puts "enable ECO: [dict size $changed] nets to route, $rerouted of them released nets"
global_route -end_incremental -congestion_report_file $reports/12_eco_congestion.rpt

# Setup at SS on the global routes, through the new cells, before the detailed route
estimate_parasitics -global_routing
set new_pins [get_pins -of_objects [get_cells {eco_enable_* u_ahb_regs.enable_* u_ahb_regs.u_enable_* u_collector.gen_stage*.enable_active*}]]
report_checks -path_delay max -through $new_pins -group_path_count 5 -fields {slew capacitance} \
  -digits 1 > $reports/12_eco_global_route_setup.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $reports/12_eco_global_route_setup.rpt
restore_channel_abstract
write_db $stages/12_eco_global_route.odb

# Detailed route, with the detailed route stage's keep-outs and the wide wires as rectangles, so
# that new wires keep the spacing table's distance from the tree's rule nets.
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rule_nets [$net getName]
  }
}
set kept [add_wide_patches]
set keepouts [concat [channel_edge_keepouts] [channel_edge_low_keepouts]]
detailed_route -output_drc $reports/12_eco_drc.rpt -verbose 1 -droute_end_iter 24
set markers [count_route_markers $reports/12_eco_drc.rpt]
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
restore_wide_wires $kept
if {$markers} {
  write_db $stages/12_eco.markers.odb
  error "enable ECO: $markers routing markers, see $reports/12_eco_drc.rpt"
}

# Filler, as in the finish stage
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $stages/12_eco.odb
write_verilog $stages/12_eco.v
write_def $results/6_final.def
