include flow/common/orfs.mk
include flow/common/final_round.mk

SLICE_WORK    := build/enq_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/enq_slice/base
SLICE_CORES   := 7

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

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-views
slice-synth: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(SLICE_WORK),enq_slice,$(SLICE_FLOW),synth)

slice-floorplan: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(SLICE_WORK),enq_slice,$(SLICE_FLOW),floorplan)

# each stage from placement on leaves a timing report at both corners and its worst setup endpoints
SLICE_REPORT = $(SLICE_ENV) DESIGN_SDC=constraints/enq_slice.func.sdc $(SLICE_OPENROAD) flow/common/report_stage.tcl

slice-place: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(SLICE_WORK),enq_slice,$(SLICE_FLOW),place)
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_WORK)/enq_slice_placed.odb
	cp $(SLICE_RESULTS)/3_scan_chains.txt $(SLICE_WORK)/enq_slice_scan_chains.txt
	$(SLICE_ENV) DESIGN_DB=$(SLICE_WORK)/enq_slice_placed.odb DESIGN_SDC=constraints/enq_slice.func.sdc REPORT_LOOP='u_alloc.tail*' \
	  $(SLICE_OPENROAD) flow/common/report_placed.tcl | tee $(SLICE_WORK)/placed_timing.rpt
	DESIGN_DB=$(SLICE_WORK)/enq_slice_placed.odb PARASITICS=placement IDEAL_CLOCKS=1 ENDPOINTS_FILE=$(SLICE_WORK)/place_endpoints.txt \
	  $(SLICE_REPORT) > $(SLICE_WORK)/place_stage.rpt

slice-cts: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(SLICE_WORK),enq_slice,$(SLICE_FLOW),cts)
	DESIGN_DB=$(SLICE_RESULTS)/4_cts.odb PARASITICS=placement ENDPOINTS_FILE=$(SLICE_WORK)/cts_endpoints.txt \
	  $(SLICE_REPORT) > $(SLICE_WORK)/cts_stage.rpt
	grep -E '^(cells|slow|fast|clock|  )' $(SLICE_WORK)/cts_stage.rpt | grep -v '^  *[0-9-]' | head -20

slice-grt: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(SLICE_WORK),enq_slice,$(SLICE_FLOW),grt)
	DESIGN_DB=$(SLICE_RESULTS)/5_1_grt.odb PARASITICS=global_routing ENDPOINTS_FILE=$(SLICE_WORK)/grt_endpoints.txt \
	  $(SLICE_REPORT) > $(SLICE_WORK)/grt_stage.rpt
	grep -E '^(cells|slow|fast|clock|  )' $(SLICE_WORK)/grt_stage.rpt | grep -v '^  *[0-9-]' | head -20

slice-route: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(SLICE_WORK),enq_slice,$(SLICE_FLOW),route)

slice-final: $(PLATFORM_OUT)/platform.mk
	$(call orfs_run,$(SLICE_WORK),enq_slice,$(SLICE_FLOW),finish)
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_WORK)/enq_slice_routed.odb
	DESIGN_DB=$(SLICE_WORK)/enq_slice_routed.odb PARASITICS=rcx ENDPOINTS_FILE=$(SLICE_WORK)/final_endpoints.txt \
	  $(SLICE_REPORT) > $(SLICE_WORK)/final_stage.rpt
	grep -E '^(cells|slow|fast|clock|  )' $(SLICE_WORK)/final_stage.rpt | grep -v '^  *[0-9-]' | head -20

# Repair on the routed slice against its extraction, in three rounds, each a variant of its own
# with its final report and GDS (flow/enq_slice/eco.tcl). The first, rail, repairs setup and
# moves the clock buffers to rail segments of their own; the second, eco, repairs setup and
# hold on the first round's route and extraction, where the moved tree is seen; the third, fix,
# buffers the worst stage of each endpoint that the second leaves below zero and changes
# nothing else (flow/enq_slice/path_buffers.tcl).
SLICE_RAIL = $(SLICE_WORK)/results/asap7/enq_slice/rail
SLICE_ECO  = $(SLICE_WORK)/results/asap7/enq_slice/eco
SLICE_FIX  = $(SLICE_WORK)/results/asap7/enq_slice/fix

