# the output registers move again in legalization and repair
foreach inst $::pin_registers {
  $inst setPlacementStatus PLACED
}

# The strips' density caps guide the global placer only. The detailed placer takes any
# blockage that is not soft for a hard one and found no sites for the strips' cells.
set caps 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && ![$blockage isSystemReserved]} {
    odb::dbBlockage_destroy $blockage
    incr caps
  }
}
utl::info FLW 961 "$caps strip density caps removed after global placement"

# Global placement ends with cells in the notch (849 in the sixth pass), which the placer counts
# as free space, some beyond the detailed placer's reach of 27 um from a row. They are moved to
# its nearer edge.
source $::env(TOP_FLOW_DIR)/notch.tcl
utl::info FLW 951 "[move_out_of_notch] cells moved out of the notch"

source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/common/connect_supplies.tcl
