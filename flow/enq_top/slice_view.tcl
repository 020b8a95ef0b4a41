# One corner a session: with several loaded, every view would get the slow corner's clock-to-output.
source $::env(SLICE_VARS)
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(SLICE_DB)
source $::env(PLATFORM_BUILD)/layer_rc.tcl

# with timing_view set the slice's constraints put no driver on the clock port, which
# write_timing_model would otherwise count into every arc
set ::timing_view 1
read_sdc $::env(SLICE_SDC)

set placed 0
foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock] && [$instance isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
} else {
  puts "slice view: $::env(SLICE_DB) is not placed, arcs carry no wire"
}

write_timing_model -library_name enq_slice_$corner -cell_name enq_slice $::env(VIEW_DIR)/enq_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/enq_slice.lef
}
