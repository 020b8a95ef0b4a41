# One corner a session: with several loaded, every view would get the slow corner's clock-to-output.
# The session without a corner writes the abstract and the constraints.
source $::env(FLOW_VARS)

# the views carry sign-off's functional constraints, with scan_en held low, not the flow's
unset -nocomplain ::env(FLOW_SCAN_FREE)

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set slice_dir $::env(SLICE_VIEW_DIR)
if {$corner ni {none shift}} {
  set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
  foreach library [concat $::env($libraries) $slice_dir/enq_slice_$corner.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib] {
    read_liberty $library
  }
} else {
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
}
read_db $::env(TOP_DB)
source $::env(PLATFORM_BUILD)/layer_rc.tcl

# the shift mode's constraints, in a session of their own since both modes name the same clocks
if {$corner eq "shift"} {
  set ::clock_tree_built 1
  read_sdc [string map {.func.sdc .shift.sdc} $::env(TOP_SDC)]
  write_sdc -no_timestamp $view_dir/enq_top.shift.sdc
  exit
}

if {$corner eq "none"} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  write_sdc -no_timestamp $view_dir/enq_top.func.sdc
  write_abstract_lef -bloat_occupied_layers $view_dir/enq_top.lef
  exit
}

set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# the kit has one set of extraction rules, so the slow and fast parasitics are the same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $view_dir/enq_top_$corner.spef
write_spef $spef
read_spef $spef
if {$corner eq "typical"} {
  file delete $spef
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name enq_top_$corner -cell_name enq_top $view_dir/enq_top_$corner.lib
