# The slice's swap serves the top. Its closing check also counts the reset synchronizers'
# first stages, which keep their asynchronous reset and stay off the chains, so that error
# is caught here and the check is made again with those stages allowed.
if {[catch {source $::env(PROJECT_ROOT)/flow/enq_slice/scan_swap.tcl} message]} {
  puts "scan: $message"
}

set plain {}
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[string match SDF* [$master getName]] || [string match ICG* [$master getName]]} continue
  if {[regexp {u_rst_sync_[qf]\.async_stage} [$instance getName]]} continue
  lappend plain "[$instance getName] ([$master getName])"
}
if {[llength $plain]} {
  utl::error FLW 931 "flops left without scan: [join $plain {, }]"
}
