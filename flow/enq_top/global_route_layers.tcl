# The global-route stage's layers and capacities: the tree stage's (pre_global_route.tcl), then
# the stage's own capacity adjustments, TOP_LAYER_ADJUST_GRT, as pairs of layer and adjustment.
# The tree is routed and balanced with the first alone, so the adjustments change the signal
# nets' layers without moving the tree stage's result. The stage's first route and its full
# reroute of the repaired netlist (reroute.tcl) both source this file.
source $::env(TOP_FLOW_DIR)/pre_global_route.tcl

set adjustments [expr {[info exists ::env(TOP_LAYER_ADJUST_GRT)] ? $::env(TOP_LAYER_ADJUST_GRT) : ""}]
if {[llength $adjustments] % 2} {
  utl::error FLW 977 "global route: TOP_LAYER_ADJUST_GRT '$adjustments' is not a list of layer and adjustment pairs"
}
foreach {layer adjustment} $adjustments {
  if {$layer eq "M7"} {
    utl::error FLW 978 "global route: M7's capacity is set with its screen in pre_global_route.tcl"
  }
  set_global_routing_layer_adjustment $layer $adjustment
  utl::info FLW 979 "global route: $layer capacity adjustment $adjustment"
}
