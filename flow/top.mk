include flow/common/orfs.mk
include flow/common/final_round.mk

TOP_WORK    := build/enq_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/enq_top/base
TOP_CORES   := 8
SLICE_VIEW  := $(TOP_WORK)/slice_view

-include $(PLATFORM_OUT)/platform.mk

# SLVT cells only where the clock tree names them (clock_tree.tcl): synthesis and repair keep to
# RVT and LVT, so the top's SLVT share is its clock buffers.
TOP_DONT_USE := *_ASAP7_75t_SL

TOP_FLOW = \
  DESIGN_CONFIG=$(CURDIR)/flow/enq_top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  PROJECT_ROOT=$(CURDIR) \
  PLATFORM_BUILD=$(CURDIR)/$(PLATFORM_OUT) \
  SLICE_VIEW_DIR=$(CURDIR)/$(SLICE_VIEW) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS="$(PLATFORM_DONT_USE) $(TOP_DONT_USE)"

TOP_OPENROAD = openroad -no_init -no_splash -threads $(TOP_CORES) -exit
TOP_ENV = FLOW_VARS=$(CURDIR)/$(TOP_WORK)/objects/asap7/enq_top/base/vars.tcl PLATFORM_BUILD=$(PLATFORM_OUT) TOP_FLOW_DIR=flow/enq_top

# Slice views: the routed slice's hand-off views once they exist, else views written here from
# its latest database (global route, tree or placement), else its floorplan.
SLICE_HANDOFF := build/enq_slice/views
SLICE_STAGES  := build/enq_slice/results/asap7/enq_slice/base
TOP_SLICE_DB ?= $(firstword $(wildcard $(SLICE_STAGES)/5_1_grt.odb $(SLICE_STAGES)/4_cts.odb build/enq_slice/enq_slice_placed.odb) \
  $(SLICE_STAGES)/2_floorplan.odb)
TOP_SLICE_VIEW_ENV = SLICE_VARS=build/enq_slice/objects/asap7/enq_slice/base/vars.tcl SLICE_DB=$(TOP_SLICE_DB) \
  SLICE_SDC=constraints/enq_slice.func.sdc PLATFORM_BUILD=$(PLATFORM_OUT) VIEW_DIR=$(SLICE_VIEW)

.PHONY: top-slice-view top-synth top-floorplan top-place top-grt top-image
top-slice-view: $(PLATFORM_OUT)/platform.mk
	@mkdir -p $(SLICE_VIEW)
	if [ -f $(SLICE_HANDOFF)/enq_slice_fast.lib ]; then \
	  cp $(SLICE_HANDOFF)/enq_slice.lef $(SLICE_HANDOFF)/enq_slice_slow.lib $(SLICE_HANDOFF)/enq_slice_typical.lib \
	    $(SLICE_HANDOFF)/enq_slice_fast.lib $(SLICE_HANDOFF)/enq_slice.gds $(SLICE_VIEW)/; \
	else \
	  for corner in slow typical fast; do \
	    $(TOP_SLICE_VIEW_ENV) VIEW_CORNER=$$corner $(TOP_OPENROAD) flow/enq_top/slice_view.tcl > $(SLICE_VIEW)/$$corner.log || exit 1; \
	  done; \
	fi

# Every stage reads the slice's views, so they are copied first: a top built on stale views
# was routed to pins that the routed slice had moved.
top-synth top-floorplan top-place top-cts top-grt top-route top-final: top-slice-view

top-synth: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(TOP_WORK),enq_top,$(TOP_FLOW),synth)

top-floorplan: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(TOP_WORK),enq_top,$(TOP_FLOW),floorplan)

# the placed database includes the flow's setup repair after legalization
top-place: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(TOP_WORK),enq_top,$(TOP_FLOW),place place_repair_timing)
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_WORK)/enq_top_placed.odb
	$(TOP_ENV) DESIGN_DB=$(TOP_WORK)/enq_top_placed.odb DESIGN_SDC=constraints/enq_top.func.sdc \
	  $(TOP_OPENROAD) flow/common/report_placed.tcl | tee $(TOP_WORK)/placed_timing.rpt

# each stage from the tree on leaves a timing report at both corners and its worst setup endpoints
TOP_REPORT = $(TOP_ENV) DESIGN_SDC=constraints/enq_top.func.sdc $(TOP_OPENROAD) flow/common/report_stage.tcl

