#!/usr/bin/env bash
# runs every CI step, counts them, and fails if any failed
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

# function checks at both levels
step bench_slice signoff run signoff/enq_slice.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci_bench_slice
step bench_top signoff run signoff/enq_top.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci_bench_top
step mutants_slice signoff run signoff/enq_slice.toml --only mutants -j "$jobs" --out build/signoff/ci_mutants_slice
step mutants_top signoff run signoff/enq_top.toml --only mutants -j "$jobs" --out build/signoff/ci_mutants_top

# slice flow through global placement with its checks, then the floorplan targets
step slice_flow make --no-print-directory -f flow/slice.mk slice-ci
step early_slice signoff run signoff/enq_slice.toml --early build/enq_slice/enq_slice_gp.odb -j "$jobs" --out build/signoff/ci_early_slice

# top constraints on its synthesized netlist
step top_synth make --no-print-directory -f flow/top.mk top-synth
step early_top signoff run signoff/enq_top.toml --early build/enq_top/results/asap7/enq_top/base/1_2_yosys.v -j "$jobs" --out build/signoff/ci_early_top

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
