#!/usr/bin/env bash
# ==================================================================
# signoff.sh : every level from RTL to sign-off verdict
# ==================================================================

# SIGNOFF_FLAGS (for example --record or --release) go to every sign-off
# run, and FAST_SIGNOFF_FLAGS, where set, replace them for the 1.20 GHz
# grade and its metal-only change alone. Every step runs even after a failure, so that one run
# shows all that is left.

set -u
cd "$(dirname "$0")/.."

flags=${SIGNOFF_FLAGS:-}
fast_flags=${FAST_SIGNOFF_FLAGS-$flags}
threads=${THREADS:-8}
log=build/signoff.log
mkdir -p build/signoff
: > "$log"

results=()
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*" >> "$log"
  if "$@" >> "$log" 2>&1; then
    results+=("$(printf '%-22s pass  (%d s)' "$name" $((SECONDS - start)))")
  else
    results+=("$(printf '%-22s FAIL  (%d s)' "$name" $((SECONDS - start)))")
    failed=$((failed + 1))
  fi
  echo "${results[-1]}"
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

# Only SIGNOFF PASS signs a level off
signoff_level() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" --out "$out" -j 4 "$@" > "$out.log" 2>&1
  local status=$?
  tail -40 "$out.log"
  [ $status -eq 0 ] && tail -1 "$out.log" | grep -q '^SIGNOFF PASS'
}

# ------------------------------------------------------------------
# Layouts of release 1.0, which must rebuild byte for byte, and the
# grade's of release 1.2. Release 1.0's base abstract gives the outline
# and pins of the grade and the tapeout revision, whose layouts of
# release 1.4 the frozen check holds too.
# ------------------------------------------------------------------

step base-layout        make finish THREADS="$threads"
step eco-layout         make eco THREADS="$threads"
step fast-layout        make fast-finish THREADS="$threads"

# Release 1.0's views, whose Liberty models the grade's view checks put in
# place of the grade's own as their bad case
step base-views         make views

# ------------------------------------------------------------------
# The tapeout revision of the 1.06 GHz base and its ECO, with the
# project's own checks, each with its bad case
# ------------------------------------------------------------------

tapeout=build/sfd_tapeout/final.odb
step tapeout-layout     make tapeout-finish THREADS="$threads"
step tapeout-eco-layout make tapeout-eco THREADS="$threads"
step final-timing       make -j 4 tapeout-timing tapeout-eco-timing THREADS=2
step views              make tapeout-views
step floorplan          make tapeout-check-floorplan
step floorplan-bad      make tapeout-check-floorplan-fails
step scan               make tapeout-check-scan LAYOUT=$tapeout
step scan-bad           make tapeout-check-scan-fails LAYOUT=$tapeout
step four-state         make tapeout-check-xprop
step four-state-bad     make tapeout-check-xprop-fails
step skew               make tapeout-check-skew LAYOUT=$tapeout
step skew-bad           make tapeout-check-skew-fails LAYOUT=$tapeout
step vt                 make tapeout-check-vt LAYOUT=$tapeout
step vt-bad             make tapeout-check-vt-fails LAYOUT=$tapeout
step eco                make tapeout-check-eco
step eco-bad            make tapeout-check-eco-fails
step views-check        make tapeout-check-views
step views-check-bad    make tapeout-check-views-fails
step spares-placed      make tapeout-check-spares-placed
step spares             make tapeout-check-spares
step spares-bad         make tapeout-check-spares-fails

# ------------------------------------------------------------------
# The square derivative of the tapeout base, from the same netlist
# ------------------------------------------------------------------

square=build/sfd_sq/final.odb
step square-layout      make square-finish THREADS="$threads"
step square-netlist     make square-check-square-netlist THREADS="$threads"
step square-timing      make -j 4 square-timing THREADS=2
step square-views       make square-views

