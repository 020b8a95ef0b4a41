# Setup repair to the stage's margin, then hold repair, with the clock tree held out of both.
# Hold buffers may use setup slack down to zero, since the margin is a target for setup
# repair and not a reserve, and the buffer count may reach 40% of the cells, because every
# scan flop's SI pin can need one.
proc repair_stage {setup_margin} {
  set block [ord::get_db_block]
  set tree {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend tree [$port getNet]
      }
    }
  }
  set nets $tree
  set tree {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output [expr {[string match BUF* [[$inst getMaster] getName]] ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  foreach net $tree {
    $net setDoNotTouch 1
  }
  # Past about 1,000 moves the repair stops gaining: after the tree the worst slack stood still
  # from move 56 on, and at global route from move 771 to move 2,521, where it was stopped.
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 1000 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -max_buffer_percent 40 -verbose
  foreach net $tree {
    $net setDoNotTouch 0
  }
  utl::info FLW 942 "[llength $tree] clock nets held out of repair"
}
