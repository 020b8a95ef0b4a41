set design_db $::env(DESIGN_DB)
set sdc $::env(DESIGN_SDC)
source [file join [file dirname [info script]] open_design.tcl]
read_sdc $sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set slvt 0
set taps 0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {[$master isSequential]} { incr flops }
  if {[regexp {^BUF} $name]} { incr buffers }
}

puts "cells $cells (sequential $flops, buffers $buffers), taps $taps"
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# a loop the level names, such as a pointer that is read and written in one cycle
if {[info exists ::env(REPORT_LOOP)]} {
  set loop [get_cells $::env(REPORT_LOOP)]
  puts "loop $::env(REPORT_LOOP): [llength $loop] registers"
  report_checks -from $loop -to $loop -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout} -digits 1
}
