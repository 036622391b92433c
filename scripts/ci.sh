#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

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

# A project check whose miss stands in signoff/pending under its own key
# is reported open and does not fail the run, as the sign-off command does
# for its own checks
listed() {
  local key=$1
  shift
  if "$@"; then
    return 0
  fi
  if grep -q "^$key " signoff/pending; then
    echo "open: $key is listed in signoff/pending: $(grep "^$key " signoff/pending | cut -c1-160)"
    return 0
  fi
  return 1
}

# expect a sign-off verdict other than FAIL or ERROR
verdict() {
  local out=$1
  shift
  signoff run "$@" --out "$out" >"$out.log" 2>&1
  local status=$?
  tail -n 30 "$out.log"
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$out.log" && [ $status -eq 0 ]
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

mkdir -p build

# The function checks of both levels take longest and read only the RTL and
# the testbench, so they run beside the flow
background() {
  local name=$1
  shift
  local log=build/ci-$name.step
  ( "$@" >"$log" 2>&1; echo "exit $?" >>"$log" ) &
  echo "$!" >"build/ci-$name.pid"
}

collect() {
  local title=$1 name=$2
  wait "$(cat "build/ci-$name.pid")"
  step "$title" sh -c "cat build/ci-$name.step; tail -n 1 build/ci-$name.step | grep -qx 'exit 0'"
}

step "lock" signoff lock
background function-top verdict build/ci-function-l0tp signoff/l0tp.toml --only lock,design,bench,coverage,mutants
background function-partition verdict build/ci-function-l0tp_partition signoff/l0tp_partition.toml --only lock,design,bench,coverage,mutants
background proofs sh -c "make formal && make formal-bad && make bench-limit && make bench-limit-bad"
step "flow" make flow
# The kit's decks on the SRAM edges read only the routed GDS files, so they
# run beside the checks that follow the flow
background drc-cuts make drc-cuts
background drc-cuts-bad fails make drc-cuts-bad
step "early, partition" verdict build/ci-early-l0tp_partition signoff/l0tp_partition.toml --early build/l0tp_partition/place.def
step "early, top" verdict build/ci-early-l0tp signoff/l0tp.toml --early build/l0tp/place.def
step "floorplan, partition" make check-floorplan-partition
step "floorplan, top" make check-floorplan-top
step "floorplan check on a bad input" fails make check-floorplan-bad
step "routed layouts" make route-check
step "route check on a bad input" fails make route-check-bad
step "equivalence of the routed netlists" make equivalence
step "equivalence on a bad netlist" fails make equivalence-bad
step "scan shift simulation" make netsim-scan
step "reset simulation" make netsim-reset
step "memory BIST simulation" make netsim-bist
step "power cycle simulation" make netsim-power
step "netlist simulations on bad inputs" make netsim-bad
step "area by class" make area-classes
step "area report on a bad input" make area-classes-bad
step "new bench tests on the RTL of release 2.1" make mends-bad
step "drain assertion on the RTL before its fix" make drain-bad
step "record test on the RTL of release 2.2" make records-bad
step "accepts and save reads at eight channels a partition" make bench-eight
step "accept tests on the RTL of release 2.3, six and eight channels" make waits-bad
step "save reads on the RTL of release 2.4, six and eight channels" make saves-bad
collect "proofs and the writer limit, each with its bad input" proofs
collect "SRAM edges, the kit's decks on cuts" drc-cuts
collect "SRAM edge check on a bad input" drc-cuts-bad
collect "function, top" function-top
collect "function, partition" function-partition

echo
for name in "${failures[@]:-}"; do
  [ -n "$name" ] && echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
