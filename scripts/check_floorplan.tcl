set design_db $::env(DESIGN_DB)
source $::env(FLOW_VARS)
read_db $design_db

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
proc fail {message} {
  global failures
  puts "FLOORPLAN FAILED: $message"
  incr failures
}

# A miss is counted unless signoff/pending lists it under its key with the figure measured
# here, so that a known miss lets work land and any other figure fails.
set pending_file [file join [file dirname [file dirname [file normalize [info script]]]] signoff pending]
set listed 0
proc listed_miss {key message figure} {
  global pending_file listed
  set handle [open $pending_file]
  set rows [split [read $handle] \n]
  close $handle
  foreach row $rows {
    if {![regexp {^(\S+)\s} $row -> row_key] || $row_key ne $key} continue
    if {[string first $figure $row] < 0} {
      fail "$message, and signoff/pending lists $key without $figure"
      return
    }
    puts "FLOORPLAN MISS: $message, listed in signoff/pending as $key"
    incr listed
    return
  }
  fail $message
}
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}
proc read_list {path} {
  set names {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    set name [lindex [split $line #] 0]
    if {[string trim $name] ne ""} {
      lappend names [string trim $name]
    }
  }
  close $handle
  return $names
}

# utilization: standard cells, taps and SRAMs over the core
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%% of a %s x %s um core" $utilization [um [$core dx]] [um [$core dy]]]
if {abs($utilization - 54.0) > 4.0} {
  listed_miss slice_utilization [format "utilization %.1f%% is not within 4 points of 54%%" $utilization] \
    [format %.1f%% $utilization]
}

# SRAMs: two columns on the core edges, pins toward the logic
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
if {[llength $macros] != 4} {
  fail "[llength $macros] macros, expected four fakeram_256x128"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set pins_left 0
  set pins_right 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    if {abs([$pin_box xMin] - [$box xMin]) < abs([$box xMax] - [$pin_box xMax])} {
      incr pins_left
    } else {
      incr pins_right
    }
  }
  if {[$box xMin] == [$core xMin]} {
    set side west
    set facing [expr {$pins_right > 0 && $pins_left == 0}]
    set expected MY
  } elseif {abs([$box xMax] - [$core xMax]) < [[[lindex [$block getRows] 0] getSite] getWidth]} {
    set side east
    set facing [expr {$pins_left > 0 && $pins_right == 0}]
    set expected R0
  } else {
    fail "$name is not flush with the west or east core edge"
    continue
  }
  puts "macro $name $side column, $orientation, ([um [$box xMin]] [um [$box yMin]]) to ([um [$box xMax]] [um [$box yMax]])"
  if {$orientation ne $expected} {
    fail "$name in the $side column is $orientation, expected $expected"
  }
  if {!$facing} {
    fail "$name pins do not all face the logic between the columns"
  }
  if {[$box yMin] != [$core yMin] && [$box yMin] - [$core yMin] < 14 * $dbu} {
    set below 1
    foreach other $macros {
      if {[[$other getBBox] yMax] <= [$box yMin] && [[$other getBBox] xMin] == [$box xMin]} {
        set below 0
      }
    }
    if {$below} {
      fail "$name leaves a strip under 14 um below it"
    }
  }
}

# keep-outs: rows cut around each SRAM, and a soft blockage on its pin side
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
  set pin_side [expr {[$box xMin] == [$core xMin] ? [$box xMax] + $halo_x : [$box xMin] - $halo_x}]
  set reserved 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage isSoft] && ([$blockage_box xMin] == $pin_side || [$blockage_box xMax] == $pin_side) &&
        [$blockage_box yMin] <= [$box yMin] && [$blockage_box yMax] >= [$box yMax]} {
      set reserved 1
    }
  }
  if {!$reserved} {
    fail "no hold-buffer reserve beside the pins of [$inst getName]"
  }
}

