VERIFY_OUT := $(BUILD)/verify

include flow/common/final_round.mk

# each level's netlist of the round of its repair that sign-off judges (flow/common/final_round.mk)
SLICE_NETLIST ?= $(BUILD)/enq_slice/results/asap7/enq_slice/$(SLICE_VARIANT)/6_final.v
TOP_NETLIST   ?= $(BUILD)/enq_top/results/asap7/enq_top/$(TOP_VARIANT)/6_final.v

# chain lists that the stitch writes beside each database, compared with the traced chains
SLICE_CHAINS ?= $(wildcard $(BUILD)/enq_slice/results/asap7/enq_slice/base/*scan_chains.txt)
TOP_CHAINS   ?= $(wildcard $(BUILD)/enq_top/results/asap7/enq_top/base/*scan_chains.txt)

.PHONY: coverage xcheck scan-shift-slice scan-shift-top

coverage:
	signoff run signoff/enq_slice.toml --only coverage --out $(VERIFY_OUT)/coverage_enq_slice
	signoff run signoff/enq_top.toml --only coverage --out $(VERIFY_OUT)/coverage_enq_top

xcheck:
	python3 scripts/xcheck.py --out $(VERIFY_OUT)/xcheck

scan-shift-slice:
	python3 scripts/scan_shift.py --top enq_slice --design designs/enq_slice.json \
	  --netlist $(SLICE_NETLIST) $(addprefix --chains ,$(SLICE_CHAINS)) \
	  --out $(VERIFY_OUT)/scan_shift_enq_slice

scan-shift-top:
	python3 scripts/scan_shift.py --top enq_top --design designs/enq_top.json \
	  --netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST) $(addprefix --chains ,$(TOP_CHAINS)) \
	  --out $(VERIFY_OUT)/scan_shift_enq_top