top-cts: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(TOP_WORK),enq_top,$(TOP_FLOW),cts)
	DESIGN_DB=$(TOP_RESULTS)/4_cts.odb PARASITICS=placement ENDPOINTS_FILE=$(TOP_WORK)/cts_endpoints.txt \
	  $(TOP_REPORT) > $(TOP_WORK)/cts_stage.rpt

# the strip and channel budget from the flow's guides fails above 75% of derated capacity
top-grt: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(TOP_WORK),enq_top,$(TOP_FLOW),grt)
	DESIGN_DB=$(TOP_RESULTS)/5_1_grt.odb PARASITICS=global_routing ENDPOINTS_FILE=$(TOP_WORK)/grt_endpoints.txt \
	  $(TOP_REPORT) > $(TOP_WORK)/grt_stage.rpt
	set -o pipefail; $(TOP_ENV) PROJECT_ROOT=$(CURDIR) DESIGN_DB=$(TOP_RESULTS)/5_1_grt.odb DESIGN_GUIDE=$(TOP_RESULTS)/route.guide \
	  $(TOP_OPENROAD) flow/enq_top/track_budget.tcl 2>&1 | grep -v '^\[WARNING STA' | tee $(TOP_WORK)/track_budget.rpt | tail -22

top-route: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(TOP_WORK),enq_top,$(TOP_FLOW),route)

top-final: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(TOP_WORK),enq_top,$(TOP_FLOW),finish)
	DESIGN_DB=$(TOP_RESULTS)/6_final.odb PARASITICS=rcx ENDPOINTS_FILE=$(TOP_WORK)/final_endpoints.txt \
	  $(TOP_REPORT) > $(TOP_WORK)/final_stage.rpt

# The routed top's timing on its OpenRCX extraction, which is written beside the database
# (5_route.spef) for the repair below.
.PHONY: top-route-report top-eco
top-route-report: $(PLATFORM_OUT)/platform.mk
	DESIGN_DB=$(TOP_RESULTS)/5_route.odb PARASITICS=rcx ENDPOINTS_FILE=$(TOP_WORK)/route_endpoints.txt \
	  $(TOP_REPORT) > $(TOP_WORK)/route_stage.rpt
	grep -E '^(cells|slow|fast|clock)' $(TOP_WORK)/route_stage.rpt

# Repair on the routed top (flow/enq_top/eco.tcl) on that extraction, with the nets at the
# detailed router's remaining markers taken up and routed again, then the flow's final report
# and GDS on the repaired database as the variant eco, and its timing on OpenRCX (which writes
# the extraction beside it).
TOP_ECO := $(TOP_WORK)/results/asap7/enq_top/eco
TOP_ECO_ENV = $(TOP_ENV) PROJECT_ROOT=$(CURDIR) ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=10 \
  TOP_SDC=constraints/enq_top.func.sdc ECO_MARKER_REACH=2 ECO_EDGE_SCREEN_LAYER=M7 ECO_EDGE_SCREEN=1.0 ECO_SLEW_REPAIR=1

# $(1) variant, $(2) routed database, $(3) its extraction, $(4) its router markers, $(5) the
# router's last round, $(6) the OpenROAD command line
define top_eco_round
	@mkdir -p $(TOP_WORK)/results/asap7/enq_top/$(1)
	$(TOP_ENV) ECO_START=$(2) ECO_GRID_DB=$(TOP_WORK)/results/asap7/enq_top/$(1)/grid.odb \
	  $(TOP_OPENROAD) flow/enq_top/eco_grid.tcl > $(TOP_WORK)/$(1)_grid.log 2>&1
	$(TOP_ECO_ENV) ECO_START=$(TOP_WORK)/results/asap7/enq_top/$(1)/grid.odb ECO_SPEF=$(3) ECO_DIR=$(TOP_WORK)/results/asap7/enq_top/$(1) \
	  ECO_ROUTE_DRC=$(4) ECO_ROUTE_ITERS=$(5) $(6) flow/enq_top/eco.tcl > $(TOP_WORK)/$(1).log 2>&1
	cp $(TOP_WORK)/results/asap7/enq_top/$(1)/6_1_fill.sdc $(TOP_WORK)/results/asap7/enq_top/$(1)/6_final.sdc
	$(MAKE) --no-print-directory -C $(FLOW_HOME) $(TOP_FLOW) FLOW_VARIANT=$(1) do-6_report do-gds
	DESIGN_DB=$(TOP_WORK)/results/asap7/enq_top/$(1)/6_final.odb PARASITICS=rcx ENDPOINTS_FILE=$(TOP_WORK)/$(1)_endpoints.txt \
	  $(TOP_REPORT) > $(TOP_WORK)/$(1)_stage.rpt
	grep -E '^(cells|slow|fast|clock)' $(TOP_WORK)/$(1)_stage.rpt