# eco_round(variant, start folder, spread, setup margin, hold margin, mode)
define eco_round
	@mkdir -p $(SLICE_WORK)/results/asap7/enq_slice/$(1)
	$(SLICE_ENV) ECO_START=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef ECO_DIR=$(SLICE_WORK)/results/asap7/enq_slice/$(1) \
	  ECO_SPREAD=$(3) ECO_SETUP_MARGIN=$(4) ECO_HOLD_MARGIN=$(5) ECO_MODE=$(6) ECO_BUFFER_CELL=BUFx6f_ASAP7_75t_SL \
	  SLICE_SDC=constraints/enq_slice.func.sdc \
	  $(SLICE_OPENROAD) flow/enq_slice/eco.tcl > $(SLICE_WORK)/$(1).log 2>&1
	cp $(SLICE_WORK)/results/asap7/enq_slice/$(1)/6_1_fill.sdc $(SLICE_WORK)/results/asap7/enq_slice/$(1)/6_final.sdc
	$(MAKE) --no-print-directory -C $(FLOW_HOME) $(SLICE_FLOW) FLOW_VARIANT=$(1) do-6_report do-gds
	cp $(SLICE_WORK)/results/asap7/enq_slice/$(1)/6_final.odb $(SLICE_WORK)/enq_slice_$(1).odb
	DESIGN_DB=$(SLICE_WORK)/enq_slice_$(1).odb PARASITICS=rcx ENDPOINTS_FILE=$(SLICE_WORK)/$(1)_endpoints.txt \
	  $(SLICE_REPORT) > $(SLICE_WORK)/$(1)_stage.rpt
	grep -E '^(cells|slow|fast|clock)' $(SLICE_WORK)/$(1)_stage.rpt
endef

# pinned at four threads, since the repair and the route repeat exactly only at a fixed count;
# the second round's hold margin leaves room for the hold that flat timing loses inside a block.
# Its setup margin covers what the round's own reroute and extraction take back: at 5 ps the
# fifth pass's SRAM write-data registers went from +5.3 ps on the repair's estimate to -11.1 ps.
# At 20 ps two of them still missed, by 6.5 and 1.6 ps, each behind an OAI21x1 driving a long
# wire into the register; the third round buffers such stages alone.
.PHONY: slice-rail slice-eco slice-fix
slice-rail: SLICE_CORES := 4
slice-rail: $(PLATFORM_OUT)/platform.mk
	$(call eco_round,rail,$(SLICE_RESULTS),1,0,-1000,repair)

slice-eco: SLICE_CORES := 4
slice-eco: $(PLATFORM_OUT)/platform.mk
	$(call eco_round,eco,$(SLICE_RAIL),0,20,5,repair)

slice-fix: SLICE_CORES := 4
slice-fix: $(PLATFORM_OUT)/platform.mk
	$(call eco_round,fix,$(SLICE_ECO),0,0,5,paths)

# hand-off views of the routed slice, from the round of its repair that sign-off judges
# (flow/common/final_round.mk), one session for each corner
SLICE_VIEWS   ?= $(SLICE_WORK)/views
SLICE_FINAL    = $(SLICE_WORK)/results/asap7/enq_slice/$(SLICE_VARIANT)
SLICE_VIEW_DB ?= $(SLICE_FINAL)/6_final.odb
SLICE_VIEW_ENV = $(SLICE_ENV) SLICE_DB=$(SLICE_VIEW_DB) SLICE_SDC=constraints/enq_slice.func.sdc VIEW_DIR=$(SLICE_VIEWS)

slice-views: $(PLATFORM_OUT)/platform.mk
	@mkdir -p $(SLICE_VIEWS)
	for corner in none shift slow typical fast; do \
	  $(SLICE_VIEW_ENV) VIEW_CORNER=$$corner $(SLICE_OPENROAD) flow/enq_slice/views.tcl > $(SLICE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	cp $(SLICE_VIEW_DB:.odb=.gds) $(SLICE_VIEWS)/enq_slice.gds
	cp $(SLICE_RESULTS)/3_scan_chains.txt $(SLICE_VIEWS)/enq_slice_scan_chains.txt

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

# layout pictures of the placed slice and of the round of its repair that sign-off judges
SLICE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

.PHONY: slice-image slice-image-routed
slice-image:
	DESIGN_DB=$(SLICE_WORK)/enq_slice_placed.odb DESIGN_DEF=$(SLICE_WORK)/enq_slice_placed.def \
	  $(SLICE_OPENROAD) flow/common/write_def.tcl
	$(PYTHON) flow/common/layout_image.py $(SLICE_WORK)/enq_slice_placed.def $(SLICE_WORK)/enq_slice_placed.png $(SLICE_LEFS)

slice-image-routed:
	DESIGN_DB=$(SLICE_FINAL)/6_final.odb DESIGN_DEF=$(SLICE_WORK)/enq_slice_routed.def \
	  $(SLICE_OPENROAD) flow/common/write_def.tcl
	$(PYTHON) flow/common/layout_image.py $(SLICE_WORK)/enq_slice_routed.def $(SLICE_WORK)/enq_slice_routed.png $(SLICE_LEFS)
