# Spreads the piles that global placement leaves: five or more movable cells within 0.05 um of one
# point, which the density force does not part. The detailed placer would pack a pile into the
# nearest free sites at full density, and global routing then overflowed M2 and M3 there. The
# cells of a pile are set out on a grid of 1.0 um by two rows around the pile's point, ahead of
# legalization, and the count of piles and cells is returned.
proc spread_piles {} {
  set block [ord::get_db_block]
  set grid [ord::microns_to_dbu 0.05]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict lappend groups "[expr {round(double($x) / $grid)}],[expr {round(double($y) / $grid)}]" $inst
  }
  set pitch_x [ord::microns_to_dbu 1.0]
  set pitch_y [ord::microns_to_dbu 0.54]
  set piles 0
  set cells 0
  dict for {key members} $groups {
    set count [llength $members]
    if {$count < 5} continue
    lassign [[lindex $members 0] getLocation] x0 y0
    set side [expr {int(ceil(sqrt($count)))}]
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
      set column [expr {$index % $side - $side / 2}]
      set row [expr {$index / $side - $side / 2}]
      $inst setLocation [expr {$x0 + $column * $pitch_x}] [expr {$y0 + $row * $pitch_y}]
      incr index
    }
    incr piles
    incr cells $count
  }
  return [list $piles $cells]
}