endef

top-eco: top-route-report
	$(call top_eco_round,eco,$(TOP_RESULTS)/5_route.odb,$(TOP_RESULTS)/5_route.spef,$(TOP_WORK)/reports/asap7/enq_top/base/5_route_drc.rpt,64,$(TOP_OPENROAD))

# A second round of the same repair on the first round's database, extraction and router
# markers, as the variant eco2. In the first round the router's count fell from 37 to 16
# between its rounds 20 and 64 (two hours at 8 threads), all of them M6 jogs of the kind that
# the edge screens now keep out, so this round stops after 40. It runs at 12 threads.
TOP_ECO2 := $(TOP_WORK)/results/asap7/enq_top/eco2
.PHONY: top-eco2
top-eco2: $(PLATFORM_OUT)/platform.mk
	$(call top_eco_round,eco2,$(TOP_ECO)/6_final.odb,$(TOP_ECO)/6_final.spef,$(TOP_ECO)/eco_route_drc.rpt,40,openroad -no_init -no_splash -threads 12 -exit)

# A third round on the second round's result, as the variant eco3. Its slew repair is left out,
# since the second round's added buffers only at the ends of spans over the slices; it rebuilds
# the grid with the 5 um M8 and M9 pitch and meets the resets' removal in the shift mode.
TOP_ECO3 := $(TOP_WORK)/results/asap7/enq_top/eco3
.PHONY: top-eco3
top-eco3: $(PLATFORM_OUT)/platform.mk
	$(call top_eco_round,eco3,$(TOP_ECO2)/6_final.odb,$(TOP_ECO2)/6_final.spef,$(TOP_ECO2)/eco_route_drc.rpt,40,ECO_SLEW_REPAIR=0 openroad -no_init -no_splash -threads 10 -exit)

# hand-off views of the routed top, from the round of its repair that sign-off judges
# (flow/common/final_round.mk), one session for each corner
TOP_VIEWS = $(TOP_WORK)/views
TOP_FINAL = $(TOP_WORK)/results/asap7/enq_top/$(TOP_VARIANT)
TOP_VIEW_ENV = $(TOP_ENV) TOP_DB=$(TOP_FINAL)/6_final.odb TOP_SDC=constraints/enq_top.func.sdc \
  VIEW_DIR=$(TOP_VIEWS) SLICE_VIEW_DIR=$(SLICE_VIEW)

.PHONY: top-cts top-route top-final top-views
top-views: $(PLATFORM_OUT)/platform.mk
	@mkdir -p $(TOP_VIEWS)
	for corner in none shift slow typical fast; do \
	  $(TOP_VIEW_ENV) VIEW_CORNER=$$corner $(TOP_OPENROAD) flow/enq_top/views.tcl > $(TOP_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	cp $(TOP_FINAL)/6_final.v $(TOP_VIEWS)/enq_top.v
	cp $(TOP_FINAL)/6_final.gds $(TOP_VIEWS)/enq_top.gds
	cp $(TOP_RESULTS)/3_scan_chains.txt $(TOP_VIEWS)/enq_top_scan_chains.txt

top-image:
	$(TOP_ENV) PROJECT_ROOT=$(CURDIR) DESIGN_DB=$(TOP_WORK)/enq_top_placed.odb DESIGN_IMAGE=$(TOP_WORK)/enq_top_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/enq_top/image.tcl

.PHONY: top-image-routed
TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(SLICE_VIEW)/enq_slice.lef

top-image-routed:
	$(PYTHON) flow/common/layout_image.py $(TOP_FINAL)/6_final.def $(TOP_WORK)/enq_top_routed.png $(TOP_LEFS)

# feed points of the bumps for sign-off's drop analysis, from the top's grid
.PHONY: top-bumps
top-bumps:
	$(TOP_ENV) BUMP_DB=$(TOP_RESULTS)/2_floorplan.odb BUMP_OUT=signoff/enq_top.bumps.toml $(TOP_OPENROAD) scripts/bump_sources.tcl
