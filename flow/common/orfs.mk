ifndef ORFS_COMMON_INCLUDED
ORFS_COMMON_INCLUDED := 1

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PLATFORM_OUT := build/platform

# technology set-up from the installed platform
$(PLATFORM_OUT)/platform.mk: flow/platform/make_platform.py
	$(PYTHON) flow/platform/make_platform.py --platform $(FLOW_HOME)/platforms/asap7 --out $(PLATFORM_OUT)

.PHONY: platform
platform: $(PLATFORM_OUT)/platform.mk

# $(1) work folder, $(2) design nickname, $(3) flow arguments, $(4) flow targets.
# Results whose inputs are unchanged in content are kept, the rest are removed with every later stage.
define orfs_run
	@mkdir -p $(1)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) $(3) vars > $(1)/vars.log
	$(PYTHON) flow/common/stage_hash.py prepare \
	  --variables $(1)/objects/asap7/$(2)/base/vars.sh --results $(1)/results/asap7/$(2)/base
	status=0; $(MAKE) --no-print-directory -C $(FLOW_HOME) $(3) $(4) || status=$$?; \
	$(PYTHON) flow/common/stage_hash.py record \
	  --variables $(1)/objects/asap7/$(2)/base/vars.sh --results $(1)/results/asap7/$(2)/base; \
	exit $$status
endef

endif
