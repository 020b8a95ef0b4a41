# Repair buffers are put along the estimated route of a net, so those of a net that crosses a
# slice land over it, further from any row than the detailed placer reaches (27 um), and it
# failed on 555 of them over N2. Each that lies more than 20 um inside a slice is moved just past
# the nearer of its north and south edges, where the strips have rows, before legalization;
# moving every cell over a slice (6,342 of them) cost 1.2 ns of setup.
set moved 0
set margin [ord::microns_to_dbu 2.5]
set reach [ord::microns_to_dbu 20.0]
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "enq_slice"} {
    lappend slices [$inst getBBox]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  foreach box $slices {
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
    if {min($y - [$box yMin], [$box yMax] - $y) < $reach} break
    if {$y - [$box yMin] < [$box yMax] - $y} {
      $inst setLocation $x [expr {[$box yMin] - $margin - [[$inst getMaster] getHeight]}]
    } else {
      $inst setLocation $x [expr {[$box yMax] + $margin}]
    }
    incr moved
    break
  }
}
utl::info FLW 962 "$moved cells moved off the slices before legalization"

# Repair buffers of nets that cross the notch land in it as well, where there are no rows and the
# detailed placer failed on six of them; each is moved just past the notch's nearer edge.
source $::env(TOP_FLOW_DIR)/notch.tcl
utl::info FLW 966 "[move_out_of_notch] cells moved out of the notch before legalization"

source $::env(TOP_FLOW_DIR)/piles.tcl
lassign [spread_piles] piles cells
utl::info FLW 967 "$cells cells of $piles piles spread before legalization"
