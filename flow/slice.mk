include flow/common/orfs.mk

SLICE_WORK    := build/enq_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/enq_slice/base
SLICE_CORES   := 8

-include $(PLATFORM_OUT)/platform.mk

SLICE_FLOW = \
  DESIGN_CONFIG=$(CURDIR)/flow/enq_slice/config.mk \
  WORK_HOME=$(CURDIR)/$(SLICE_WORK) \
  PROJECT_ROOT=$(CURDIR) \
  PLATFORM_BUILD=$(CURDIR)/$(PLATFORM_OUT) \
  NUM_CORES=$(SLICE_CORES) \
  DONT_USE_CELLS="$(PLATFORM_DONT_USE)"

SLICE_OPENROAD = openroad -no_init -no_splash -threads $(SLICE_CORES) -exit
SLICE_ENV = FLOW_VARS=$(CURDIR)/$(SLICE_WORK)/objects/asap7/enq_slice/base/vars.tcl PLATFORM_BUILD=$(PLATFORM_OUT)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final
slice-synth: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(SLICE_WORK),enq_slice,$(SLICE_FLOW),synth)

slice-floorplan: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(SLICE_WORK),enq_slice,$(SLICE_FLOW),floorplan)

slice-place: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(SLICE_WORK),enq_slice,$(SLICE_FLOW),place)
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_WORK)/enq_slice_placed.odb
	$(SLICE_ENV) DESIGN_DB=$(SLICE_WORK)/enq_slice_placed.odb DESIGN_SDC=constraints/enq_slice.func.sdc REPORT_LOOP='u_alloc.tail*' \
	  $(SLICE_OPENROAD) flow/common/report_placed.tcl | tee $(SLICE_WORK)/placed_timing.rpt

slice-cts: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(SLICE_WORK),enq_slice,$(SLICE_FLOW),cts)

slice-route: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(SLICE_WORK),enq_slice,$(SLICE_FLOW),route)

slice-final: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(SLICE_WORK),enq_slice,$(SLICE_FLOW),finish)

# CI: through global placement, then the constraint and layout checks and the floorplan targets
.PHONY: slice-ci slice-check slice-check-floorplan
slice-ci: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(SLICE_WORK),enq_slice,$(SLICE_FLOW),$(CURDIR)/$(SLICE_RESULTS)/3_3_place_gp.odb)
	cp $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_WORK)/enq_slice_gp.odb
	$(MAKE) --no-print-directory -k -f flow/slice.mk slice-check slice-check-floorplan SLICE_DB=$(SLICE_WORK)/enq_slice_gp.odb

SLICE_DB  ?= $(SLICE_WORK)/enq_slice_placed.odb
SLICE_SDC ?= constraints/enq_slice.func.sdc

slice-check:
	$(SLICE_ENV) DESIGN_DB=$(SLICE_DB) DESIGN_SDC=$(SLICE_SDC) $(SLICE_OPENROAD) flow/common/check_design.tcl

slice-check-floorplan:
	$(SLICE_ENV) DESIGN_DB=$(SLICE_DB) $(SLICE_OPENROAD) scripts/check_floorplan.tcl

# layout picture of the placed slice
SLICE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

.PHONY: slice-image
slice-image:
	DESIGN_DB=$(SLICE_WORK)/enq_slice_placed.odb DESIGN_DEF=$(SLICE_WORK)/enq_slice_placed.def \
	  $(SLICE_OPENROAD) flow/common/write_def.tcl
	$(PYTHON) flow/common/layout_image.py $(SLICE_WORK)/enq_slice_placed.def $(SLICE_WORK)/enq_slice_placed.png $(SLICE_LEFS)
