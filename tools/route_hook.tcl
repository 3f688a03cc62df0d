# ==============================================================================
# route_hook.tcl           Trunk nets held to their layers in routing
# ==============================================================================

set_net_routing -layers $clock_trunk [get_nets $trunk_nets]
puts "route hook: [llength $trunk_nets] trunk nets on $clock_trunk"
