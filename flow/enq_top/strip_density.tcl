# Cell density by strip. The placer fills the strips beside the slices' pins far beyond what their
# tracks carry besides the wires that pass along them, so the seam is capped from its track
# budget: its cut carries W1's drain and leaves room for cells at about 20%. The notch strip and
# the notch-west strip hold the drain buffers' registers in planned blocks (drain_blocks.tcl),
# which set their density, and are not capped.
source $::env(TOP_FLOW_DIR)/outline.tcl
set seam_bottom [expr {$south_y + $slice_height}]
set caps [list seam [expr {$slot_x(W1) - $channel / 2}] $seam_bottom $quarter $north_y 20]
foreach {name x0 y0 x1 y1 density} $caps {
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density
  utl::info FLW 956 [format "density: %s capped at %d%%, x %.1f to %.1f, y %.1f to %.1f" $name $density $x0 $x1 $y0 $y1]
}

# The north repeater's registers are held in the front end's top rows within 80 um of the west
# edge, below N0, so that the north bus rises over the slice on M7. Left to the placer they
# gathered at the mouth of the channel N0|N1, which then carried 214 bus wires beside N0's
# drain. A placement region for them made the global placer diverge (GPL-0304).
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {[string match {u_rep_north.*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  utl::error FLW 957 "density: no register of u_rep_north found"
}
set pitch 2.16
set columns [expr {int((80.0 - 2.0) / $pitch)}]
set top [expr {$north_y - 2.0 - 2 * $row_height}]
set count 0
foreach inst [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $registers] {
  set x [expr {2.0 + ($count % $columns) * $pitch}]
  set y [expr {$top - ($count / $columns) * $row_height}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  lappend ::pin_registers $inst
  incr count
}
utl::info FLW 958 [format "density: %d registers of the north repeater held at x 2.0 to 80.0, y %.1f and down" $count $top]
