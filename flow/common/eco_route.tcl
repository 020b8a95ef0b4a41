# Placement and routing steps of a repair on a routed database (flow/enq_slice/eco.tcl,
# flow/enq_top/eco.tcl): cells are compared with a snapshot taken before the repair, new and
# resized cells are legalized with every other cell held, and the nets at their pins are taken up
# and routed again, incrementally, with any nets the caller adds.

# name -> {location master} of every instance
proc eco_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

# legalize new and resized cells only
proc eco_legalize {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left 0 -right 0
  # A cell with no free site within the placer's default reach (500 sites, 100 rows) is named,
  # with where it stood, and the legalization is run again with a reach over the whole die
  # (in um), which still takes the nearest free site: on the top's second repair round one
  # slew buffer of 1,492, in the full 10 um strip between slices 6 and 7, found none.
  utl::teeStringBegin
  set failed [catch {detailed_placement} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set names [regexp -all -inline {DPL-0035\]\s+(\S+)} $log]
    if {![llength $names]} {
      error $message
    }
    foreach {match name} $names {
      set inst [[ord::get_db_block] findInst $name]
      lassign [$inst getLocation] x y
      utl::warn FLW 939 [format "%s (%s) found no site near (%.3f, %.3f) um" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    detailed_placement -max_displacement {2000 400}
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires taken up: the nets at the pins of every cell that is new, moved or resized, the nets
# named in extra (a dict of name -> dbNet), and the nets stranded on a gcell line (below). The
# incremental global route started before the repair is ended here (with end_args), and the
# detailed router routes what has no wire, in at most end_iter rounds.
proc eco_reroute {before extra drc_report {end_args {}} {end_iter 64}} {
  set block [ord::get_db_block]
  set changed {}
  set taken $extra
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set taken [$net getName] $net
      }
    }
  }

  # A kept wire that meets a pin exactly on a gcell line stops the router with DRT-1231 once a
  # worker's box starts on that line, because the wire end is inside the box and every access
  # point of the pin is outside it. Such nets are taken up too and routed again from their guides.
  set grid [$block getGCellGrid]
  set on_line {}
  foreach x [$grid getGridX] {
    dict set on_line x$x 1
  }
  foreach y [$grid getGridY] {
    dict set on_line y$y 1
  }
  set decoder [odb::dbWireDecoder]
  set stranded 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [dict exists $taken [$net getName]]} continue
    set points {}
    $decoder begin [$net getWire]
    for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
      if {$op == 4 || $op == 5} {
        lassign [$decoder getPoint] x y
        if {[dict exists $on_line x$x] || [dict exists $on_line y$y]} {
          lappend points $x $y
        }
      }
    }
    if {![llength $points]} continue
    foreach iterm [$net getITerms] {
      foreach {layer box} [join [$iterm getGeometries]] {
        foreach {x y} $points {
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            dict set taken [$net getName] $net
            utl::info FLW 951 "[$net getName] meets [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on a gcell line at ($x $y)"
            incr stranded
            break
          }
        }
        if {[dict exists $taken [$net getName]]} break
      }
      if {[dict exists $taken [$net getName]]} break
    }
  }

  dict for {name net} $taken {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 950 "[llength $changed] cells changed, [dict size $taken] nets rerouted ($stranded on a gcell line)"
  global_route -end_incremental {*}$end_args

  detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1
}
