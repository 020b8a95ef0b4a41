# CUGR in this OpenROAD reads the lowest signal layer one level too high, so with M2 named it
# routes no signal on M2 and the strips lose their widest horizontal layer (its fix is
# OpenROAD pull request 10421). Naming M1 gives it M2 to M7; the range is set back afterwards.
set_routing_layers -signal M1-$::env(MAX_ROUTING_LAYER)

# M7 is the top's only layer over the slices and carries no pins there, so the platform's derate,
# which leaves room for pin access below, has nothing to serve on it. CUGR also prices a wire on
# an edge by the logistic of its free tracks, 1 / (1 + e^free), times a short cost that, for a
# layer as wide as M7, is about 890 times the cost of the same length of wire (its constants as
# read in the OpenROAD source: a short area weight of 500 over a wire length weight of 0.5,
# times the layer's width over the M2 pitch). A 0.57 um gcell holds 8.9 M7 tracks: with four
# wires in it, M7 costs about 7.6 times its length, and a detour on an empty channel costs its
# length. At M7's full capacity 47 to 72 of the north bus's about 490 nets went around N0 on
# each handed-on route of the sixteenth to twentieth runs, among them the worst paths of the
# sixteenth and twentieth runs and the second worst of the nineteenth. M7's capacity is therefore scaled by 1.25 for the
# router (an adjustment of -0.25), which brings the cost at four wires to about 1.7 times the
# length. Routed again in full with this scale, the twentieth run's netlist read -170.1 ps at SS
# against -475.2 ps, its north bus off the failing paths, and the guide map, which judges M7
# against its real tracks, counted 34 units of wire overflow on M7 (30 edges); a scale of 2
# overflowed M7 by 10,027 units.
set_global_routing_layer_adjustment M7 -0.25

# The scale is needed only in N0's column, where the north bus rises from the front end over
# N0 to the north repeater. Elsewhere it let CUGR fill M7 past its real tracks: on the
# twenty-fourth run's route the guide map counted 134 units of wire overflow on M7 (131 edges),
# nearly all in the gcell columns along the notch's west edge (x 295 to 304 um), where W2's drain
# and notifications run north at 10 wires on 9 tracks. CUGR reads no region adjustment, but it
# does read routing obstructions. For the route, each gcell column outside N0's column therefore
# loses a fifth of its M7 tracks, rounded up, to an obstruction 2 nm wide on the track, which
# with the scale leaves it at most its real tracks (8.75 of 9). N0's column keeps the scale from
# the die's foot, since the bus also rises on M7 through the front end: screened from the seam
# up, single bus bits went around N0. A full reroute of the twenty-fourth run's netlist with this
# screen left M7 within its tracks, read -47.4 ps at SS against -83.7 ps, and sent 39 of the
# 433 bus nets around N0 against 44.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set scale [expr {1.0 - [$m7 getLayerAdjustment]}]
set gcell [$block getGCellTileSize]
set die [$block getDieArea]
set north0_east [[[$block findInst u_slice5] getBBox] xMax]
set columns [dict create]
foreach track [[$block findTrackGrid $m7] getGridX] {
  dict lappend columns [expr {($track - [$die xMin]) / $gcell}] $track
}
set screened 0
dict for {index column} $columns {
  if {[$die xMin] + ($index + 0.5) * $gcell < $north0_east} continue
  set count [expr {int(ceil([llength $column] * (1.0 - 1.0 / $scale) - 1e-6))}]
  foreach track [lrange $column 0 [expr {$count - 1}]] {
    odb::dbObstruction_create $block $m7 [expr {$track - 1}] [$die yMin] [expr {$track + 1}] [$die yMax]
    incr screened
  }
}
utl::info FLW 963 "global route: $screened M7 tracks screened outside N0's column"

# the screen is taken out once the route is done
proc remove_m7_screen {} {
  set removed 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M7" && [$box getDX] < [$layer getWidth]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  utl::info FLW 968 "global route: M7 screen removed ($removed tracks)"
}
