#!/usr/bin/env bash
# Both levels from the checkout to GDS, the sign-off command, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
passed=0
failed=0
open=0
failures=()
opened=()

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

# A project check whose only miss stands in signoff/pending under the
# project's own key counts as open, as the sign-off command counts its own
# listed misses. A row under which nothing fails must go.
listed_step() {
  local name=$1 key=$2 report=$3 miss=$4
  shift 4
  echo "=== $name"
  local start=$SECONDS
  local row
  row=$(grep "^$key " signoff/pending)
  if "$@"; then
    if [ -n "$row" ]; then
      failed=$((failed + 1))
      failures+=("$name (nothing fails under the row $key of signoff/pending: remove the row)")
      echo "=== $name: FAIL, nothing fails under the row $key ($((SECONDS - start)) s)"
    else
      passed=$((passed + 1))
      echo "=== $name: pass ($((SECONDS - start)) s)"
    fi
  elif [ -n "$row" ] && grep -qx "$miss" "$report"; then
    open=$((open + 1))
    opened+=("$name: $row")
    echo "=== $name: open, the miss is listed as $key ($((SECONDS - start)) s)"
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

# expect a bad input to be rejected: a failure with its rejection line
fails() {
  local log status
  log=$(mktemp)
  "$@" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    echo "expected a failure"
    rm -f "$log"
    return 1
  fi

  # A bad input that stops on an error of its own is no rejection
  if ! grep -q '^[a-z0-9-]*: rejected' "$log"; then
    echo "failed without a line that names the rejection"
    rm -f "$log"
    return 1
  fi
  rm -f "$log"
  return 0
}

mkdir -p "$out"

step "layout of both levels" make flow
step "sign-off, l0tp_partition" whole_run l0tp_partition
step "sign-off, l0tp" whole_run l0tp
step "routed layouts" make route-check
step "equivalence of the routed netlists" make equivalence
step "flat timing" make flat-timing
step "TopMetal2 spacing" make tm2-spacing
step "SRAM edges, the kit's decks on cuts" make drc-cuts
step "IR drop per rail, levels summed" make ir-rails
listed_step "utilization, insertion delay and skew" partition_utilization build/clock_report/report.txt \
  'clock report: FAIL, 1 of [0-9]* figures: l0tp_partition utilization' make clock-report
step "partition outputs straight to their clamps" make isolation-paths
step "scan shift simulation" make netsim-scan
step "reset simulation" make netsim-reset
step "memory BIST simulation" make netsim-bist
step "power cycle simulation" make netsim-power
step "fault-harness runs" make bench-faults
step "area by class" make area-classes
step "proofs of the changes left to simulation" make formal
step "bench runs with the derandomizer's writer limit" make bench-limit

# Each check on its bad input: the route, equivalence, netlist
# simulation and spacing targets fail when the check rejects it, the others
# succeed
step "route check on a bad input" fails make route-check-bad
step "equivalence on a bad netlist" fails make equivalence-bad
step "netlist simulations on bad inputs" make netsim-bad
step "TopMetal2 spacing on a bad input" fails make tm2-spacing-bad
step "SRAM edge check on a bad input" fails make drc-cuts-bad
step "IR drop on a bad grid" make ir-rails-bad
step "clock report on a bad layout" make clock-report-bad
step "isolation paths on a bad netlist" make isolation-paths-bad
step "fault-harness runs on their mutants" make bench-faults-bad
step "area report on a bad input" make area-classes-bad
step "proofs on bad inputs" make formal-bad
step "writer limit on a bad input" make bench-limit-bad
step "new bench tests on the RTL of release 2.1" make mends-bad
step "drain assertion on the RTL before its fix" make drain-bad
step "record test on the RTL of release 2.2" make records-bad
step "accepts and save reads at eight channels a partition" make bench-eight
step "accept tests on the RTL of release 2.3, six and eight channels" make waits-bad
step "save reads on the RTL of release 2.4, six and eight channels" make saves-bad

echo
for name in "${failures[@]:-}"; do
  [ -n "$name" ] && echo "failed: $name"
done
for name in "${opened[@]:-}"; do
  [ -n "$name" ] && echo "open: $name"
done
echo "signoff: $passed passed, $failed failed, $open open"
[ $failed -eq 0 ]
