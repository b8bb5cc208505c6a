#!/usr/bin/env python3
# ==================================================================
# splice_def.py : routed changed nets into the patched DEF
# ==================================================================

"""Usage: splice_def.py PATCHED ROUTED CHANGED OUT

Writes OUT as the PATCHED DEF with the NETS entry of every net named in
CHANGED taken from ROUTED, where the router gave it wires. Every other
line of PATCHED stays as it is. A changed net that is missing from
either file, unrouted in ROUTED, or connected to other pins there stops
the script."""

import re
import sys


def net_entries(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s+- (\S+)", lines[index])
        if not match:
            sys.exit(f"splice_def: unparsed line {index + 1}: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return entries


def pins(text):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0]))


def main():
    patched_path, routed_path, changed_path, out_path = sys.argv[1:5]
    patched = open(patched_path).readlines()
    routed = open(routed_path).readlines()
    changed = open(changed_path).read().split()
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacement = {}
    for net in changed:
        if net not in patched_entries or net not in routed_entries:
            sys.exit(f"splice_def: {net} is missing from a DEF")
        first, end = routed_entries[net]
        text = "".join(routed[first:end])
        old_first, old_end = patched_entries[net]
        old_text = "".join(patched[old_first:old_end])
        if pins(text) != pins(old_text):
            sys.exit(f"splice_def: {net} has other pins in the routed DEF")
        if "+ ROUTED" not in text:
            sys.exit(f"splice_def: {net} was not routed")
        replacement[old_first] = (old_end, text)

    with open(out_path, "w") as out:
        index = 0
        while index < len(patched):
            if index in replacement:
                end, text = replacement[index]
                out.write(text)
                index = end
            else:
                out.write(patched[index])
                index += 1
    print(f"splice_def: {len(replacement)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()
