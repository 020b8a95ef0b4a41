set design_db $::env(DESIGN_DB)
set sdc $::env(DESIGN_SDC)
source [file join [file dirname [info script]] open_design.tcl]

set failures {}
proc fail {check message} {
  global failures
  puts "CHECK FAILED: $check: $message"
  lappend failures $check
}

# a constraint that matches nothing is an error, not a warning
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    error "STA-$id $message"
  }
  ::sta::sta_warn_only $id $message
}
if {[catch {read_sdc $sdc} message]} {
  fail constraints "$sdc: $message"
} else {
  puts "check constraints: $sdc read, every object query matched"
}

# every endpoint constrained, then the rest of check_setup
if {"constraints" in $failures} {
  fail unconstrained "not judged, the constraints were not read whole"
} elseif {![check_setup -unconstrained_endpoints -verbose]} {
  fail unconstrained "endpoints without a timing constraint (above)"
} elseif {![check_setup -verbose]} {
  fail unconstrained "check_setup reports problems (above)"
} else {
  puts "check unconstrained: every endpoint constrained, check_setup clean"
}

# macros inside the core, on the placement grid, apart from each other
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    fail macros "$name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is off the placement grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macros "$name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}
if {![llength $macros]} {
  fail macros "no macro in the design"
} elseif {"macros" ni $failures} {
  puts "check macros: [llength $macros] macros fixed, inside the core, on the grid, apart"
}

# every supply pin on a supply net, and each supply net one connected grid
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$floating} {
  fail supply "$floating supply pins are not connected"
}
# cells off the rows touch no rail yet, so before legalization the grid is judged with the fixed cells alone
set grid_scope {}
if {[catch {check_placement} message]} {
  set grid_scope -floorplanning
  puts "note: placement not legal yet ($message), grids judged with macros, taps and pins only"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail supply "no net $net"
  } elseif {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
    fail supply "$net: $message"
  }
}
if {"supply" ni $failures} {
  puts "check supply: every supply pin connected, VDD and VSS grids whole"
}

if {[llength $failures]} {
  puts "FAILED: [lsort -unique $failures]"
  exit 1
}
puts "PASSED: constraints, unconstrained, macros, supply"
