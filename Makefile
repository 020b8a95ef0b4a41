# Ossetta-ENQ build
#
# make bench         function checks (lock, design, bench) at both levels
# make model         Murphi models of the message protocol and the slice pipeline
# make slice-place   slice flow through placement
# make top-place     top flow through placement
# make ci            what CI runs
# make signoff       every level from a clean checkout to GDS, then sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
BUILD := build

.PHONY: all bench bench-slice bench-top mutants model ci signoff clean

all: bench

bench: bench-slice bench-top

bench-slice:
	signoff run signoff/enq_slice.toml --only lock,design,bench --out $(BUILD)/signoff/bench_enq_slice

bench-top:
	signoff run signoff/enq_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_enq_top

mutants:
	signoff run signoff/enq_slice.toml --only mutants --out $(BUILD)/signoff/mutants_enq_slice
	signoff run signoff/enq_top.toml --only mutants --out $(BUILD)/signoff/mutants_enq_top

-include model/model.mk
-include flow/slice.mk
-include flow/top.mk

clean:
	rm -rf $(BUILD)/*

ci:
	bash scripts/ci.sh