# pin sides and layers
set east_column_top [$core yMin]
foreach inst $macros {
  if {[[$inst getBBox] xMax] > $core_middle} {
    set east_column_top [expr {max($east_column_top, [[$inst getBBox] yMax])}]
  }
}
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side north
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne "M6"} {
      fail "supply port $name is on $layer, the top joins the slice on M6"
    }
    continue
  }
  dict incr sides $side
  if {$name eq "clk_q"} {
    if {$side ne "north" || $layer ne "M5"} {
      fail "port $name is on the $side edge on $layer, expected north on M5"
    }
  } elseif {[regexp {^(in_|ovf_|hold$|rst_q_n$|scan_)} $name]} {
    if {$side ne "south" || $layer ne "M5"} {
      fail "port $name is on the $side edge on $layer, expected south on M5"
    }
  } elseif {[regexp {^(dr_|nt_)} $name]} {
    if {$side ne "east" || $layer ne "M4"} {
      fail "port $name is on the $side edge on $layer, expected east on M4"
    } elseif {[$box yMin] < $east_column_top} {
      fail "port $name at y [um [$box yMin]] is beside the east SRAM column, below [um $east_column_top]"
    }
  } else {
    fail "port $name has no planned side"
  }
}
puts "pins by edge: $sides"

# routing layers and flow settings
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), slices route on M1 to M6"
}
set top_level [[$block getTech] findLayer M6]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        fail "supply wire of [$net getName] on [[$wire getTechLayer] getName], above M6"
        break
      }
    }
  }
}
if {$::env(CORNER) ne "WC"} {
  fail "CORNER is $::env(CORNER), synthesis must use WC"
}
if {[string trim $::env(ADDER_MAP_FILE)] ne ""} {
  fail "ADDER_MAP_FILE is set, the adder map must stay empty"
}
set dont_use [read_list $::env(PLATFORM_BUILD)/dont_use.txt]
set missing [lmap cell $dont_use { expr {$cell in $::env(DONT_USE_CELLS) ? [continue] : $cell} }]
if {[llength $missing]} {
  fail "DONT_USE_CELLS lacks [llength $missing] cells of the production list, such as [lindex $missing 0]"
}
set production [read_list $::env(PLATFORM_BUILD)/production.txt]
set clock_cells [read_list $::env(PLATFORM_BUILD)/clock_cells.txt]
foreach cell $::env(CTS_BUF_LIST) {
  if {$cell ni $clock_cells} {
    fail "clock tree buffer $cell is not on the clock cell list"
  }
}
set outside {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {$name ni $production} {
    dict incr outside $name
  }
  if {[$master isSequential] && ![string match SDFH* $name] && ![string match ICG* $name]} {
    incr plain_flops
  }
}
dict for {name count} $outside {
  fail "$count instances of $name, which is not on the production list"
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}

# only clock gates, buffers and inverters between the clock port and the clock pins
set pending [list [[$block findBTerm clk_q] getNet]]
set seen {}
set clock_sinks 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      incr clock_sinks
      continue
    }
    if {[$master getName] ni $clock_cells} {
      fail "[$inst getName] ([$master getName]) is on a clock net and is no clock gate, buffer or inverter"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "clock: [dict size $seen] nets reach $clock_sinks clock pins"

# the scan chain runs from scan_in through every scan flop on SI and QN, with buffers or
# inverters between them, to scan_out
proc chain_targets {net depth} {
  set targets {}
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_out] >= 0} {
    lappend targets scan_out
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend targets $inst
    } elseif {$depth < 6 && [regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend targets {*}[chain_targets [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $targets
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set net [[$block findBTerm scan_in] getNet]
set chained 0
set reached_out 0
while {$chained <= $scan_flops} {
  set targets [chain_targets $net 0]
  if {[llength $targets] != 1} {
    fail "scan chain: net [$net getName] leads to [llength $targets] chain stages, not one"
    break
  }
  if {$targets eq "scan_out"} {
    set reached_out 1
    break
  }
  incr chained
  set net [[$targets findITerm QN] getNet]
}
if {!$reached_out} {
  fail "scan chain: scan_in does not reach scan_out"
} elseif {$chained != $scan_flops} {
  fail "scan chain: $chained of $scan_flops scan flops on the chain"
}
puts "scan: $chained of $scan_flops scan flops between scan_in and scan_out"

if {$failures} {
  puts "FLOORPLAN FAILED: $failures problems"
  exit 1
}
if {$listed} {
  puts "FLOORPLAN PASSED except for listed misses: $listed"
} else {
  puts "FLOORPLAN PASSED"
}
