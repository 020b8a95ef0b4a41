include flow/common/orfs.mk
include flow/common/final_round.mk
export FLOW_HOME ?= /opt/orfs/flow

CHECKS             := build/checks
CHECKS_THREADS     := 2
CHECKS_SLICE_BASE  := build/enq_slice/results/asap7/enq_slice/base
# each level's database (slice) and result folder (top) of the round of its repair that sign-off
# judges (flow/common/final_round.mk)
CHECKS_SLICE_FINAL ?= build/enq_slice/results/asap7/enq_slice/$(SLICE_VARIANT)/6_final.odb
CHECKS_TOP_BASE    := build/enq_top/results/asap7/enq_top/base
CHECKS_TOP_FINAL   ?= build/enq_top/results/asap7/enq_top/$(TOP_VARIANT)
CHECKS_SLICE_VARS  := build/enq_slice/objects/asap7/enq_slice/base/vars.tcl
CHECKS_TOP_VARS    := build/enq_top/objects/asap7/enq_top/base/vars.tcl

# $(1) check name, $(2) log, $(3) command; shows the log without the tools' chatter, and fails a
# run that stopped before its verdict
define check_run
	@mkdir -p $(dir $(2))
	@$(3) > $(2) 2>&1; status=$$?; \
	grep -v -E '^(Warning [0-9]+:|\[(INFO|WARNING) )' $(2); \
	if ! grep -q -E '^$(1): (PASS|FAIL)' $(2); then \
	  echo "$(1): FAIL (stopped with status $$status before a verdict, see $(2))"; status=1; \
	fi; exit $$status
endef

.PHONY: checks checks-flat-timing checks-utilization checks-slvt checks-rc checks-margins checks-cells checks-cells-selftest checks-ir guide-map \
  checks-wells checks-wells-selftest

checks:
	@status=0; \
	for check in checks-flat-timing checks-utilization checks-slvt checks-rc checks-margins checks-cells checks-wells checks-ir; do \
	  $(MAKE) --no-print-directory -f flow/checks.mk $$check || status=1; \
	done; exit $$status

# flat timing across the hierarchy, one sta run for each corner
FLAT_TOP         ?= enq_top
FLAT_BLOCK       ?= enq_slice
FLAT_NETLISTS    ?= $(CHECKS_TOP_FINAL)/6_final.v build/enq_slice/views/enq_slice.v
FLAT_SDC         ?= constraints/enq_top.func.sdc
FLAT_SPEF_slow   ?= $(CHECKS_TOP_FINAL)/6_final.spef
FLAT_SPEF_fast   ?= $(CHECKS_TOP_FINAL)/6_final.spef
FLAT_BLOCK_SPEF_slow ?= build/enq_slice/views/enq_slice_slow.spef
FLAT_BLOCK_SPEF_fast ?= build/enq_slice/views/enq_slice_fast.spef

checks-flat-timing: checks-flat-timing-slow checks-flat-timing-fast

checks-flat-timing-%:
	$(call check_run,flat timing $*,$(CHECKS)/flat_timing/$*.log,\
	  FLAT_CORNER=$* FLAT_TOP=$(FLAT_TOP) FLAT_BLOCK=$(FLAT_BLOCK) FLAT_OUT=$(CHECKS)/flat_timing \
	  FLAT_FLOW_VARS="$(CHECKS_SLICE_VARS) $(CHECKS_TOP_VARS)" FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SDC=$(FLAT_SDC) \
	  FLAT_SPEF=$(FLAT_SPEF_$*) FLAT_BLOCK_SPEF="$(FLAT_BLOCK_SPEF_$*)" \
	  sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl)

# slice utilization, SRAM channel and halos; top channels and strips
UTILIZATION_SLICE_DB ?= build/enq_slice/enq_slice_placed.odb
UTILIZATION_TOP_DB   ?= build/enq_top/enq_top_placed.odb

checks-utilization:
	$(call check_run,utilization and channels,$(CHECKS)/utilization/utilization.log,\
	  CHECK_OUT=$(CHECKS)/utilization CHECK_SLICE_DB=$(UTILIZATION_SLICE_DB) CHECK_TOP_DB=$(UTILIZATION_TOP_DB) \
	  CHECK_SLICE_VARS=$(CHECKS_SLICE_VARS) openroad -no_init -no_splash -exit scripts/check_utilization.tcl)

# SLVT share at each level and over the chip
SLVT_SLICE_DB ?= $(CHECKS_SLICE_FINAL)
SLVT_TOP_DB   ?= $(CHECKS_TOP_FINAL)/6_final.odb

