Runs
====

Every run that decided something has a record beside this table. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 3% setup uncertainty; before the clock tree, clocks are
ideal and parasitics are estimated from placement. Hold is judged only from the clock
tree on. Overflow is global-route overflow; DRC counts are the router's.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - slice, run 1 (REPLAY_DEPTH 1)
     - detailed placement
     - +5.0
     - 0
     - not judged
     - not run
     - not run
     - 19,454 core
     - 27,793
     - slice_placement.rst
   * - slice, run 2
     - detailed placement
     - -9.0
     - -15
     - not judged
     - not run
     - not run
     - 19,454 core
     - 28,244
     - slice_placement.rst
   * - slice, run 5, trial clock tree
     - clock tree
     - +37.3 (placed)
     - 0
     - -17.2
     - not run
     - not run
     - 19,454 core
     - 27,291
     - slice_placement.rst
   * - slice, run 6 (REPLAY_DEPTH 2)
     - detailed placement
     - +34.3
     - 0
     - not judged
     - not run
     - not run
     - 20,002 core
     - 29,878
     - slice_placement.rst
   * - top, first placement (slice 88.722 um)
     - detailed placement, two-round global route
     - -70.0
     - -6,907
     - not judged
     - 112,979 edges
     - not run
     - 264,627 die (L)
     - 51,853
     - top_placement.rst
   * - top, timing driven, rows kept out of channels
     - detailed placement
     - -22.0
     - -43.2
     - not judged
     - route not finished
     - not run
     - 264,627 die (L)
     - 52,871
     - top_placement.rst
   * - top, rerun on pre-tree slice views with insertion
     - global placement repair
     - -1,584.8
     - -5,210,113
     - not judged
     - not run
     - not run
     - 
     - 
     - top_placement.rst
   * - top, final slice outline (91.206 um)
     - detailed placement
     - -2.8
     - -4.2
     - not judged
     - not run
     - not run
     - 278,270 (L)
     - 52,850
     - top_placement.rst
   * - top, reset stages and output registers at the pins (old slice views)
     - detailed placement; CUGR global route as a trial
     - +0.3
     - 0
     - not judged
     - 7,572 units (CUGR)
     - not run
     - 278,270 (L)
     - 53,570
     - top_global_route.rst
   * - top, no rows in the seam (trial)
     - detailed placement; CUGR global route as a trial
     - -527 before repair
     - 
     - not judged
     - 28,727 units (CUGR)
     - not run
     - 278,270 (L)
     - 
     - top_global_route.rst
   * - top, on views from the slice's first tree
     - clock tree (own trunk); CUGR global route stopped (RSZ-0074)
     - -330.1 (placed -249.7)
     - -15,086
     - -169.7 SS, -149.5 FF
     - 11,113 units (CUGR)
     - not run
     - 278,270 (L)
     - 68,785
     - top_clock_tree.rst
   * - top, rows 1.08 um short of the notch's west edge
     - clock tree (own trunk)
     - -307.5 (placed -238.5)
     - -29,999
     - -173.8 SS, -151.3 FF
     - see record
     - see record
     - 278,270 (L)
     - 70,295
     - top_clock_tree.rst
   * - slice, stitched, SRAMs on track rows
     - detailed route, fill
     - -48.5 (OpenRCX)
     - -897
     - -26.6 SS, -37.2 FF
     - 0
     - 0
     - 20,439 die
     - 38,610
     - slice_route.rst
   * - slice, repaired on its routed database
     - sign-off (repair stage, 0 router violations)
     - -35.3 (sign-off)
     - -652
     - -15.9 SS, -29.9 FF
     - 0
     - 0
     - 20,439 die
     - 38,610 and 6 added
     - slice_eco.rst
   * - top, north drain registers held beside their slices (trial)
     - global route
     - -6,740.5 (placed -240.9)
     - -1,876,900
     - -86.6 SS, -121.9 FF
     - 62,347 units (CUGR)
     - not run
     - 278,270 (L)
     - 53,385 placed
     - top_north_drains.rst
   * - top, on the routed slice's views
     - global route; first detailed-routing round
     - -2,716.4 (placed -167.9, tree -186.0)
     - -141,095
     - -199.9 SS, -234.9 FF
     - 13,778 units (CUGR)
     - 18,914 (router, first round)
     - 278,270 (L)
     - 69,364
     - top_route.rst
   * - slice, M2 capacitance scaled and margins of 100, 81 and 55 ps (trial)
     - clock tree
     - +6.0 (placed +63.2)
     - 0
     - -9.2 SS, -22.4 FF
     - not run
     - not run
     - 20,439 die
     - 38,412
     - slice_calibration.rst
   * - top, second pass, on the slice's tree-stage views
     - global route
     - -1,751.5 (placed -172.5, tree -171.2)
     - -495,520
     - -1,418.2 SS (tree -31.3 SS, -63.9 FF)
     - 13,093 units (CUGR)
     - not run
     - 278,270 (L)
     - 69,785
     - top_seam.rst
   * - slice, second pass (calibrated layer table, margins of 100, 81 and 55 ps)
     - detailed route, fill
     - -38.8 (OpenRCX)
     - -415
     - -15.8 SS, -18.3 FF
     - 0
     - 0
     - 20,439 die
     - 39,227
     - slice_calibration.rst
   * - top, second pass, one detailed-routing round
     - detailed route (database lost)
     - not timed
     - not timed
     - not timed
     - 13,093 units (CUGR)
     - 18,111 (router, first round)
     - 278,270 (L)
     - 69,785
     - top_route.rst
   * - slice, second pass, repair stage
     - GDS, sign-off (SIGNOFF OPEN)
     - +1.9 (sign-off)
     - 0
     - -15.5 SS, -18.2 FF
     - 0
     - 0
     - 20,439 die
     - 39,237
     - slice_eco.rst
   * - top, third pass, seam hold (trial)
     - global route
     - -5,905.4 (placed -140.7, tree -204.4)
     - -1,100,570
     - -1,557.7 SS (tree -53.4 SS, -74.1 FF)
     - 13,444 units (CUGR)
     - not run
     - 278,270 (L)
     - 65,876
     - top_seam.rst
   * - top, third pass, on the routed slice's views
     - global route
     - -2,759.1 (placed -158.9, tree -185.4)
     - -227,390
     - -139.6 SS (tree -30.8 SS, -70.6 FF)
     - 12,755 units (CUGR)
     - not run
     - 278,270 (L)
     - 70,090
     - top_seam.rst
   * - top, third pass, tree trials (A to D)
     - clock tree
     - -157.2 to -185.2
     - not compared
     - -4.7 to -47.5 FF
     - not run
     - not run
     - 278,270 (L)
     - not compared
     - top_clock_insertion.rst
   * - top, third pass, routed
     - detailed route (one round), GDS, sign-off
     - -3,607.0 (OpenRCX)
     - -384,342
     - -394.6 SS, -361.5 FF
     - 12,755 units (CUGR)
     - 18,634 (router, first round)
     - 278,270 (L)
     - 70,090
     - top_route.rst, top_signoff.rst, flat_timing.rst
   * - top, third pass, overflow census
     - global route (read again)
     - not timed
     - not timed
     - not timed
     - 13,656 units, 8,180 in the seam, none on M2
     - not run
     - 278,270 (L)
     - 70,090
     - top_overflow.rst
   * - top, third pass, n-well census of the GDS
     - GDS
     - not timed
     - not timed
     - not timed
     - not run
     - 4,818 n-wells, each with a tap
     - 278,270 (L)
     - 70,090
     - top_lvs_wells.rst
   * - top, fourth pass, strip caps and new trunk (first attempt)
     - clock tree (failed, RSZ-0060)
     - +14.1 (placed)
     - 0 (placed)
     - not reached
     - not run
     - not run
     - 278,270 (L)
     - 52,623 (placed)
     - top_fourth_pass.rst
   * - top, fourth pass, drain registers held (later attempts)
     - placement (stopped in repair)
     - -361.2 (legalized)
     - -16,492
     - not reached
     - not run
     - not run
     - 278,270 (L)
     - not counted
     - top_fourth_pass.rst
   * - slice, third pass
     - detailed route, GDS
     - -11.3 (OpenRCX; placed +40.6, tree +24.3, global route -8.5)
     - -152
     - +21.6 SS, +4.9 FF
     - not counted (FastRoute)
     - 0 (router, seventh round)
     - 20,439 die
     - 38,870
     - slice_third_pass.rst
   * - slice, third pass, repaired
     - repair stage on the route, GDS
     - +0.4 (OpenRCX, flow report)
     - 0
     - +22.6 SS, +4.5 FF
     - not counted (FastRoute)
     - 0 (router)
     - 20,439 die
     - 38,880
     - slice_third_pass.rst
   * - top, fifth pass, drain blocks
     - global placement (bins of 2.4 um; legalization not recorded)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 278,270 (L)
     - not counted
     - top_fifth_pass.rst
   * - slice, third pass, built again on a new machine
     - detailed route, GDS
     - -11.3 (OpenRCX; tree +24.3, global route -8.5), equal to the third pass
     - -152
     - +21.6 SS, +4.9 FF
     - not counted (FastRoute)
     - 0 (router)
     - 20,439 die
     - 38,870
     - top_fifth_pass.rst
   * - top, sixth pass, placer stops at 0.12, notch repair buffers moved
     - global route (its repair stopped on RSZ-0074; mapped without it)
     - -185.1 placed (ideal clocks); tree -310.9
     - -609 placed; tree -8,371
     - tree -3.9 SS, -71.9 FF
     - 11,548 (CUGR), 34,100 gcell units in the notch strip
     - not run
     - 278,270 (L)
     - 53,137 placed, 65,175 tree
     - top_sixth_pass.rst
   * - slice, repair stage with clock buffers spread over the rail segments
     - detailed route, GDS
     - -2.8 (sign-off, 20 endpoints)
     - not counted
     - -16.8 FF (108), -9.9 TT (9), sign-off
     - not counted (FastRoute)
     - not run
     - 20,439 die
     - 38,880
     - slice_rail_spread.rst
   * - slice, repair stage, second round (SIGNOFF PASS)
     - repair on the first round's route, GDS, hand-off views
     - +5.3 (sign-off)
     - 0
     - +4.3 FF, +11.1 TT, +21.8 SS (sign-off)
     - not counted (FastRoute)
     - 0 (router); sign-off drc passes
     - 20,439 die
     - 39,091
     - slice_rail_spread.rst
   * - top, on 4.8 um placer bins (build/top_p8)
     - global route, without its repair
     - -100.5 placed (ideal clocks); tree -189.7; global route -2,844.7
     - -110 placed; tree -2,217
     - tree -2.1 SS, -55.3 FF
     - 225 (CUGR), 414 of 431 guide-map units on M5
     - not run
     - 278,270 (L)
     - 52,237 placed, 63,179 tree
     - top_sixth_pass.rst
   * - top, eighth run's tree through the project's repair after global routing (build/grt_C to grt_H)
     - global route with repair (stopped: FLW-0971 limit, GRT-0265, ODB-0372; the last run stopped by hand)
     - global route, repair under way: -1,347 to -374.6
     - not counted
     - not judged
     - 225 (CUGR, before the repair)
     - not run
     - 278,270 (L)
     - not counted
     - top_grt_repair.rst
   * - top, ninth run, on the signed-off slice's hand-off views (build/enq_top)
     - global route with the project's repair
     - -84.4 placed (ideal clocks); tree -182.5; global route -462.4
     - tree -1,646; global route -34,997
     - tree -13.1 SS, -59.8 FF; global route -14.6 SS, -4.8 FF
     - 242 (CUGR, before the repair); 69,513 guide-map units after it
     - not run
     - 278,270 (L)
     - 52,144 placed, 62,831 tree, 65,595 global route
     - top_grt_repair.rst
   * - top, tenth run, the ninth run's tree with M7 at full capacity and a full reroute after the repair (build/enq_top)
     - global route with the project's repair, routed again from scratch
     - global route -311.8 on the repair's routes, -981.0 on the full reroute
     - global route -104,358 (full reroute)
     - global route +0.1 SS, -14.5 FF (full reroute)
     - 211 (CUGR, before the repair); 409 guide-map units after the reroute, 397 of them at slice pins
     - not run
     - 278,270 (L)
     - 65,928 global route
     - top_grt_reroute.rst
   * - top, eleventh run, repeaters held mid-arm and the hold OR regrouped by row (build/enq_top)
     - clock tree; global route stopped twice, its repair slowed to about 45 s a move
     - +0.5 placed (ideal clocks); tree -98.8
     - tree -1,785
     - tree -18.2 SS, -64.2 FF
     - 202 and 209 (CUGR, first routes of the stopped attempts)
     - not run
     - 278,270 (L)
     - 52,658 placed, 65,307 tree
     - top_grt_reroute.rst
   * - top, twelfth run, the eleventh from the tree on, north trunk rising in the notch strip (build/enq_top)
     - global route (repair and full reroute); a first attempt was stopped in its hold repair
     - tree -100.4; -176.3 on the repair's incremental routes (from -919.4); -1,039.7 on the full reroute
     - tree -2,032; global route -13,316
     - tree +2.1 SS, -48.3 FF; global route -14.8 SS, -11.2 FF
     - 219 (CUGR, first route), 216 (CUGR, reroute); guide map 431 on 616 edges, 409 into slice pin gcells
     - not run
     - 278,270 (L)
     - 64,206 tree, 65,971 global route
     - top_grt_reroute.rst
   * - top, thirteenth run, from synthesis: SLVT clock tree, spines repeated at their pitch, delay stage from a chain (build/enq_top13)
     - clock tree
     - tree -74.3 (a first tree, stage read at 41.4 ps: -47.7)
     - tree -975.6
     - tree +15.1 SS, +6.0 FF (first tree -45.1 SS, -84.4 FF)
     - not run
     - not run
     - 278,270 (L)
     - 64,447 tree
     - top_clock_insertion.rst
   * - top, fourteenth run, the thirteenth from the floorplan on, rows for the trunk's rise in the channel above the clock pin (build/enq_top13)
     - global route (repair and full reroute)
     - tree -69.4; -105.2 on the repair's incremental routes (from -313.1); -206.0 on the full reroute
     - tree -710.3; global route -1,638
     - tree +11.2 SS, +5.6 FF; global route -11.4 SS, -17.0 FF
     - 195 (CUGR, first route), 217 (CUGR, reroute); guide map 422 on 595 edges, 410 into slice pin gcells
     - not run
     - 278,270 (L)
     - 64,659 tree, 65,897 global route
     - top_clock_insertion.rst, top_grt_reroute.rst
   * - top, fifteenth run, rebuilt machine, slice views from the slice's global route: slices moved 0.288 um against the routing grid, tree balanced on a global route of itself
     - global route (repair and full reroute)
     - tree -78.4; -117.5 on the repair's incremental routes (from -1,055.4); -1,641.3 on the full reroute
     - tree -571.1; global route -17,582
     - tree +11.8 SS, -2.0 FF; global route +23.6 SS, -17.0 FF
     - 16 (CUGR, first route), 16 (CUGR, reroute); guide map 39 on 96 edges, 2 into slice pin gcells
     - not run
     - 278,270 (L)
     - 66,585 tree, 67,536 global route
     - top_fifteenth_run.rst
   * - top, sixteenth run, the fifteenth from the tree on, with the tree stage's repair set to setup alone (hold repaired after global routing, on the route)
     - global route (repair and full reroute)
     - tree -79.6; -87.4 on the repair's incremental routes (from -228.4); -362.0 on the full reroute
     - tree -530.3; global route -4,882
     - tree -89.0 SS, -106.6 FF (no hold repair); global route +12.8 SS, -28.4 FF
     - 5 (CUGR, first route), 5 (CUGR, reroute); guide map 13 on 29 edges
     - not run
     - 278,270 (L)
     - 55,881 tree, 61,434 global route
     - top_fifteenth_run.rst
   * - top, seventeenth run, from synthesis on the signed-off slice's hand-off views (the sixteenth run's flow)
     - global route (repair and full reroute)
     - tree -99.1; -217.2 on the repair's incremental routes; -506.2 on the full reroute
     - tree -649.0; global route -5,318.9
     - tree -101.9 SS, -124.8 FF (no hold repair in the tree stage); global route -1.4 SS, -1.2 FF
     - 7 (CUGR, first route), 14 (CUGR, reroute); guide map 12 on 31 edges
     - not run
     - 278,270 (L)
     - 55,865 tree, 61,290 global route
     - top_fifteenth_run.rst, top_seventeenth_run.rst
   * - top, eighteenth run, from synthesis: the north repeater's registers in 40 staggered columns over N0
     - global route (repair and full reroute)
     - tree -87.3; -132.7 on the repair's incremental routes; -169.9 on the full reroute
     - tree -554.6; global route -3,411.3
     - tree -76.5 SS, -85.1 FF (no hold repair in the tree stage); global route +8.1 SS, -18.9 FF
     - 7 (CUGR, first route), 6 (CUGR, reroute); guide map 8 on 23 edges
     - not run
     - 278,270 (L)
     - 55,933 tree, 61,517 global route
     - top_seventeenth_run.rst
   * - top, nineteenth run, the eighteenth from the tree on, hold repaired in the tree stage on the clock delays of the tree's global route
     - global route (repair and full reroute)
     - tree -86.3 (placement estimate); -199.2 on the repair's incremental routes; -548.1 on the full reroute
     - tree -963.4; global route -4,915.5
     - global route +9.4 SS, -7.3 FF (the tree stage's report reads the plain placement estimate: -52.0 FF)
     - 7 (CUGR, first route), 8 (CUGR, reroute); guide map 15 on 46 edges
     - not run
     - 278,270 (L)
     - 62,033 tree, 62,909 global route
     - top_seventeenth_run.rst
   * - top, twentieth run, the nineteenth's flow from placement on, port 4's drain block ending at the east strip's west side
     - global route (repair and full reroute)
     - tree -98.1 (placement estimate); -208.0 on the repair's incremental routes; -475.2 on the full reroute
     - tree -858.2; global route -3,912.8
     - global route -2.2 SS, -1.3 FF
     - 4 (CUGR, first route), 8 (CUGR, reroute); guide map 13 on 23 edges
     - not run
     - 278,270 (L)
     - 61,192 tree, 61,697 global route
     - top_seventeenth_run.rst
   * - top, twenty-first run, the twentieth from the tree on, M7's capacity scaled by 1.25 for the router's pricing
     - global route (repair and full reroute)
     - tree -65.6 (placement estimate); -145.1 on the repair's incremental routes; -95.3 on the full reroute
     - tree -764.1; global route -1,271.1
     - global route +7.1 SS, -1.7 FF
     - 6 (CUGR, first route), 8 (CUGR, reroute); guide map 25 on 30 edges, 22 on M7
     - not run
     - 278,270 (L)
     - 61,417 tree, 61,891 global route
     - top_seventeenth_run.rst
   * - top, twenty-second run, the twenty-first's flow from placement on, port 7's control registers at the foot of the notch-west strip
     - global route (repair and full reroute)
     - tree -51.8 (placement estimate); -388.7 on the repair's incremental routes; -75.1 on the full reroute
     - tree -260.5; global route -1,443.2
     - global route +1.7 SS, -7.3 FF
     - 3 (CUGR, reroute); guide map 468 on 435 edges, 457 on M7 (most over the south row)
     - not run
     - 278,270 (L)
     - 61,840 tree, 62,478 global route
     - top_seventeenth_run.rst
   * - slice, fourth pass (repaired replay path, REPLAY_DEPTH 4)
     - global route
     - -24.1 (placed +12.4, tree -26.1)
     - -48.6
     - +12.5 SS, +9.7 FF
     - 0 (CUGR)
     - not run
     - 20,439 die
     - 46,198
     - slice_fourth_pass.rst
   * - top, twenty-third run, the twenty-second's flow from synthesis on the repaired RTL, on the fourth-pass slice's tree-stage views
     - global route (repair and full reroute)
     - placed -4.8; tree -20.3 (placement estimate); -49.0 on the repair's incremental routes; -143.4 on the full reroute
     - tree -213.2; global route -1,554.0
     - global route +14.3 SS, -4.0 FF
     - 6 (CUGR, reroute); guide map 118 on 139 edges, 94 on M7
     - not run
     - 278,270 (L)
     - 61,860 tree, 62,173 global route
     - top_twentythird_run.rst
   * - slice, fifth pass (delivered RTL, REPLAY_DEPTH 4)
     - repair stage, second round at 20 ps, sign-off (SIGNOFF FAIL on slack)
     - -6.5 sign-off (placed +43.5, tree +15.8, global route +10.5, route -26.3)
     - -8.1
     - +10.7 SS, +4.3 FF
     - 0 (CUGR)
     - 0
     - 20,439 die
     - 46,945
     - slice_fifth_pass.rst
   * - top, twenty-fourth run, the twenty-third's flow on the fifth-pass slice's global-route views
     - global route (repair and full reroute)
     - placed +0.9; tree -24.5 (placement estimate); -377.4 on the repair's incremental routes; -83.7 on the full reroute
     - global route -1,489.4
     - global route +18.8 SS, +3.0 FF
     - 8 (CUGR, reroute); guide map 150 on 165 edges, 134 on M7
     - not run
     - 278,270 (L)
     - 62,393 global route
     - top_twentyfourth_run.rst
   * - top, twenty-fourth run's tree, grt stage with M7 screened to its real tracks outside N0's column from the seam up
     - global route (repair and full reroute)
     - -125.0 on the repair's incremental routes; -520.3 on the full reroute
     - global route -3,555.3
     - global route +7.7 SS, -1.9 FF
     - 5 (CUGR, reroute); guide map 10 on 21 edges, 0 on M7
     - not run
     - 278,270 (L)
     - 62,754 global route
     - top_m7_capacity.rst
   * - top, twenty-fifth run, the twenty-fourth's placement with the M7 screen outside N0's column
     - global route (repair and full reroute)
     - -105.2 on the repair's incremental routes; -462.8 on the full reroute
     - global route -2,067.8
     - global route -1.0 SS, -2.3 FF
     - guide map 17 on 54 edges, 3 on M7
     - not run
     - 278,270 (L)
     - 62,241 global route
     - top_twentyfifth_run.rst
   * - slice, fifth pass, repair stage's third round (fix: a buffer after the worst stage of each endpoint below zero)
     - repair on the second round's route, GDS, hand-off views, sign-off (SIGNOFF PASS, recorded)
     - +0.3 sign-off (flow report on OpenRCX +0.3)
     - 0
     - +11.5 SS, +9.3 TT, +4.4 FF (sign-off)
     - 0 (CUGR)
     - 0 (router); sign-off drc passes
     - 20,439 die
     - 46,947
     - slice_fifth_pass.rst
   * - top, twenty-sixth run, the twenty-fifth's flow from synthesis on the signed-off slice's hand-off views
     - global route (repair and full reroute); detailed route stopped in its tenth round
     - placed -3.8; tree -21.1 (placement estimate); -135.1 on the repair's incremental routes; -237.7 on the full reroute
     - global route -1,413.8
     - global route +9.0 SS, -3.1 FF (15)
     - 8 (CUGR, reroute); guide map 25 on 55 edges, 0 on M7
     - 497 (router, after round 8; 24,959 after round 0)
     - 278,270 (L)
     - 63,835 global route
     - top_twentysixth_run.rst
   * - top, twenty-seventh run, from its floorplan with the west pins off the rails, the trunk's wide wire on M7 alone and plain delay-chain nets
     - detailed route (64 rounds); repaired in the row below
     - placed -2.6; tree +0.7 (placement estimate); -103.4 on the repair's incremental routes; -506.6 on the full reroute
     - global route -3,164.0
     - global route +10.2 SS, -5.1 FF (3)
     - 5 (CUGR, reroute); guide map 31 on 84 edges, 2 on M7
     - 15 (router, after the last round; 22,874 after round 0)
     - 278,270 (L)
     - 66,176 global route
     - top_twentyseventh_run.rst
   * - top, twenty-seventh run, repair on its routed database (variant eco)
     - repair, incremental route of 2,256 nets (64 rounds), final report and GDS
     - -547.9 routed (OpenRCX); -553.6 after the repair (OpenRCX)
     - after the repair -5,159.3
     - after the repair +12.9 SS, -3.3 FF (67)
     - (incremental)
     - 16 (router, after the last round; 9,526 after round 0)
     - 278,270 (L)
     - 66,965 after the repair
     - top_twentyseventh_run.rst
   * - top, twenty-seventh run, second repair round on the first's result (variant eco2), with the slew repair, the open-net test and M7 screens over the slices' pin edges
     - repair, incremental route of 4,994 nets (40 rounds, 12 threads), final report and GDS
     - -674.6 after the repair (OpenRCX); trial of a sideways move for buffers over slices, placement estimate -208.3
     - after the repair -23,412.4
     - after the repair +20.8 SS, -16.8 FF (6)
     - (incremental)
     - 2 (router, after the last round; 46,902 after round 0)
     - 278,270 (L)
     - 69,389 after the repair
     - top_twentyseventh_run.rst
   * - top, twenty-seventh run, third repair round on the second's result (variant eco3), with the grid built again (M8 and M9 every 5 um), no slew repair and the resets' removal repaired as the shift mode times it
     - repair, incremental route of 1,952 nets (32 rounds, 10 threads), final report and GDS
     - -696.4 after the repair (OpenRCX); -139.3 on the repair's own estimate
     - after the repair -17,024.9
     - after the repair +22.3 SS, +8.6 FF
     - (incremental)
     - 2 (router, after the last round; 12,543 after round 0)
     - 278,270 (L)
     - 69,879 after the repair
     - top_twentyseventh_run.rst
   * - top, twenty-seventh run's tree, grt stage with M6 at its full tracks and M2 at 0.4 for the router (a separate checkout)
     - global route (repair and full reroute)
     - -138.9 on the repair's incremental routes; -406.0 on the full reroute
     - global route -2,083.0
     - global route -36.9 SS, -53.4 FF (929)
     - 1 (CUGR, reroute); guide map 5 on 11 edges
     - not run
     - 278,270 (L)
     - 66,067 global route
     - top_layer_study.rst
   * - top, twenty-seventh run's tree, grt stage with M5 and M6 at their full tracks and M2 at 0.4 (a separate checkout)
     - global route (repair and full reroute)
     - -35.5 on the repair's incremental routes; -588.6 on the full reroute (-34.2 outside four detoured nets)
     - global route -2,191.8
     - global route -2.8 SS, -7.4 FF (24)
     - 1 (CUGR, reroute); guide map 11 on 26 edges
     - not run
     - 278,270 (L)
     - 67,616 global route
     - top_layer_study.rst
   * - top, twenty-eighth run, from its floorplan with M8 and M9 every 5 um and the reworked clock trunk
     - global route (repair and full reroute)
     - tree +2.6 (placement estimate); -725.0 on the full reroute
     - global route -4,061.2
     - global route -40.2 SS (10), -47.5 FF (51)
     - 7 (CUGR, reroute)
     - not run
     - 278,270 (L)
     - 63,781 global route
     - top_twentyeighth_run.rst
   * - top, a tree stage at the current flow on views from the slice's own global route (a work folder of its own), grt stage with the platform's capacities and its hold repair
     - global route (repair and full reroute)
     - tree -11.2; -1,168.4 on the full reroute
     - global route -18,089.3
     - global route -13.0 SS (2), -24.0 FF (6)
     - 14 (CUGR, reroute)
     - not run
     - 278,270 (L)
     - 65,917 global route
     - top_grt_stage_trials.rst
   * - top, the same tree, grt stage with M5 and M6 at their full tracks, M2 at 0.4 and its hold repair
     - global route (repair and full reroute)
     - -597.1 on the full reroute (-80.4 outside six detoured nets)
     - global route -3,768.5
     - global route +9.1 SS, -21.0 FF (239)
     - 1 (CUGR, reroute)
     - not run
     - 278,270 (L)
     - 66,494 global route
     - top_grt_stage_trials.rst
   * - top, the same tree, grt stage with M5 and M6 at their full tracks, M2 at 0.4 and no hold repair (the flow's settings since)
     - global route (repair and full reroute)
     - -71.9 on the full reroute
     - global route -1,318.1
     - global route -1.5 SS (1), -40.8 FF (1,311)
     - 0 (CUGR, reroute)
     - not run
     - 278,270 (L)
     - 64,799 global route
     - top_grt_stage_trials.rst
