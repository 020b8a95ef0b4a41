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

# floorplan: outline 91.206 x 224.1 um, core sized at 54% utilization at synthesis with REPLAY_DEPTH 2;
# the core starts four rows up, where the SRAMs flush with it have their pins on M4 tracks
export DIE_AREA            = 0 0 91.206 224.100
export CORE_AREA           = 0.540 2.160 90.666 223.020
export FOOTPRINT_TCL       = $(SLICE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(SLICE_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export TAPCELL_TCL         = $(SLICE_DIR)/taps.tcl
export PDN_TCL             = $(SLICE_DIR)/pdn.tcl

# timing at both corners of sign-off; the SRAM has one view, which serves both
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# Setup repair margins in ps, one for each stage that repairs. Each must cover the slack lost from
# that stage to sign-off at 95% of the 1,000 worst endpoints.
export SLICE_SETUP_MARGIN_PLACE = 110
export SLICE_SETUP_MARGIN_CTS   = 105
export SLICE_SETUP_MARGIN_GRT   = 70

# the stock metric reports time paths from every input, which never ends where scan_en gates the clock
export SKIP_REPORT_METRICS = 1

# placement: one scan chain from scan_in to scan_out, stitched by location
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export SCAN_CHAINS           = scan_in scan_out clk_q
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/global_placed.tcl
export PRE_RESIZE_TCL        = $(SLICE_DIR)/resize.tcl
export POST_RESIZE_TCL       = $(SLICE_DIR)/resized.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_DIR)/placed.tcl

# Clock tree of SLVT BUFx12 on M4 to M6, SRAMs on the register tree; the SDC is read again once the
# tree is built. The LVT tree took 283 to 321 ps at SS, against the slice's share of about 250 ps
# of the hierarchy's 600 ps insertion.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export MIN_CLK_ROUTING_LAYER  = M4
export PRE_CTS_TCL            = $(SLICE_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_DIR)/post_cts.tcl

# routing; the repair after global routing is the slice's own hook, with its margins
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M6
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(SLICE_DIR)/post_global_route.tcl

# the kit's SRAM has no layout
export GDS_ALLOW_EMPTY = fakeram_256x128
