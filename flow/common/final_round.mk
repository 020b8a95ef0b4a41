ifndef FINAL_ROUND_INCLUDED
FINAL_ROUND_INCLUDED := 1

# The round of each level's repair stage that sign-off judges is the variant that the level's
# sign-off configuration names (its [vars] variant in signoff/enq_slice.toml and
# signoff/enq_top.toml). Every selection of a level's final database, netlist, extraction or
# GDS (hand-off views, layout pictures, the project's checks and the scan shift) takes it from
# here, and fails where that round's files are missing instead of taking an earlier round.
# SLICE_VARIANT=NAME or TOP_VARIANT=NAME on the command line selects another round, as
# signoff run -D variant=NAME does for sign-off.
signoff_variant = $(shell sed -n 's/^variant = "\([A-Za-z0-9_]*\)"$$/\1/p' $(1))

SLICE_VARIANT ?= $(call signoff_variant,signoff/enq_slice.toml)
TOP_VARIANT   ?= $(call signoff_variant,signoff/enq_top.toml)

ifneq ($(words $(SLICE_VARIANT)),1)
$(error signoff/enq_slice.toml names no single variant ('$(SLICE_VARIANT)'))
endif
ifneq ($(words $(TOP_VARIANT)),1)
$(error signoff/enq_top.toml names no single variant ('$(TOP_VARIANT)'))
endif

endif