checks-slvt:
	$(call check_run,SLVT share,$(CHECKS)/slvt/slvt_share.log,\
	  CHECK_OUT=$(CHECKS)/slvt CHECK_SLICE_DB=$(SLVT_SLICE_DB) CHECK_TOP_DB=$(SLVT_TOP_DB) \
	  openroad -no_init -no_splash -exit scripts/slvt_share.tcl)

# layer RC of the flow against OpenRCX on the routed slice
RC_DB       ?= $(CHECKS_SLICE_BASE)/6_final.odb
RC_LAYER_RC ?= $(PLATFORM_OUT)/layer_rc.tcl

checks-rc:
	$(call check_run,RC correlation,$(CHECKS)/rc/rc_correlation.log,\
	  CHECK_OUT=$(CHECKS)/rc CHECK_DB=$(RC_DB) CHECK_LAYER_RC=$(RC_LAYER_RC) CHECK_FLOW_VARS=$(CHECKS_SLICE_VARS) \
	  openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/rc_correlation.tcl)

# stage margins against the slack lost to sign-off on the routed slice
MARGIN_CONFIG   ?= flow/enq_slice/config.mk
MARGIN_RESULTS  ?= $(CHECKS_SLICE_BASE)
# the database that the views, and so their SPEF, were written from
MARGIN_DB       ?= $(CHECKS_SLICE_FINAL)
MARGIN_SPEF     ?= build/enq_slice/views/enq_slice_slow.spef
MARGIN_LAYER_RC ?= $(PLATFORM_OUT)/layer_rc.tcl

checks-margins:
	$(call check_run,stage margins,$(CHECKS)/margins/margin_correlation.log,\
	  $(PYTHON) scripts/margin_correlation.py --config $(MARGIN_CONFIG) --results $(MARGIN_RESULTS) \
	  --flow-vars $(CHECKS_SLICE_VARS) --layer-rc $(MARGIN_LAYER_RC) --signoff-db $(MARGIN_DB) --signoff-spef $(MARGIN_SPEF) \
	  --signoff-sdc constraints/enq_slice.func.sdc --threads $(CHECKS_THREADS) --out $(CHECKS)/margins)

# cells against the production list, and only clock cells between the clock ports and the
# register and macro clock pins, on the synthesized and routed netlists of both levels
CELLS_LISTS        ?= $(PLATFORM_OUT)
CELLS_SLICE_ROUTED ?= $(CHECKS_SLICE_FINAL:.odb=.v)
CELLS_NETLISTS     ?= $(CHECKS_SLICE_BASE)/1_2_yosys.v $(CELLS_SLICE_ROUTED) $(CHECKS_TOP_BASE)/1_2_yosys.v $(CHECKS_TOP_FINAL)/6_final.v
CELLS_CHECK         = $(PYTHON) scripts/check_cells.py --production $(CELLS_LISTS)/production.txt \
  --clock-cells $(CELLS_LISTS)/clock_cells.txt --dont-use $(CELLS_LISTS)/dont_use.txt

checks-cells:
	$(call check_run,cell lists,$(CHECKS)/cells/cells.log,$(CELLS_CHECK) $(CELLS_NETLISTS))

