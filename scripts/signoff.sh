#!/usr/bin/env bash
# ==================================================================
# signoff.sh : both revisions from RTL to sign-off verdict
# ==================================================================

# SIGNOFF_FLAGS (for example --record or --release) go to both sign-off
# runs. Every step runs even after a failure, so that one run shows all
# that is left.

set -u
cd "$(dirname "$0")/.."

flags=${SIGNOFF_FLAGS:-}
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

# Only SIGNOFF PASS signs a level off
signoff_level() {
  local config=$1
  local out=$2
  signoff run "$config" --out "$out" -j 4 $flags > "$out.log" 2>&1
  local status=$?
  tail -40 "$out.log"
  [ $status -eq 0 ] && tail -1 "$out.log" | grep -q '^SIGNOFF PASS'
}

# ------------------------------------------------------------------
# Layouts and views
# ------------------------------------------------------------------

step base-layout        make finish THREADS="$threads"
step eco-layout         make eco THREADS="$threads"
step final-timing       make -j 4 timing eco-timing THREADS=2
step views              make views

# ------------------------------------------------------------------
# The project's own checks, each with its bad case
# ------------------------------------------------------------------

base=build/sfd/final.odb
step floorplan          make check-floorplan
step floorplan-bad      make check-floorplan-fails
step scan               make check-scan LAYOUT=$base
step scan-bad           make check-scan-fails LAYOUT=$base
step four-state         make check-xprop
step four-state-bad     make check-xprop-fails
step skew               make check-skew LAYOUT=$base
step skew-bad           make check-skew-fails LAYOUT=$base
step vt                 make check-vt LAYOUT=$base
step vt-bad             make check-vt-fails LAYOUT=$base
step eco                make check-eco
step eco-bad            make check-eco-fails
step views-check        make check-views
step views-check-bad    make check-views-fails

# ------------------------------------------------------------------
# Sign-off of each level, one at a time
# ------------------------------------------------------------------

step signoff-sfd        signoff_level signoff/sfd.toml build/signoff/sfd
step signoff-sfd_eco    signoff_level signoff/sfd_eco.toml build/signoff/sfd_eco

echo
printf '%s\n' "${results[@]}" > build/signoff.summary
if [ $failed -eq 0 ]; then
  echo "make signoff: all ${#results[@]} steps pass, both levels SIGNOFF PASS"
else
  echo "make signoff: $failed of ${#results[@]} steps FAIL, see $log"
fi
[ $failed -eq 0 ]
