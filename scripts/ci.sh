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
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" "$@" --out "$out" -j 4 > "$out.log" 2>&1
  local status=$?
  tail -25 "$out.log"
  [ $status -eq 0 ] || return 1
  tail -1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# The result of a step that ran in the background
background_step() {
  local pid=$1
  local output=$2
  wait "$pid"
  local status=$?
  cat "$output"
  return $status
}

# Steps run one after another in the background, each leaving its output
# and exit status for a later step to report
background_chain() {
  local name
  for name in "$@"; do
    local target=${name%%=*}
    local command=${name#*=}
    $command > "build/signoff/ci-$target.out" 2>&1
    echo $? > "build/signoff/ci-$target.status"
  done
}

chain_result() {
  local target=$1
  wait "$2"
  cat "build/signoff/ci-$target.out"
  [ "$(cat "build/signoff/ci-$target.status" 2>/dev/null)" = 0 ]
}

mkdir -p build/signoff
function_checks=lock,design,bench,coverage,mutants

# The wide strip derivative's RTL differs from the base's, so its
# function and the strip buffer's unit bench start first, in the
# background
background_chain "wide-function=signoff_step signoff/sfd_wide.toml build/signoff/ci-wide-function --only $function_checks" \
                 "wide-strip-bench=make wide-check-strip" \
                 "wide-strip-bench-fails=make wide-check-strip-fails" &
wide_function_chain=$!

# Function of the 1.20 GHz grade, beside the base's steps
signoff_step signoff/sfd_fast.toml build/signoff/ci-fast-function --only $function_checks \
  > build/signoff/ci-fast-function.out 2>&1 &
fast_function=$!

# Function of the grade's metal-only change, on its patched sources
{ make fast-eco-source && \
  signoff_step signoff/sfd_fast_eco.toml build/signoff/ci-fast-eco-function --only $function_checks; } \
  > build/signoff/ci-fast-eco-function.out 2>&1 &
fast_eco_function=$!

# Function: lock, design, bench, coverage and mutants
step function signoff_step signoff/sfd.toml build/signoff/ci-function --only $function_checks

# The tapeout revision's flow through global placement in release 1.0's
# outline, which builds release 1.0's base to its abstract first, with
# the floorplan and spare checks
step flow make tapeout-ci-flow

# The wide derivative's flow through placement in the same outline,
# whose abstract the step above built, with its floorplan check,
# equivalence and early sign-off, in the background
background_chain "wide-flow=make wide-ci-flow" \
                 "wide-floorplan-check-fails=make wide-check-floorplan-fails" \
                 "wide-equivalence=make wide-equiv" \
                 "wide-early=make wide-early" &
wide_flow_chain=$!

# The square derivative takes the tapeout base's netlist, so its function
# is not checked again. Its flow through placement, floorplan and spare
# checks and early sign-off run beside the steps below.
background_chain "square-flow=make square-ci-flow" \
                 "square-floorplan-check-fails=make square-check-floorplan-fails" \
                 "square-spare-check=make square-check-spares-placed" \
                 "square-spare-check-fails=make square-check-spares-fails" \
                 "square-early=make square-early" &
square_chain=$!
step floorplan-check-fails make tapeout-check-floorplan-fails
step spare-check make tapeout-check-spares-placed
step spare-check-fails make tapeout-check-spares-fails

# The placed netlist against the RTL
step equivalence make tapeout-equiv

# Constraints and taps of the placed layout
step early make tapeout-early

# The 1.20 GHz grade: its function, and its flow through placement in
# the same outline
step fast-function background_step $fast_function build/signoff/ci-fast-function.out
step fast-flow make fast-ci-flow
step fast-floorplan-check-fails make fast-check-floorplan-fails
step fast-spare-check make fast-check-spares-placed
step fast-spare-check-fails make fast-check-spares-fails
step fast-equivalence make fast-equiv
step fast-early make fast-early

# The metal-only change: its function, and its constraints on the
# synthesized patched RTL, since CI lays out no change
step fast-eco-function background_step $fast_eco_function build/signoff/ci-fast-eco-function.out
step fast-eco-early make fast-eco-early

# The square derivative's steps, from the background
for target in square-flow square-floorplan-check-fails square-spare-check square-spare-check-fails square-early; do
  step $target chain_result $target $square_chain
done

# The wide derivative's steps, from the background
for target in wide-function wide-strip-bench wide-strip-bench-fails; do
  step $target chain_result $target $wide_function_chain
done
for target in wide-flow wide-floorplan-check-fails wide-equivalence wide-early; do
  step $target chain_result $target $wide_flow_chain
done

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
