export PLATFORM        = asap7
export DESIGN_NAME     = enq_top
export DESIGN_NICKNAME = enq_top

export TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/enq_top
include $(PLATFORM_BUILD)/platform.mk

# Synthesis takes enq_slice from its Liberty view, so its own module is left out here. A black box
# made from its RTL would carry the slice's parameters into the netlist.
export VERILOG_FILES      = $(PROJECT_ROOT)/rtl/enq_pkg.sv $(filter-out %/enq_pkg.sv %/enq_slice.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/enq_top.func.sdc
export CORNER             = WC
export ADDER_MAP_FILE    :=
# SLVT is loaded for the queue clock's tree alone (top.mk holds every SLVT cell out of synthesis
# and repair): with LVT trunk, tap and tree buffers the top's tree took 512 ps from the port to
# the north strip's latest gate tap and about 270 ps below it, against the hierarchy's 600 ps.
export ASAP7_USE_VT       = RVT LVT SLVT

# slice views and corners
export ADDITIONAL_LEFS = $(SLICE_VIEW_DIR)/enq_slice.lef
# The SRAM's view only lets the slice's units parse.
export ADDITIONAL_LIBS = $(SLICE_VIEW_DIR)/enq_slice_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(SLICE_VIEW_DIR)/enq_slice_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(SLICE_VIEW_DIR)/enq_slice_fast.lib
export HOLD_SLACK_MARGIN = 10

# the flow leaves scan_en free in the functional SDC, so it is buffered and shift paths get hold repair
export FLOW_SCAN_FREE = 1

# cells from the generated production list
export TOP_LAYER_RC           = $(PLATFORM_BUILD)/layer_rc.tcl
export LAYER_PARASITICS_FILE  = $(TOP_FLOW_DIR)/wire_rc.tcl
export MIN_BUF_CELL_AND_PORTS = $(PLATFORM_MIN_BUFFER_RVT) A Y
export HOLD_BUF_CELL          = $(PLATFORM_MIN_BUFFER_RVT)
export ABC_DRIVER_CELL        = $(PLATFORM_MIN_BUFFER_RVT)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL

# floorplan: the outline follows the slice's abstract, so it is set by the first hook
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/die.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/slices.tcl
# Rows stop half a channel short of the slices' sides, so vertical channels carry wires only,
# but for the clock trunk's island of rows in the channel above the clk_q pin (clock_island.tcl).
# The seam keeps 8 um of rows: without them W1's drain buffer had no rows near its pins, spread
# from the front end to the notch strip, and global routing overflowed more.
export MACRO_ROWS_HALO_X   = 5
export MACRO_ROWS_HALO_Y   = 2
# rows for the clock trunk's repeaters in the channel above the clk_q pin
export POST_TAPCELL_TCL    = $(TOP_FLOW_DIR)/clock_island.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

# Placement: the bus nets span whole rows of slices, where the top has only M7, so the placer's
# congestion estimate sees overflow that no cell move can relieve and is left out. The strips
# beside the slices' pins are capped by partial blockages instead (strip_density.tcl).
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
# The global placer's overflow counts held standard cells at their full area against the target
# density: a bin of port 2's output-register rows showed 4.78 um2 of held cells against 3.10
# allowed and no movable cell. Where held registers cover more than 55% of a bin, the overflow
# cannot fall, and the placer piles and spreads the other cells until the wire length doubles. The
# held registers exceed the target by 899 um2 at 1.2 um bins (512 a side, overflow stood at 0.225),
# by 160 um2 at 2.4 um (256, stood at 0.12) and by 0.5 um2 at 4.8 um (128), where the placer
# reaches 0.10 in 391 iterations at a wire length of 1.25e6 (runs/top_sixth_pass.rst).
export GLOBAL_PLACEMENT_ARGS  = -bin_grid_count 128

# The drain and notification output registers, the north drains' arrival registers and every
# drain buffer's registers are held during global placement, and the strips are capped
# (pin_registers.tcl and the files it reads: north_drains.tcl, drain_blocks.tcl, strip_density.tcl).
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/pin_registers.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/off_slices.tcl
# Port 7's block fills the notch-west strip's 4.86 um of rows to 56% with its registers, and the
# detailed placer found no site for one of them within its stock reach of 100 rows (27 um); the
# strip has free rows above the block. Holding one register in every second row instead made the
# block 303 um tall, and its read and clock-gate enable paths missed by 270 to 307 ps after the
# tree (runs/top_sixth_pass.rst).
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 400}

# scan: chains 0 to 7 pass through the slices, 8 and 9 hold the top's own flops by clock
export SCAN_CHAINS           = scan_in[8] scan_out[8] clk_q scan_in[9] scan_out[9] clk_f
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_placed.tcl

# Clock tree: an own trunk from the clk_q pin to a tap beside each slice clock pin and to taps
# for every 120 um of registers, leaf trees by the tree builder, then delay chains that bring
# every tap to the latest register. The SDC is read again once the tree is built.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
# The tree stage routes the tree with the global router's settings (post_cts.tcl), and the flow
# clears the router's variables in that stage, so they are handed on under names of its own.
export TOP_MIN_ROUTING_LAYER_CTS = $(MIN_ROUTING_LAYER)
export TOP_MAX_ROUTING_LAYER_CTS = $(MAX_ROUTING_LAYER)
export TOP_GLOBAL_ROUTE_ARGS_CTS = $(GLOBAL_ROUTE_ARGS)
export TOP_SDC_CTS            = $(PROJECT_ROOT)/constraints/enq_top.func.sdc

# the stock reports at every stage take minutes at this size, and the top's own reports replace them
export SKIP_REPORT_METRICS = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# FastRoute's layer assignment put the north bus over N0 on the blocked M3 and M5 (251 of 275
# nets at its middle) while M7 stayed at 2% use; CUGR routes in three dimensions and takes M7.
export GLOBAL_ROUTE_ARGS = -use_cugr -congestion_iterations 30 -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/global_route_layers.tcl
# Capacity adjustments of the global-route stage alone (global_route_layers.tcl), as pairs of
# layer and adjustment over the platform's 0.25 on M2 to M7: M5 and M6 at their full tracks and
# M2 at 0.4, which lift the long nets in the channels and strips off M2 and M3. The stage's hold
# repair is left to the repair on the routed database (0; 1 runs it), since on the incremental
# routes of the stage's repair it chased misses that the full reroute does not have and its
# buffers drew detours at the slices' drain pins. On one tree the full reroute then read -71.9 ps
# at SS with no wire overflow and no detour, against -1,168.4 ps, 14 units and 20 detours with
# the platform's capacities and the hold repair (runs/top_grt_stage_trials.rst).
export TOP_LAYER_ADJUST_GRT ?= M2 0.4 M5 0 M6 0
export TOP_HOLD_REPAIR_GRT ?= 0
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
# The repair after global routing is the project's (post_global_route.tcl): the flow's own
# stopped on RSZ-0074, where the resizer could not rebuild a net from CUGR's route (third,
# sixth and eighth runs), and the project's holds such a net and runs the step again.
export SKIP_INCREMENTAL_REPAIR = 1

# the slice's layout is merged into the top's GDS; the kit's SRAM has none
export ADDITIONAL_GDS  = $(SLICE_VIEW_DIR)/enq_slice.gds
export GDS_ALLOW_EMPTY = fakeram_256x128

# keeps the notch's system obstructions through the final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl

# Sign-off judges the top's drop from its bump sources. The flow's own analysis stops on the M8
# and M9 straps, which the platform gives no resistance (PSM-0021), so it is left out here.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
