#!/usr/bin/env bash
# ==================================================================
# ci.sh : the checks run on every landing
# ==================================================================

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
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

# A sign-off run passes here only with PARTIAL or OPEN as its verdict
signoff_step() {
  local out=$1
  shift
  signoff run signoff/sfd.toml "$@" --out "$out" -j 4 > "$out.log" 2>&1
  local status=$?
  tail -25 "$out.log"
  [ $status -eq 0 ] || return 1
  tail -1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/signoff

# Function: lock, design, bench, coverage and mutants
step function signoff_step build/signoff/ci-function --only lock,design,bench,coverage,mutants

# Flow through global placement, with the floorplan and scan checks
step flow make ci-flow
step floorplan-check-fails make check-floorplan-fails

# The placed netlist against the RTL
step equivalence make equiv

# Constraints and taps of the placed layout
step early make early

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
