#!/bin/bash
# ==================================================================
# excerpt.sh : short excerpt of a sign-off run for runs/excerpts/
# ==================================================================
#
# usage: scripts/excerpt.sh LOG RUN_DIR "WHAT WAS RUN" > runs/excerpts/NAME.txt
#
# Keeps each check's verdict line, the survivors and the incomplete
# proofs, the verdict and figures, the worst drop of each supply, and
# the five worst setup and hold paths.

set -euo pipefail
log=$1
run=$2
what=$3

[ -r "$log" ] || { echo "excerpt: cannot read $log" >&2; exit 1; }
grep -q '^SIGNOFF ' "$log" || { echo "excerpt: $log has no verdict line" >&2; exit 1; }

echo "# Excerpt of $what, written by scripts/excerpt.sh from its log"
# The lock folder's path outside the working copy is given in words
grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF|figures)|^ +(fail|error) |survivor|not a full proof' "$log" \
  | sed -E 's#(\.\./)+[A-Za-z_-]+/lock#lock folder beside the project#g'
shopt -s nullglob
drops=("$run"/ir/*.log)
if [ ${#drops[@]} -gt 0 ]; then
  echo "# worst static drop of each supply, from ir/NET.log"
  for file in "${drops[@]}"; do
    net=$(basename "$file" .log)
    grep -E '^(Worstcase IR drop|Percentage drop)' "$file" | sed "s/^/$net: /"
  done
fi
scripts/worst_paths.py "$run" 5
