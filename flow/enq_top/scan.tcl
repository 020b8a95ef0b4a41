source $::env(PROJECT_ROOT)/flow/enq_slice/scan_swap.tcl
