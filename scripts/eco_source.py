#!/usr/bin/env python3
# ==================================================================
# eco_source.py : design description of a patched source copy
# ==================================================================

"""Usage: eco_source.py DESIGN COPY

COPY holds DESIGN and every file that it names, with the ECO patches
applied. The copy's design description is written as COPY/DESIGN, with
each patched file named by its path in COPY and every other file by
its own path in the project. A named file missing from the copy stops
the script."""

import filecmp
import json
import os
import sys


def main():
    design, copy = sys.argv[1], sys.argv[2]
    with open(os.path.join(copy, design)) as handle:
        description = json.load(handle)

    patched = []

    def place(path):
        copied = os.path.join(copy, path)
        if not os.path.isfile(copied):
            sys.exit(f"eco_source: {path} is missing from {copy}")
        if os.path.isfile(path) and filecmp.cmp(path, copied, shallow=False):
            return path
        patched.append(path)
        return copied

    description["files"] = [place(path) for path in description["files"]]
    description["bench"]["files"] = [place(path) for path in description["bench"]["files"]]
    if description.get("model"):
        description["model"] = place(description["model"])

    with open(os.path.join(copy, design), "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    for path in patched:
        print(f"eco_source: {path} patched")


if __name__ == "__main__":
    main()
