#!/bin/sh
# ==================================================================
# stamp.sh : content stamp of a stage's inputs
# ==================================================================

# Usage: stamp.sh STAMP FILE... [-- WORD...]
# The stamp holds a hash of each file and the words. It is rewritten,
# and so dated anew, only when that content changes, so make redoes a
# stage after an edit but not after a fresh checkout.

set -e
stamp=$1
shift

content=$(
  while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
      shift
      printf 'word %s\n' "$@"
      break
    fi
    if [ ! -f "$1" ]; then
      echo "stamp.sh: missing input $1" >&2
      exit 1
    fi
    sha256sum "$1"
    shift
  done
)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$content" ]; then
  printf '%s\n' "$content" > "$stamp"
fi
