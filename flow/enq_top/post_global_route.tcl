remove_m7_screen

# The router must have used M2 and no M1 for wires, or the layer range above did not act as
# intended (a router with the off-by-one fixed would route on M1).
set gcell 1.2
set long {M1 0 M2 0}
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $long $layer]} continue
    set box [$guide getBox]
    set length [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
    if {$length > $gcell} {
      dict incr long $layer
    }
  }
}
utl::info FLW 959 "global route: [dict get $long M2] guides on M2 and [dict get $long M1] on M1 longer than $gcell um"
if {[dict get $long M2] == 0 || [dict get $long M1] > 0} {
  utl::error FLW 960 "global route: signal wires must use M2 and not M1"
}

# the signal layers as the detailed router and the later stages read them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(TOP_FLOW_DIR)/grt_repair.tcl

if {$::env(SKIP_INCREMENTAL_REPAIR)} {
  set short [hold_short_nets 20.0]
  utl::info FLW 973 "global route repair: [llength $short] nets under 20 um held"
  set held [repair_holding_unbuilt_nets repair_design_helper]
  foreach net $short {
    $net setDoNotTouch 0
  }
  legalize_repair congestion_post_repair_design.rpt
  estimate_parasitics -global_routing
  # Setup first and hold after it, each legalized. The setup repair swaps no pins: on the tenth
  # run's route the resizer stopped on signal 11 at the same move (2,450, worst -311.8 ps at the
  # stall register) in two runs, among a burst of pin swaps, and the top's failing paths are
  # wire paths, on which swapping a gate's inputs gains little.
  lappend held {*}[repair_holding_unbuilt_nets {repair_timing_helper -setup -skip_buffer_removal -skip_pin_swap}]
  legalize_repair congestion_post_repair_setup.rpt
  estimate_parasitics -global_routing
  # TOP_HOLD_REPAIR_GRT=0 leaves hold to the repair on the routed database (eco.tcl).
  if {$::env(TOP_HOLD_REPAIR_GRT)} {
    lappend held {*}[repair_holding_unbuilt_nets {repair_timing_helper -hold}]
    legalize_repair congestion_post_repair_timing.rpt
    estimate_parasitics -global_routing
  } else {
    utl::info FLW 980 "global route repair: hold repair left to the routed database"
  }
  foreach name $held {
    [held_net $name] setDoNotTouch 0
  }
  utl::info FLW 972 "global route repair: [llength $held] nets held out ([join $held {, }])"
  check_placement -verbose
  utl::info FLW 974 "global route repair: slack on the repair's incremental routes follows"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # The incremental routes after each repair step are not held to capacity: on the ninth run
  # they overflowed by 69,513 gcell units against 431 before the repair. The repaired netlist
  # is therefore routed again from scratch, with the same router and settings, in a session of
  # its own (reroute.tcl), which writes the stage's database and guides; this session then
  # ends in place of the flow's own writes. Guides read back here with read_guides were lost
  # to a later session's estimate, which found no wire on them.
  set repaired $::env(RESULTS_DIR)/5_1_grt_repaired.odb
  set routed $::env(RESULTS_DIR)/5_1_grt.odb
  set guide $::env(RESULTS_DIR)/route.guide
  write_db $repaired
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  file delete $guide $routed
  exec env REROUTE_DB=$repaired REROUTE_OUT=$routed REROUTE_GUIDE=$guide \
    openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(TOP_FLOW_DIR)/reroute.tcl \
    > $::env(LOG_DIR)/5_1_grt_reroute.log 2>@1
  if {![file exists $routed] || ![file exists $guide]} {
    utl::error FLW 975 "global route repair: the reroute wrote no database or guides ($::env(LOG_DIR)/5_1_grt_reroute.log)"
  }
  file delete $repaired
  utl::info FLW 976 "global route repair: $routed and its guides written by the full reroute"
  exit
}
