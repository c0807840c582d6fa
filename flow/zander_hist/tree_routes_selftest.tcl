# Tree route check on a bad input: the clock tree routed over the channels' own abstract

source flow/zander_hist/libraries.tcl
source flow/zander_hist/tree_routes.tcl
set_thread_count 4

# Without the routing abstract the router takes the tree nets round through the west column
# (design review S11), and the check must fail on them.
read_db $top_build/stages/8_cts.odb
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -allow_congestion
if {![catch {check_tree_routes clknet_core_*} message]} {
  error "selftest FAIL: the tree route check passed tree nets routed over the channels' own abstract"
}
if {![string match "*tree nets detour*" $message]} {
  error "selftest FAIL: the tree route check stopped for another reason ($message)"
}
puts "selftest: the tree route check failed as expected ($message)"
