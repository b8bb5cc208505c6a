#!/usr/bin/env python3
# ==================================================================
# same_lef.py : two abstracts equal up to the order of their pins
# ==================================================================

"""Usage: same_lef.py LEF REFERENCE

Splits each file into its lines outside the macro's pins and obstructions
and into one block per PIN and OBS statement, and compares them with the
blocks in any order. A layout read back from DEF lists its supply pins
first, so the order alone may differ. An unreadable file or a file
without a MACRO statement fails."""

import re
import sys


def blocks(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"MISS  cannot read {path}: {error}")
    if not any(line.startswith("MACRO ") for line in lines):
        sys.exit(f"MISS  {path} holds no MACRO")
    outside = []
    found = {}
    index = 0
    while index < len(lines):
        match = re.match(r"  (PIN (\S+)|OBS)\s*$", lines[index])
        if not match:
            outside.append(lines[index])
            index += 1
            continue
        key = match.group(1)
        end = f"  END {match.group(2)}" if match.group(2) else "  END"
        first = index
        while lines[index].rstrip() != end:
            index += 1
            if index == len(lines):
                sys.exit(f"MISS  {path}: {key} has no end")
        found[key] = "\n".join(lines[first:index + 1])
        index += 1
    return outside, found


def main():
    path, reference = sys.argv[1], sys.argv[2]
    outside, found = blocks(path)
    reference_outside, reference_found = blocks(reference)
    misses = []
    if outside != reference_outside:
        misses.append("the lines outside the pins and obstructions differ")
    for key in sorted(set(found) | set(reference_found)):
        if found.get(key) != reference_found.get(key):
            misses.append(f"{key} differs")
    if misses:
        print(f"MISS  {path} against {reference}: {len(misses)} differences, first {misses[0]}")
        sys.exit(1)
    print(f"pass  {path} equals {reference} in all {len(found)} pin and obstruction blocks, in any order")


if __name__ == "__main__":
    main()
