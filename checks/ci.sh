#!/bin/bash
# Steps of the CI test; every step runs, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
mkdir -p "$build/ci"
passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  shift
  local log=$build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

step lock signoff lock
step function_top signoff run signoff/sre_top.toml --only lock,design,bench,coverage,mutants --out "$build/signoff/ci_top"
step function_port signoff run signoff/sre_port.toml --only lock,design,bench,coverage --out "$build/signoff/ci_port"
step elaborate checks/elaborate_sizes.sh "$build/elaborate"
step port_placement make port-gpl
step port_equivalence make port-equivalence
step equivalence_refusal make test-equivalence-fails
step port_early make port-early
step top_early make top-early
step floorplan make floorplan-check
step counter_carry make counter-carry
step bench_extra make bench-extra
step ring_stop make ring-stop
step ring_stop_refusal make test-ring-stop-fails
step mutant_93_proof make mutant-93-proof
step check_refusals make test-scan-shift-fails test-xprop-fails test-layout-checks test-clock-report test-kit-drc-fails test-kit-lvs-fails test-partition-levels-fails test-counter-carry-fails test-antenna-strict-fails test-view-corners-fails

[ -n "$failed_steps" ] && echo "failed steps:$failed_steps"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