# each case breaks one rule, and passes here only if the check fails for that rule alone
CELLS_CASES               := off_list clock_logic
CELLS_MISS_off_list       := ^  off list: weak_buffer \(BUFx2_ASAP7_75t_R,
CELLS_VERDICT_off_list    := ^cell lists: FAIL \(1 cell off the production list\)$$
CELLS_MISS_clock_logic    := ^  clock: clock_and \(AND2x2_ASAP7_75t_R\) pin A on clk_q net clock_root$
CELLS_VERDICT_clock_logic := ^cell lists: FAIL \(1 clock-net miss\)$$

checks-cells-selftest:
	@status=0; \
	for case in $(CELLS_CASES); do \
	  $(MAKE) --no-print-directory -f flow/checks.mk checks-cells-selftest-$$case || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "cell lists selftest: PASS"; else echo "cell lists selftest: FAIL"; fi; exit $$status

checks-cells-selftest-%:
	@mkdir -p $(CHECKS)/cells
	@log=$(CHECKS)/cells/selftest_$*.log; \
	$(CELLS_CHECK) tests/cases/cells_$*.v > $$log 2>&1; status=$$?; \
	if [ $$status = 1 ] && grep -q -E '$(CELLS_MISS_$*)' $$log && grep -q -E '$(CELLS_VERDICT_$*)' $$log; then \
	  echo "cell lists selftest $*: PASS, the check failed as it should:"; grep -E '$(CELLS_MISS_$*)|$(CELLS_VERDICT_$*)' $$log; \
	else \
	  echo "cell lists selftest $*: FAIL, the check did not fail for its rule (status $$status, see $$log)"; exit 1; \
	fi

# Congestion map by layer from the route guides, since CUGR writes no congestion report. It is a
# picture for diagnosis, not a check, so it is left out of the checks target.
GUIDE_MAP_DB    ?= $(CHECKS_TOP_BASE)/5_1_grt.odb
GUIDE_MAP_GUIDE ?= $(dir $(GUIDE_MAP_DB))route.guide
GUIDE_MAP_OUT   ?= $(CHECKS)/guide_map
GUIDE_MAP_BOXES ?= flow/enq_top/regions.txt

guide-map:
	DESIGN_DB=$(GUIDE_MAP_DB) DESIGN_GUIDE=$(GUIDE_MAP_GUIDE) MAP_OUT=$(GUIDE_MAP_OUT) MAP_BOXES=$(GUIDE_MAP_BOXES) \
	  openroad -python -no_init -no_splash -threads $(CHECKS_THREADS) flow/common/guide_map.py

# Layers of the long nets, in all and by region, and the detoured nets, from the same guides
# (flow/common/guide_layers.py); for diagnosis like the map, and left out of the checks target.
.PHONY: guide-layers
guide-layers:
	DESIGN_DB=$(GUIDE_MAP_DB) DESIGN_GUIDE=$(GUIDE_MAP_GUIDE) MAP_BOXES=$(GUIDE_MAP_BOXES) \
	  openroad -python -no_init -no_splash flow/common/guide_layers.py

# n-well regions of the flattened layout against n taps, with the slice placements counted apart
WELLS_GDS   ?= $(CHECKS_TOP_FINAL)/6_final.gds
WELLS_TOP   ?= enq_top
WELLS_MACRO ?= enq_slice
WELLS_CHECK  = $(PYTHON) scripts/check_well_taps.py --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

checks-wells:
	$(call check_run,well taps,$(CHECKS)/wells/$(WELLS_TOP).log,\
	  $(WELLS_CHECK) $(WELLS_GDS) --top $(WELLS_TOP) --macro $(WELLS_MACRO))

# The case is written by the check itself: seven wells, four of them bare, two of those in the
# two placements of a small macro. A missing file must fail as well.
WELLS_CASE         := $(CHECKS)/wells/case.gds
WELLS_CASE_CELLS   := --top wells_case --macro case_macro
WELLS_CASE_MISSES  := ^  case_macro at 3\.000,(0\.000 r0|4\.000 m0): 2 regions, 1 without an n tap$$
WELLS_CASE_VERDICT := ^well taps: FAIL \(4 of 7 n-well regions without an n tap\)$$
WELLS_GONE_VERDICT := ^well taps: FAIL \(missing GDS

checks-wells-selftest:
	@mkdir -p $(CHECKS)/wells
	@rm -f $(WELLS_CASE) $(CHECKS)/wells/missing.gds
	@$(WELLS_CHECK) --make-case $(WELLS_CASE) $(WELLS_CASE_CELLS)
	@log=$(CHECKS)/wells/selftest_case.log; \
	$(WELLS_CHECK) $(WELLS_CASE) $(WELLS_CASE_CELLS) > $$log 2>&1; status=$$?; cat $$log; \
	if [ $$status = 1 ] && [ "$$(grep -c -E '$(WELLS_CASE_MISSES)' $$log)" = 2 ] && grep -q -E '$(WELLS_CASE_VERDICT)' $$log; then \
	  echo "well taps selftest case: PASS, the check failed as it should"; \
	else \
	  echo "well taps selftest case: FAIL, the check did not fail for the bare wells (status $$status, see $$log)"; exit 1; \
	fi
	@log=$(CHECKS)/wells/selftest_missing.log; \
	$(WELLS_CHECK) $(CHECKS)/wells/missing.gds $(WELLS_CASE_CELLS) > $$log 2>&1; status=$$?; cat $$log; \
	if [ $$status = 1 ] && grep -q -E '$(WELLS_GONE_VERDICT)' $$log; then \
	  echo "well taps selftest missing file: PASS, the check failed as it should"; \
	else \
	  echo "well taps selftest missing file: FAIL, the check did not fail (status $$status, see $$log)"; exit 1; \
	fi
	@echo "well taps selftest: PASS"

# static drop of the two levels added on each supply, from their sign-off runs
IR_TOP_REPORT   ?= build/signoff/enq_top/report.json
IR_BLOCK_REPORT ?= build/signoff/enq_slice/report.json

checks-ir:
	$(call check_run,ir sum,$(CHECKS)/ir/ir_sum.log,$(PYTHON) scripts/ir_sum.py --top $(IR_TOP_REPORT) --block $(IR_BLOCK_REPORT))
