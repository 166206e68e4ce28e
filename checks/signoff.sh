#!/bin/bash
# Both levels from the committed files to GDS, then sign-off of each and our own checks of the results.
# Every step runs, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
mkdir -p "$build/release"
passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  shift
  local log=$build/release/$name.log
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
  grep -h "^SIGNOFF " "$log" | sed 's/^/   /'
}

# Layout of both levels; sign-off of the top needs the partition's run first
step layout make BUILD="$build" handoff
step signoff_port signoff run signoff/sre_port.toml --out "$build/signoff/sre_port"
step signoff_top signoff run signoff/sre_top.toml --out "$build/signoff/sre_top"

# Our own checks of the routed levels
step scan_shift make BUILD="$build" scan-shift
step reset_states make BUILD="$build" xprop
step layout_checks make BUILD="$build" layout-checks
step view_corners make BUILD="$build" view-corners
step antenna_strict make BUILD="$build" antenna-strict
step flat_timing make BUILD="$build" flat-timing
step counter_carry make BUILD="$build" counter-carry
step bench_extra make BUILD="$build" bench-extra
step ring_stop make BUILD="$build" ring-stop
step mutant_93_proof make BUILD="$build" mutant-93-proof
step gate_bench make BUILD="$build" gate-bench

# The kit's DRC runner on the top, the kit's LVS runner beside sign-off's LVS there, and whether the partition's whole run passed on the GDS that the top merges
step kit_drc_top make BUILD="$build" kit-drc-top
step kit_lvs_top make BUILD="$build" kit-lvs-top
step partition_levels make BUILD="$build" partition-levels

# Each own check refuses its bad input
step refusals make BUILD="$build" test-floorplan-check test-scan-shift-fails test-xprop-fails test-layout-checks test-flat-timing-corner test-corridor-usage test-clock-report \
  test-kit-drc-fails test-kit-lvs-fails test-partition-levels-fails test-counter-carry-fails test-mutant-93-proof-fails \
  test-antenna-strict-fails test-gate-bench-fails test-ring-stop-fails test-view-corners-fails

[ -n "$failed_steps" ] && echo "failed steps:$failed_steps"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