# The derivative's sign-off runs beside its own checks and the grade's
# steps, which are light, and ends before the other sign-off runs start
signoff_level signoff/sfd_sq.toml build/signoff/sfd_sq $flags > build/signoff/sfd_sq.step 2>&1 &
sfd_sq_run=$!
step square-floorplan   make square-check-floorplan
step square-floorplan-bad make square-check-floorplan-fails
step square-scan        make square-check-scan LAYOUT=$square
step square-scan-bad    make square-check-scan-fails LAYOUT=$square
step square-skew        make square-check-skew LAYOUT=$square
step square-skew-bad    make square-check-skew-fails LAYOUT=$square
step square-vt          make square-check-vt LAYOUT=$square
step square-vt-bad      make square-check-vt-fails LAYOUT=$square
step square-views-check make square-check-views
step square-views-check-bad make square-check-views-fails
step square-spares-placed make square-check-spares-placed
step square-spares      make square-check-spares
step square-spares-bad  make square-check-spares-fails

# ------------------------------------------------------------------
# The wide strip derivative of the tapeout base and its ECO, in the
# same outline, from its own RTL
# ------------------------------------------------------------------

wide=build/sfd_wide/final.odb
step wide-layout        make wide-finish THREADS="$threads"
step wide-eco-layout    make wide-eco THREADS="$threads"
step frozen             make check-frozen
step frozen-bad         make check-frozen-fails
step wide-timing        make -j 4 wide-timing wide-eco-timing THREADS=2
step wide-views         make wide-views

# ------------------------------------------------------------------
# The 1.20 GHz grade, in the base's outline and on its pins
# ------------------------------------------------------------------

fast=build/sfd_fast/final.odb
step fast-timing        make -j 4 fast-timing THREADS=2
step fast-views         make fast-views
step fast-floorplan     make fast-check-floorplan
step fast-floorplan-bad make fast-check-floorplan-fails
step fast-scan          make fast-check-scan LAYOUT=$fast
step fast-scan-bad      make fast-check-scan-fails LAYOUT=$fast
step fast-four-state    make fast-check-xprop
step fast-four-state-bad make fast-check-xprop-fails
step fast-skew          make fast-check-skew LAYOUT=$fast
step fast-skew-bad      make fast-check-skew-fails LAYOUT=$fast
step fast-vt            make fast-check-vt LAYOUT=$fast
step fast-vt-bad        make fast-check-vt-fails LAYOUT=$fast
step fast-views-check   make fast-check-views
step fast-views-check-bad make fast-check-views-fails
step fast-spares-placed make fast-check-spares-placed
step fast-spares        make fast-check-spares
step fast-spares-bad    make fast-check-spares-fails

# ------------------------------------------------------------------
# The grade's metal-only change on its release 1.2 layout
# ------------------------------------------------------------------

fast_eco=build/sfd_fast_eco/final.odb
step fast-eco-synth     make fast-eco-synth THREADS="$threads"
step fast-eco-layout    make fast-eco
eco_rtl=$(python3 -c 'import json; print(" ".join(json.load(open("build/sfd_fast_eco/source/design_fast.json"))["files"]))')
step fast-eco-four-state make fast-check-xprop CHECKS=build/checks_fast_eco RTL_FILES="$eco_rtl"
step fast-eco-timing    make -j 4 fast-eco-timing THREADS=2
step fast-eco-scan      make fast-check-scan LAYOUT=$fast_eco CHECKS=build/checks_fast_eco
step fast-eco-scan-bad  make fast-check-scan-fails LAYOUT=$fast_eco CHECKS=build/checks_fast_eco
step fast-eco-views-check make fast-check-views-eco
step fast-eco-views-check-bad make fast-check-views-eco-fails
step masks              make fast-eco-check-masks
step masks-bad          make fast-eco-check-masks-fails

# ------------------------------------------------------------------
# Sign-off of each level, two at a time
# ------------------------------------------------------------------

step signoff-sfd_sq     background_step $sfd_sq_run build/signoff/sfd_sq.step
step square-cells-power make square-check-cells-power POWER_RUN=build/signoff/sfd_sq POWER_TARGET=18.48
step square-cells-power-bad make square-check-cells-power-fails POWER_RUN=build/signoff/sfd_sq POWER_TARGET=18.48

