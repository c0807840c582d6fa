# zander_hist tree route: the clock tree's own nets routed globally alone, on M6 and M7
#
# Routed together with the signals, the tree nets lost the M6 tracks of the plain channels and
# the north band to them: the router left the clock layer range where it found no room, and the
# spurs ran on M4 and M5 or round by the die's edge (run 16's first global routes). Routed first
# and alone, every tree net runs straight on M6 and M7, apart from its pins' via stacks. The
# guides go to a file, which the global route and hold stages put back in place of their own
# routes of these nets.

source flow/zander_hist/libraries.tcl
source flow/zander_hist/route_abstract.tcl
source flow/zander_hist/tree_routes.tcl
set_thread_count 4

open_routing_stage $top_build/stages/8_cts.odb SS

set names [tree_route_nets]
puts "tree route: [llength $names] tree nets"

# Only the tree nets are routed, and every net routed here takes M6 and M7 alone.
set_routing_layers -signal M6-M7 -clock M6-M7
# The nets go to the router as database objects: set_nets_to_route looks names up as patterns,
# which missed every net whose name holds escaped brackets.
set block [ord::get_db_block]
foreach name $names {
  grt::add_net_to_route [$block findNet $name]
}

# Keep-outs beside the power straps
# A routing cell that a strap on M6 or M7 only partly covers keeps a track or two for the router
# here, which routes without the trunk's wide rule (0.16 um wide, 0.072 um apart): detailed
# routing then found no room for the wide wire there and left the guide. Run 22's spur_4 ran 71
# um of its plain channel crossing on M4 beside the M6 pair at 320.0 to 320.7 um, which put the
# top's trunk share on M6 and M7 at 89.5%, under its 90%. For this route alone each strap is
# kept out 0.3 um further on its own layer, the wide wire's width and spacing with some margin.
set keepouts {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set margin [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
      switch [$layer getName] {
        M6 {
          lappend keepouts [odb::dbObstruction_create $block $layer [$box xMin] \
            [expr {[$box yMin] - $margin}] [$box xMax] [expr {[$box yMax] + $margin}]]
        }
        M7 {
          lappend keepouts [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] \
            [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
        }
      }
    }
  }
}
puts "tree route: [llength $keepouts] strap keep-outs on M6 and M7"

global_route -congestion_report_file $reports/9_congestion_tree.rpt -verbose -allow_congestion
check_tree_routes clknet_core_*
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

file mkdir $top_build/route
save_tree_guides $names $top_build/stages/9_tree_guides.txt
restore_channel_abstract
