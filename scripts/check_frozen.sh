#!/usr/bin/env bash
# ==================================================================
# check_frozen.sh : rebuilt layouts against a release's hashes
# ==================================================================

# Usage: check_frozen.sh LIST [FOLDER]
# Each line of LIST holds a SHA-256 hash and a file path from the
# project's root. FOLDER, if given, is read in place of that root, so
# that a copy can be judged. A missing file or a list without entries
# fails.

set -u
list=$1
root=${2:-.}

if [ ! -r "$list" ]; then
  echo "MISS  cannot read $list"
  echo "frozen check: 1 misses"
  exit 1
fi

misses=0
entries=0
while read -r hash path; do
  case $hash in
    ''|'#'*) continue ;;
  esac
  entries=$((entries + 1))
  file=$root/$path
  if [ ! -r "$file" ]; then
    echo "MISS  $path is missing"
    misses=$((misses + 1))
    continue
  fi
  found=$(sha256sum "$file" | cut -d' ' -f1)
  if [ "$found" = "$hash" ]; then
    echo "pass  $path equals the release's, byte for byte"
  else
    echo "MISS  $path differs from the release's (${found:0:12} against ${hash:0:12})"
    misses=$((misses + 1))
  fi
done < "$list"

if [ $entries -eq 0 ]; then
  echo "MISS  $list lists no file"
  misses=$((misses + 1))
fi
if [ $misses -ne 0 ]; then
  echo "frozen check: $misses misses"
  exit 1
fi
echo "frozen check: all $entries files equal"
