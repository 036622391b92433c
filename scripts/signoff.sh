#!/usr/bin/env bash
# Both levels from the checkout to GDS, the sign-off command, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Only SIGNOFF PASS is signed off; an open run is reported and counts as a miss
whole_run() {
  local level=$1
  signoff run "signoff/$level.toml" --out "$out/$level" >"$out/$level.log" 2>&1
  local status=$?
  grep -v '^        note:' "$out/$level.log" | tail -n 60
  grep -q '^SIGNOFF PASS' "$out/$level.log" && [ $status -eq 0 ]
}

# expect a command to fail
fails() {
  if "$@"; then
    echo "expected a failure"
    return 1
  fi
  return 0
}

mkdir -p "$out"

# The release 1.1 top and its ECO 1 are the starts of ECO 1 and ECO 2 and
# are rebuilt unchanged; the sign-off command runs on the partition and on
# the top of ECO 2
step "layout of both levels and both ECOs" make flow
step "sign-off, l0tp_partition" whole_run l0tp_partition
step "sign-off, l0tp_eco2" whole_run l0tp_eco2
step "routed layouts" make route-check
step "equivalence of the routed netlists" make equivalence
step "masks changed by ECO 1" make eco1-masks
step "masks changed by ECO 2" make eco2-masks
step "mutants of ECO 2" make eco2-mutants
step "flat timing" make flat-timing
step "TopMetal2 spacing" make tm2-spacing
step "IR drop per rail, levels summed" make ir-rails
step "utilization, insertion delay and skew" make clock-report
step "scan shift simulation" make netsim-scan
step "reset simulation" make netsim-reset
step "memory BIST simulation" make netsim-bist
step "power cycle simulation" make netsim-power
step "fault-harness runs" make bench-faults

# Each check on its bad input: the route, equivalence, mask, netlist
# simulation and spacing targets fail when the check rejects it, the others
# succeed
step "route check on a bad input" fails make route-check-bad
step "equivalence on a bad netlist" fails make equivalence-bad
step "mask check on a bad input" fails make eco1-masks-bad
step "netlist simulations on bad inputs" fails make netsim-bad
step "ECO 2 mutants on a bad bench" make eco2-mutants-bad
step "ECO 2 bench on the release 1.2 RTL and model" make eco2-bench-bad
step "TopMetal2 spacing on a bad input" fails make tm2-spacing-bad
step "IR drop on a bad grid" make ir-rails-bad
step "clock report on a bad layout" make clock-report-bad
step "fault-harness runs on their mutants" make bench-faults-bad

echo
for name in "${failures[@]:-}"; do
  [ -n "$name" ] && echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
