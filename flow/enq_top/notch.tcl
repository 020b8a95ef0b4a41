# Moves every movable cell whose origin lies in the notch to 2 um past the notch's nearer edge,
# where the strips have rows, and returns how many moved. The placer takes the notch, which has
# no rows, for free space, and repair buffers of nets that cross it land there too.
proc move_out_of_notch {} {
  source $::env(TOP_FLOW_DIR)/outline.tcl
  set notch [ord::microns_to_dbu $quarter]
  set margin [ord::microns_to_dbu 2.0]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x < $notch || $y < $notch} continue
    if {$x - $notch < $y - $notch} {
      $inst setLocation [expr {$notch - [[$inst getMaster] getWidth] - $margin}] $y
    } else {
      $inst setLocation $x [expr {$notch - [[$inst getMaster] getHeight] - $margin}]
    }
    incr moved
  }
  return $moved
}
