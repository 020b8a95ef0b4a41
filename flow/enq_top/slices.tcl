source $::env(TOP_FLOW_DIR)/outline.tcl

# Each slice moves off its slot by a few M4 and M5 pitches (0.048 um) against the global-routing
# grid (gcells of 0.57 um from the die's origin). A bus pin (M5, 0.48 um deep from the slice's
# edge) must share its gcell with that edge, or every wire to it crosses an edge of no capacity
# (2,665 units of the third pass's overflow, runs/top_overflow.rst). The router also counts an
# M5 track of the edge into the pin's gcell only over the part of the edge, from one gcell
# centre to the next, that the slice does not cover: with the south edge 0.006 um and the north
# edge 0.546 um into their gcells, about half of each track counted, 4.5 of the 5.9 wires a
# gcell's pins take, and that made 409 of the fourteenth run's 422 units of overflow. The south
# row therefore stands 0.288 um into its gcell and the north row's top 0.264 um, where the
# slice covers none of the edge and the pins' centres stay in the edge's gcell. The drain edges
# (M4, east) are unchanged. The shifts are in um, {x y}; N0 moves east, since it starts at the
# die's west edge.
set pin_grid_shift {
  W1 {0.0 -0.144} W2 {0.0 -0.144} E0 {-0.048 -0.144} E1 {0.0 -0.144} E2 {-0.096 -0.144}
  N0 {0.288 0.192} N1 {0.0 0.192} N2 {-0.096 0.192}
}

# slice k drives drain port k, so the number in its instance name picks its slot
set placed 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getName] ne "enq_slice"} continue
  set name [$instance getName]
  if {![regexp {(\d+)} $name -> index] || ![dict exists $slot_of_slice $index]} {
    error "slices: no slot for $name"
  }
  set slot [dict get $slot_of_slice $index]

  # south row upright with bus pins facing the south strip, north row mirrored to face the north strip
  lassign [dict get $pin_grid_shift $slot] dx dy
  if {[string index $slot 0] eq "N"} {
    place_macro -macro_name $name -location [list [expr {$slot_x($slot) + $dx}] [expr {$north_y + $dy}]] -orientation MX
  } else {
    place_macro -macro_name $name -location [list [expr {$slot_x($slot) + $dx}] [expr {$south_y + $dy}]] -orientation R0
  }
  $instance setPlacementStatus FIRM
  set box [$instance getBBox]
  puts [format "slices: %s in %s at (%.3f %.3f) %s" $name $slot \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$instance getOrient]]
  incr placed
}
if {$placed != 8} {
  error "slices: placed $placed enq_slice instances, expected eight"
}

# The global placer spreads cells over the die's bounding box and let one drift into the notch,
# which has no rows, so a hard placement blockage covers it.
set notch [ord::microns_to_dbu $quarter]
set corner [ord::microns_to_dbu $side]
odb::dbBlockage_create [ord::get_db_block] $notch $notch $corner $corner
