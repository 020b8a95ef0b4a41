# Global route of the repaired netlist from scratch, in a session of its own (post_global_route.tcl
# starts it). A second global_route in the session that routed first counts the first route's
# demand again: on the ninth run's tree it reported 35,841 nets with overflow against 1,770.
# The clocks are read as in the stage, since CUGR takes the clock nets from the timer.
# Reads REROUTE_DB, writes REROUTE_OUT and REROUTE_GUIDE.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(REROUTE_DB)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TOP_SDC_CTS)

# layers and capacities as for the first route
source $::env(TOP_FLOW_DIR)/global_route_layers.tcl

# This route orders its nets by slack on the placement estimate, with 30% of them critical: on
# the tenth run's repaired netlist setup read -859.3 ps on such a route against -981.0 ps in
# the default order. The stage's own route keeps the default order.
estimate_parasitics -placement
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -critical_nets_percentage 30
remove_m7_screen
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# This route is handed on as it is. A second setup repair here, with the stage's settings, took
# the tenth run's netlist from -859.3 ps to -382.2 ps, but the incremental routes of its
# changes overflowed by 28,838 units (by sizing alone, 22,587) against 409 on the full route.
write_guides $::env(REROUTE_GUIDE)
write_db $::env(REROUTE_OUT)
