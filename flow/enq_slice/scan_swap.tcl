set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SI joins scan_en until the chains are stitched, which keeps it constant in both modes without tie cells
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} continue
  set scan_master [$db findMaster SDFHx${drive}_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no scan flop SDFHx${drive}_$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
  incr swapped
}

# reset synchronizer stages keep their asynchronous reset and stay off the chains
set plain 0
set asynchronous 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFASRHQN* [$master getName]]} {
    incr asynchronous
    continue
  }
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    incr plain
    utl::warn FLW 922 "[$inst getName] ([$master getName]) has no scan flop"
  }
}
if {$plain} {
  utl::error FLW 923 "$plain flops left without scan"
}
utl::info FLW 924 "$swapped flops swapped for scan flops, $asynchronous asynchronous-reset flops left plain"
