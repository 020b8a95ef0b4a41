source $::env(TOP_FLOW_DIR)/outline.tcl

# the die is polygonal, so rows, pins, grid and routing all stop at the notch
set ::env(DIE_AREA) $die_polygon
set ::env(CORE_AREA) $core_polygon
puts "outline: slice [format %.3f $slice_width] x [format %.3f $slice_height] um, Q = [format %.2f $quarter] um"
