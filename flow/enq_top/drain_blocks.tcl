# A drain buffer's registers in bit and entry order, and the box of its output registers,
# which pin_registers.tcl has already held beside the pins
proc drain_registers {port} {
  set entries {}
  set outputs {1e9 1e9 -1e9 -1e9}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match "g_port\\\[$port\\\].u_drain.*" $name] || ![[$inst getMaster] isSequential]} continue
    if {[lsearch -exact $::pin_registers $inst] >= 0} {
      lassign [lmap value [$inst getLocation] {expr {$value / 1000.0}}] x y
      lassign $outputs x0 y0 x1 y1
      set outputs [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      continue
    }
    set bit 9999
    set entry 0
    regexp {word\[(\d+)\]} $name -> bit
    regexp {g_entry\[(\d+)\]} $name -> entry
    lappend entries [list $bit $entry $inst]
  }
  if {[lindex $outputs 0] > 1e8 || ![llength $entries]} {
    utl::error FLW 954 "drain hold: port $port's output registers or drain registers not found"
  }
  return [list $outputs [lsort -integer -index 0 [lsort -integer -index 1 $entries]]]
}

# Port 0's drain buffer (slice W1) is held in the notch strip below its output registers, so that
# only the slice's drain wires run along the seam. Left to the placer, the buffer sat in the seam
# and its multiplexer crossed the seam to the output registers at the notch's south edge.
set block [ord::get_db_block]
lassign [drain_registers 0] outputs port0
lassign $outputs out_x0 out_low

source $::env(TOP_FLOW_DIR)/outline.tcl
# Rows from just below the output registers down to the seam's upper edge plus 2.4 um, columns of
# 3.2 um from the notch's west edge plus 1 um, filled bit by bit so that each bit's entries sit
# together. Columns of 2.0 um packed the registers at 63% and overflowed the notch strip.
set pitch 3.2
set x_start [expr {max($out_x0, $quarter + 1.0)}]
set y_top [expr {$out_low - $row_height}]
set y_bottom [expr {$south_y + $slice_height + 2.4}]
set rows [expr {int(($y_top - $y_bottom) / $row_height)}]
set count 0
foreach entry $port0 {
  lassign $entry bit slot inst
  set column [expr {$count / $rows}]
  set row [expr {$count % $rows}]
  set x [expr {$x_start + $column * $pitch}]
  set y [expr {$y_top - ($row + 1) * $row_height}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  lappend ::pin_registers $inst
  incr count
}
utl::info FLW 952 [format "seam hold: %d registers of port 0 held in the notch strip, x %.1f to %.1f, y %.1f to %.1f (%d rows)" \
  $count $x_start [expr {$x_start + ($count / $rows + 1) * $pitch}] $y_bottom $y_top $rows]

# Port 7's drain registers (slice N2) are held in the notch-west strip beside N2's drain pins,
# in two columns from the seam upward around its output registers. With the strip capped,
# the placer spread them up to the north strip, 330 um from their pins, and the gated clock
# of each entry reached its 136 registers over 143 x 331 um.
lassign [drain_registers 7] outputs port7
lassign $outputs - out_low - out_high
set columns [list [expr {$slot_x(N2) + $slice_width + 5.2}] [expr {$slot_x(N2) + $slice_width + 7.6}]]
set y [expr {$north_y + 2.2}]
set count 0
foreach entry $port7 {
  lassign $entry bit slot inst
  if {$y > $out_low - 2 * $row_height && $y < $out_high + 2 * $row_height} {
    set y [expr {$out_high + 2 * $row_height}]
  }
  $inst setLocation [ord::microns_to_dbu [lindex $columns [expr {$count % 2}]]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  lappend ::pin_registers $inst
  incr count
  if {$count % 2 == 0} {
    set y [expr {$y + $row_height}]
  }
}
utl::info FLW 964 [format "drain hold: %d registers of port 7 held in the notch-west strip, y %.1f to %.1f" \
  $count [expr {$north_y + 2.2}] $y]