# Two sign-off runs of this block fit side by side in memory (run 020).
# The wide derivative's own checks run beside the first two.
signoff_level signoff/sfd.toml build/signoff/sfd $flags > build/signoff/sfd.step 2>&1 &
sfd_run=$!
signoff_level signoff/sfd_eco.toml build/signoff/sfd_eco $flags > build/signoff/sfd_eco.step 2>&1 &
sfd_eco_run=$!
step wide-floorplan     make wide-check-floorplan
step wide-floorplan-bad make wide-check-floorplan-fails
step wide-strip-bench   make wide-check-strip
step wide-strip-bench-bad make wide-check-strip-fails
step wide-equivalence   make wide-equiv
step wide-scan          make wide-check-scan LAYOUT=$wide
step wide-scan-bad      make wide-check-scan-fails LAYOUT=$wide
step wide-four-state    make wide-check-xprop
step wide-four-state-bad make wide-check-xprop-fails
step wide-skew          make wide-check-skew LAYOUT=$wide
step wide-skew-bad      make wide-check-skew-fails LAYOUT=$wide
step wide-vt            make wide-check-vt LAYOUT=$wide
step wide-vt-bad        make wide-check-vt-fails LAYOUT=$wide
step wide-eco           make wide-check-eco
step wide-eco-bad       make wide-check-eco-fails
step wide-views-check   make wide-check-views
step wide-views-check-bad make wide-check-views-fails
step wide-spares-placed make wide-check-spares-placed
step wide-spares        make wide-check-spares
step wide-spares-bad    make wide-check-spares-fails
step signoff-sfd        background_step $sfd_run build/signoff/sfd.step
step signoff-sfd_eco    background_step $sfd_eco_run build/signoff/sfd_eco.step
step cells-power        make tapeout-check-cells-power POWER_RUN=build/signoff/sfd POWER_TARGET=18.48
step cells-power-bad    make tapeout-check-cells-power-fails POWER_RUN=build/signoff/sfd POWER_TARGET=18.48
step eco-cells-power    make tapeout-check-cells-power POWER_RUN=build/signoff/sfd_eco POWER_TARGET=18.84
step eco-cells-power-bad make tapeout-check-cells-power-fails POWER_RUN=build/signoff/sfd_eco POWER_TARGET=18.84
signoff_level signoff/sfd_fast.toml build/signoff/sfd_fast $fast_flags > build/signoff/sfd_fast.step 2>&1 &
fast_run=$!
signoff_level signoff/sfd_fast_eco.toml build/signoff/sfd_fast_eco $fast_flags > build/signoff/sfd_fast_eco.step 2>&1 &
fast_eco_run=$!
step signoff-sfd_fast   background_step $fast_run build/signoff/sfd_fast.step
step signoff-sfd_fast_eco background_step $fast_eco_run build/signoff/sfd_fast_eco.step
signoff_level signoff/sfd_wide.toml build/signoff/sfd_wide $flags > build/signoff/sfd_wide.step 2>&1 &
wide_run=$!
signoff_level signoff/sfd_wide_eco.toml build/signoff/sfd_wide_eco $flags > build/signoff/sfd_wide_eco.step 2>&1 &
wide_eco_run=$!
step signoff-sfd_wide   background_step $wide_run build/signoff/sfd_wide.step
step signoff-sfd_wide_eco background_step $wide_eco_run build/signoff/sfd_wide_eco.step
step wide-cells-power   make wide-check-cells-power POWER_RUN=build/signoff/sfd_wide POWER_TARGET=18.48
step wide-cells-power-bad make wide-check-cells-power-fails POWER_RUN=build/signoff/sfd_wide POWER_TARGET=18.48
step wide-eco-cells-power make wide-check-cells-power POWER_RUN=build/signoff/sfd_wide_eco POWER_TARGET=18.84
step wide-eco-cells-power-bad make wide-check-cells-power-fails POWER_RUN=build/signoff/sfd_wide_eco POWER_TARGET=18.84

echo
printf '%s\n' "${results[@]}" > build/signoff.summary
levels="sfd, sfd_eco, sfd_sq, sfd_wide and sfd_wide_eco with '${flags}', sfd_fast and sfd_fast_eco with '${fast_flags}'"
if [ $failed -eq 0 ]; then
  echo "make signoff: all ${#results[@]} steps pass, every level SIGNOFF PASS ($levels)"
else
  echo "make signoff: $failed of ${#results[@]} steps FAIL ($levels), see $log"
fi
[ $failed -eq 0 ]
