export PLATFORM        = asap7
export DESIGN_NAME     = enq_slice
export DESIGN_NICKNAME = enq_slice

SLICE_DIR = $(PROJECT_ROOT)/flow/enq_slice
include $(PLATFORM_BUILD)/platform.mk

# synthesis
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/enq_slice.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/enq_slice.func.sdc
export SLICE_SDC          = $(SDC_FILE)
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE    :=
export SYNTH_ARGS        ?=

# kit macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# cells from the generated production list
export LAYER_PARASITICS_FILE  = $(PLATFORM_BUILD)/layer_rc.tcl
export MIN_BUF_CELL_AND_PORTS = $(PLATFORM_MIN_BUFFER_LVT) A Y
export HOLD_BUF_CELL          = $(PLATFORM_MIN_BUFFER_LVT)
export ABC_DRIVER_CELL        = $(PLATFORM_MIN_BUFFER_LVT)
export CTS_BUF_LIST           = $(PLATFORM_CTS_BUFFERS_LVT)

# floorplan: outline 91.206 x 224.1 um, core from 54% utilization at synthesis (REPLAY_DEPTH 2)
export DIE_AREA            = 0 0 91.206 224.100
export CORE_AREA           = 0.540 1.080 90.666 223.020
export FOOTPRINT_TCL       = $(SLICE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(SLICE_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export TAPCELL_TCL         = $(SLICE_DIR)/taps.tcl
export PDN_TCL             = $(SLICE_DIR)/pdn.tcl

# placement
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl
export PRE_RESIZE_TCL        = $(SLICE_DIR)/resize.tcl
export POST_RESIZE_TCL       = $(SLICE_DIR)/resized.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# clock tree: the SDC is read again once the tree is built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_DIR)/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
