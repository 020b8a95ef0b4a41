include flow/common/orfs.mk

TOP_WORK    := build/enq_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/enq_top/base
TOP_CORES   := 6
SLICE_VIEW  := $(TOP_WORK)/slice_view

-include $(PLATFORM_OUT)/platform.mk

TOP_FLOW = \
  DESIGN_CONFIG=$(CURDIR)/flow/enq_top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  PROJECT_ROOT=$(CURDIR) \
  PLATFORM_BUILD=$(CURDIR)/$(PLATFORM_OUT) \
  SLICE_VIEW_DIR=$(CURDIR)/$(SLICE_VIEW) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS="$(PLATFORM_DONT_USE)"

TOP_OPENROAD = openroad -no_init -no_splash -threads $(TOP_CORES) -exit
TOP_ENV = FLOW_VARS=$(CURDIR)/$(TOP_WORK)/objects/asap7/enq_top/base/vars.tcl PLATFORM_BUILD=$(PLATFORM_OUT) TOP_FLOW_DIR=flow/enq_top

# slice views from its latest database: placed once it is, else its floorplan
SLICE_VIEW_DB ?= $(firstword $(wildcard build/enq_slice/enq_slice_placed.odb) build/enq_slice/results/asap7/enq_slice/base/2_floorplan.odb)
SLICE_VIEW_ENV = SLICE_VARS=build/enq_slice/objects/asap7/enq_slice/base/vars.tcl SLICE_DB=$(SLICE_VIEW_DB) \
  SLICE_SDC=constraints/enq_slice.func.sdc PLATFORM_BUILD=$(PLATFORM_OUT) VIEW_DIR=$(SLICE_VIEW)

.PHONY: top-slice-view top-synth top-floorplan top-place top-grt top-image
top-slice-view: $(PLATFORM_OUT)/platform.mk
	@mkdir -p $(SLICE_VIEW)
	$(SLICE_VIEW_ENV) VIEW_CORNER=slow $(TOP_OPENROAD) flow/enq_top/slice_view.tcl > $(SLICE_VIEW)/slow.log
	$(SLICE_VIEW_ENV) VIEW_CORNER=typical $(TOP_OPENROAD) flow/enq_top/slice_view.tcl > $(SLICE_VIEW)/typical.log
	$(SLICE_VIEW_ENV) VIEW_CORNER=fast $(TOP_OPENROAD) flow/enq_top/slice_view.tcl > $(SLICE_VIEW)/fast.log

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

# fails on any overflow, after printing the strip and channel budget
top-grt:
	$(TOP_ENV) PROJECT_ROOT=$(CURDIR) DESIGN_DB=$(TOP_WORK)/enq_top_placed.odb DESIGN_SDC=constraints/enq_top.func.sdc \
	  $(TOP_OPENROAD) flow/enq_top/global_route.tcl > $(TOP_WORK)/global_route.rpt 2>&1; \
	status=$$?; grep -v '^\[WARNING STA' $(TOP_WORK)/global_route.rpt | tail -40; exit $$status

top-image:
	$(TOP_ENV) PROJECT_ROOT=$(CURDIR) DESIGN_DB=$(TOP_WORK)/enq_top_placed.odb DESIGN_IMAGE=$(TOP_WORK)/enq_top_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/enq_top/image.tcl
