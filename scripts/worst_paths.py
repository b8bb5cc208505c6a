#!/usr/bin/env python3
# ==================================================================
# worst_paths.py : worst paths of a sign-off run's timing reports
# ==================================================================

"""Usage: worst_paths.py RUN_DIR [COUNT]

Prints the worst setup paths at SS and hold paths at FF of the func mode,
from RUN_DIR/timing/func/{SS/setup,FF/hold}.rpt. Logic depth counts the
cells between the launching register's output (or the input port) and the
capturing pin. The unit is the endpoint's first instance name."""

import re
import sys

PIN_LINE = re.compile(r"[\^v] (\S+) \((\S+)\)\s*$")


def paths(report):
    text = open(report).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise SystemExit(f"worst_paths: no path in {report}")
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        arrival = block.find("data arrival time")
        if not end or not slack or arrival < 0:
            raise SystemExit(f"worst_paths: unreadable path from {start} in {report}")
        launch = block[:arrival].splitlines()
        pins = [PIN_LINE.search(line) for line in launch]
        pins = [match.group(1) for match in pins if match]
        if start.startswith(("u_", "\\u_")) or "/" in start:
            first = next((at for at, pin in enumerate(pins) if pin.startswith(start + "/")), None)
            if first is None:
                raise SystemExit(f"worst_paths: {start} not found on its own path in {report}")
            # the register's clock pin, then its output
            depth = len(pins) - first - 3
        else:
            first = next((at for at, pin in enumerate(pins) if pin == start), None)
            if first is None:
                raise SystemExit(f"worst_paths: port {start} not found on its own path in {report}")
            depth = len(pins) - first - 2
        unit = end.group(1).split(".")[0] if "." in end.group(1) else "port"
        yield float(slack.group(1)) * 1000.0, start, end.group(1), unit, max(depth, 0)


def exact_slacks(table, side):
    """Slacks in ps of each endpoint from the run's sta.tsv, which keeps
    six digits where the report keeps four."""
    found = {}
    for line in open(table):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == side:
            end = fields[5].rsplit("/", 1)[0] if "/" in fields[5] else fields[5]
            found.setdefault(end, []).append(float(fields[4]) * 1000.0)
    if not found:
        raise SystemExit(f"worst_paths: no {side} slack in {table}")
    return found


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    run = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 5
    for title, corner, report, side in (("setup at SS, func", "SS", "setup.rpt", "max"),
                                        ("hold at FF, func", "FF", "hold.rpt", "min")):
        folder = f"{run}/timing/func/{corner}"
        exact = exact_slacks(f"{folder}/sta.tsv", side)
        found = []
        for slack, start, end, unit, depth in paths(f"{folder}/{report}"):
            near = min(exact.get(end, []), key=lambda value: abs(value - slack), default=None)
            if near is None or abs(near - slack) > 0.06:
                raise SystemExit(f"worst_paths: {end} has no matching slack in {folder}/sta.tsv")
            found.append((near, start, end, unit, depth))
        found = sorted(found)[:count]
        print(f"# worst {title}: slack ps, depth, unit, start -> end")
        for slack, start, end, unit, depth in found:
            print(f"{slack:8.2f}  {depth:3d}  {unit:<12s} {start} -> {end}")


main()
