#!/usr/bin/env python3
# ==================================================================
# power_table.py : power tables of a sign-off power run
# ==================================================================

import argparse
import gzip
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

MEMORIES = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64", "fakeregfile_32x46")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
STANDARD = re.compile(r"^(\w+_ASAP7_75t_)(SL|L|R)$")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# The views charge this per toggle of an address, data, mask or enable pin
VIEW_PIN_TOGGLE_PJ = 0.013

UNITS = {
    "u_capture": "Capture pipe",
    "u_column": "Column engine",
    "u_config": "Configuration",
    "u_detector": "Detector",
    "u_pixel_in": "Pixel input",
    "u_queue": "Record queue",
    "u_reset": "Resets",
    "u_row": "Row engine",
    "u_sequencer": "Sequencer",
    "u_strip": "Strip buffer",
    "u_tracker": "Peak tracker",
    "u_transpose_a": "Transpose A",
    "u_transpose_b": "Transpose B",
}

MEMORY_GROUPS = (
    ("Strip buffer", re.compile(r"^u_strip\.")),
    ("Transpose A", re.compile(r"^u_transpose_a\.")),
    ("Transpose B", re.compile(r"^u_transpose_b\.")),
    ("Tracker", re.compile(r"^u_tracker\.g_average")),
    ("Mask", re.compile(r"^u_tracker\.u_mask")),
    ("Record queue", re.compile(r"^u_queue\.")),
)

# Wrapper registers by the enable that would load them. The request and
# read_q flops stay on the free clock.
KEPT = ("req_q", "rd_req_q", "wr_req_q", "read_q")
LOADED_BY = {
    "addr_q": "ce_in", "we_q": "ce_in", "wdata_q": "ce_in",
    "rd_addr_q": "ren_in",
    "wr_addr_q": "wen_in", "wr_data_q": "wen_in", "wr_mask_q": "wen_in",
    "rdata_q": "read_q", "rd_data_q": "read_q",
}
GATED_PINS = {
    "ce_in": ("addr_in", "we_in", "wd_in"),
    "ren_in": ("raddr_in",),
    "wen_in": ("waddr_in", "wdata_in", "wmask_in"),
}


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ------------------------------------------------------------------
# Sign-off's files
# ------------------------------------------------------------------

def read_figures(run):
    path = run / "report.json"
    try:
        figures = json.loads("\n".join(read_lines(path)))["figures"]
    except (ValueError, KeyError, TypeError):
        fail(f"{path} holds no figures")
    wanted = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw")
    for name in wanted:
        if not isinstance(figures.get(name), (int, float)) or not math.isfinite(figures[name]):
            fail(f"{path} has no figure {name}")
    return figures


def read_instances(run):
    path = run / "power" / "instances.tsv"
    lines = read_lines(path)
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    index = {name: header.index(name) for name in COLUMNS}
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
        try:
            values = [1e3 * float(fields[index[name]]) for name in COLUMNS[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            fail(f"{path} line {number}: a power that is not a number")
        name = fields[index["instance"]]
        cell = fields[index["cell"]]
        if not name or not (cell in MEMORIES or STANDARD.match(cell)):
            fail(f"{path} line {number}: no instance, or a cell of no known kind ({cell})")
        rows.append((name, cell, *values))
    return rows


# The power check's own list of clock network and register instances
def read_groups(run):
    path = run / "power" / "clocks.log"
    groups = {}
    for line in read_lines(path):
        fields = line.split()
        if fields and fields[0] == "GROUP":
            if len(fields) != 3:
                fail(f"{path}: unparsed line '{line}'")
            groups[fields[2]] = fields[1]
    if not groups:
        fail(f"{path} lists no groups")
    return groups


# Toggles per second and share of the window high, for every pin
def read_activity(run):
    path = run / "activity" / "activity.tcl"
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for line in read_lines(path):
        match = pattern.match(line)
        if match:
            pin = match.group(1).replace("\\", "")
            activity[pin] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_netlist(run):
    path = run / "layout" / "final.v"
    text = "\n".join(read_lines(path))
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    masters = {}
    nets = defaultdict(list)
    for match in instance.finditer(text):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        masters[name] = master
        for pin, net in connection.findall(pins):
            net = net.strip().lstrip("\\")
            if net:
                nets[net].append((name, pin))
    if not masters:
        fail(f"{path} holds no instances")
    return masters, nets


# Mean of each standard cell's state leakage, from the run's own Liberty
def read_leakage(run):
    path = run / "power" / "power.tcl"
    libraries = [name for line in read_lines(path) if line.startswith("set ::so::libs")
                 for name in re.findall(r'"([^"]*asap7sc7p5t_[^"]*)"', line)]
    if not libraries:
        fail(f"{path} names no standard cell Liberty")
    values = defaultdict(list)
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        cell = None
        leakage = False
        try:
            with opener(library, "rt") as handle:
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                    elif re.match(r"\s*leakage_power\s*\(", line):
                        leakage = True
                    elif leakage and (match := re.match(r'\s*value\s*:\s*"?([-+0-9.eE]+)', line)):
                        values[cell].append(float(match.group(1)))
                        leakage = False
        except OSError as error:
            fail(f"cannot read {library}: {error}")
    return {cell: sum(found) / len(found) for cell, found in values.items()}


def read_assumed(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
        assumed = limits["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{path} gives no power.macro_mw: {error}")
    return assumed


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def table(header, rows):
    columns = len(header)
    header_lines = [cell.split("\n") for cell in header]
    depth = max(len(lines) for lines in header_lines)
    widths = [max([len(line) for line in header_lines[col]] + [len(row[col]) for row in rows])
              for col in range(columns)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    out = [rule]
    for level in range(depth):
        out.append(line([lines[level] if level < len(lines) else "" for lines in header_lines]))
    out.append(rule)
    out.extend(line(row) for row in rows)
    out.append(rule)
    return "\n".join(out)


def mw(value):
    return f"{value:.2f}"


def count(value):
    return f"{value:,}"


def physical(cell):
    return cell.startswith(PHYSICAL)


def prefix(name):
    return re.sub(r"\d.*$", "", name)


def main():
    parser = argparse.ArgumentParser(description="Power tables of a sign-off power run")
    parser.add_argument("run", type=Path, help="sign-off run folder, such as build/signoff/power10")
    parser.add_argument("--limits", type=Path, default=Path("signoff/sfd.limits.toml"),
                        help="limits file that gives power.macro_mw")
    arguments = parser.parse_args()
    run = arguments.run

    figures = read_figures(run)
    rows = read_instances(run)
    groups = read_groups(run)
    activity = read_activity(run)
    masters, nets = read_netlist(run)
    leakage = read_leakage(run)
    assumed_by_master = read_assumed(arguments.limits)

    # --------------------------------------------------------------
    # Group of every row
    # --------------------------------------------------------------

    def group(name, cell):
        if cell in MEMORIES:
            return "memory"
        if physical(cell):
            return "physical"
        if groups.get(name) == "clock":
            return "clock"
        if groups.get(name) == "sequential":
            return "flop"
        if re.fullmatch(r"hold\d+", name):
            return "hold"
        return "logic"

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leak, total in rows:
        entry = sums[group(name, cell)]
        entry[0] += 1
        for position, value in enumerate((internal, switching, leak, total), start=1):
            entry[position] += value

    cells_total = sum(entry[4] for key, entry in sums.items() if key != "memory")
    views = sums["memory"][4]
    assumed = figures["macro_power_mw"] - views
    checks = (
        ("cells", cells_total, figures["power_mw"] - figures["macro_power_mw"]),
        ("clock tree buffers and gates", sums["clock"][4], figures["clock_power_mw"]),
        ("flops", sums["flop"][4], figures["sequential_power_mw"]),
        ("logic and buffers", sums["logic"][4] + sums["hold"][4] + sums["physical"][4],
         figures["combinational_power_mw"]),
    )
    for label, found, reported in checks:
        if abs(found - reported) > 0.01:
            fail(f"the {label} sum to {found:.3f} mW, but report.json gives {reported:.3f} mW")

    # --------------------------------------------------------------
    # Power by group
    # --------------------------------------------------------------

    labels = (
        ("clock", "Clock tree buffers and gates"),
        ("flop", "Flops"),
        ("logic", "Logic and other buffers"),
        ("hold", "Hold buffers"),
        ("physical", "Fill, tap and end-cap cells"),
    )
    body = []
    for key, label in labels:
        entry = sums[key]
        body.append([label, count(entry[0]), mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4])])
    cells_sum = [sum(sums[key][position] for key, label in labels) for position in range(5)]
    body.append(["Cells", count(cells_sum[0]), mw(cells_sum[1]), mw(cells_sum[2]),
                 mw(cells_sum[3]), mw(cells_sum[4])])
    entry = sums["memory"]
    body.append(["Memories, views (estimate)", count(entry[0]), mw(entry[1]), mw(entry[2]),
                 mw(entry[3]), mw(entry[4])])
    body.append(["Memories, assumed (estimate)", "", "", "", "", mw(assumed)])
    body.append(["Block (estimate)", "", "", "", "", mw(figures["power_mw"])])
    header = ["Group", "Instances", "Internal\nmW", "Switching\nmW", "Leakage\nmW", "Total\nmW"]
    print(table(header, body))
    print()

    # --------------------------------------------------------------
    # Power by unit, cells only
    # --------------------------------------------------------------

    units = defaultdict(lambda: [0, 0, 0.0, 0.0])
    top_names = defaultdict(set)
    for name, cell, internal, switching, leak, total in rows:
        if cell in MEMORIES:
            continue
        if "." in name:
            key = name.split(".", 1)[0]
        elif physical(cell):
            key = "physical"
        elif name.startswith(("clkbuf_", "clkload")):
            key = "clock"
        elif re.fullmatch(r"hold\d+", name):
            key = "hold"
        elif name.startswith("spare_"):
            key = "spare"
        elif re.fullmatch(r"(input|output)\d+", name):
            key = "port"
        elif re.fullmatch(r"_\d+_", name):
            key = "glue"
        else:
            key = "repair"
            top_names[key].add(prefix(name) + "*")
        entry = units[key]
        entry[0] += 1
        entry[1] += groups.get(name) == "sequential"
        entry[2] += leak
        entry[3] += total

    top_labels = (
        ("clock", "Clock tree buffers", "clkbuf_*"),
        ("hold", "Hold buffers", "hold*"),
        ("spare", "Spare cells", "spare_*"),
        ("port", "Port buffers", "input*, output*"),
        ("repair", "Timing repair cells", ", ".join(sorted(top_names["repair"]))),
        ("glue", "Top module logic", "_N_"),
        ("physical", "Fill, tap and end-cap cells", ""),
    )
    known = {key for key, label, names in top_labels}
    body = []
    for key in sorted((key for key in units if key not in known), key=lambda key: -units[key][3]):
        entry = units[key]
        body.append([UNITS.get(key, key), f"``{key}``", count(entry[0]), count(entry[1]),
                     mw(entry[2]), mw(entry[3]), f"{100 * entry[3] / cells_total:.1f}"])
    for key, label, names in top_labels:
        entry = units[key]
        if entry[0]:
            body.append([label, f"``{names}``" if names else "", count(entry[0]), count(entry[1]),
                         mw(entry[2]), mw(entry[3]), f"{100 * entry[3] / cells_total:.1f}"])
    total_row = [sum(units[key][position] for key in units) for position in range(4)]
    body.append(["Cells", "", count(total_row[0]), count(total_row[1]), mw(total_row[2]),
                 mw(total_row[3]), "100.0"])
    header = ["Unit", "Instance", "Cells", "Flops", "Leakage\nmW", "Power\nmW", "Share\n%"]
    print(table(header, body))
    print()

    # --------------------------------------------------------------
    # Memories and their measured access duty
    # --------------------------------------------------------------

    def duty(pin):
        if pin not in activity:
            fail(f"the activity has no pin {pin}")
        return activity[pin][1]

    memories = []
    for name, cell, internal, switching, leak, total in rows:
        if cell not in MEMORIES:
            continue
        wrapper = name.rsplit(".", 1)[0]
        label = next((label for label, pattern in MEMORY_GROUPS if pattern.match(wrapper)), None)
        if label is None:
            fail(f"memory {name} belongs to no memory group")
        if cell not in assumed_by_master:
            fail(f"{arguments.limits} gives no power.macro_mw for {cell}")
        enables = ("ce_in",) if f"{name}.ce_in" in activity else ("ren_in", "wen_in")
        duties = {pin: duty(f"{name}.{pin}") for pin in enables}
        read_data = [pin for pin in activity
                     if pin.startswith(f"{wrapper}.read_q") and pin.endswith(".D")]
        if len(read_data) != 1:
            fail(f"{wrapper} has no single read_q flop in the activity")
        duties["read_q"] = activity[read_data[0]][1]
        memories.append((label, name, wrapper, cell, duties, total, assumed_by_master[cell]))
    order = [label for label, pattern in MEMORY_GROUPS]
    memories.sort(key=lambda memory: (order.index(memory[0]), memory[1]))

    assumed_sum = sum(memory[6] for memory in memories)
    if abs(assumed_sum - assumed) > 0.01:
        fail(f"power.macro_mw of {arguments.limits} adds up to {assumed_sum:.2f} mW, "
             f"but the run added {assumed:.2f} mW")

    body = []
    for label, name, wrapper, cell, duties, total, extra in memories:
        enables = [pin for pin in ("ce_in", "ren_in", "wen_in") if pin in duties]
        body.append([f"``{wrapper}``", label, cell, ", ".join(enables),
                     ", ".join(f"{100 * duties[pin]:.2f}" for pin in enables), mw(total), mw(extra)])
    body.append(["Memories", "", "", "", "", mw(views), mw(assumed_sum)])
    header = ["Wrapper", "Group", "Macro", "Enables", "Duty\n%", "View mW\n(estimate)",
              "Assumed mW\n(estimate)"]
    print(table(header, body))
    print()

    # --------------------------------------------------------------
    # Wrapper registers by memory group, and what gating them saves
    # --------------------------------------------------------------

    by_wrapper = {memory[2]: memory for memory in memories}
    wrapper_pattern = re.compile(r"^(.*\.(?:u_sram|u_rf|u_memory|u_mask|u_records))\.([a-z_]+)[\[$]")
    registers = defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0])
    gated = defaultdict(int)
    for name, cell, internal, switching, leak, total in rows:
        if groups.get(name) != "sequential" or cell in MEMORIES:
            continue
        match = wrapper_pattern.match(name)
        if not match:
            continue
        wrapper, register = match.groups()
        if wrapper not in by_wrapper:
            fail(f"flop {name} lies in a wrapper without a memory")
        label, duties = by_wrapper[wrapper][0], by_wrapper[wrapper][4]
        entry = registers[label]
        if register in KEPT:
            entry[2] += 1
            entry[3] += total
            continue
        if register not in LOADED_BY:
            fail(f"flop {name} is no known wrapper register")
        enable = LOADED_BY[register]
        load = duties[enable]
        entry[0] += 1
        entry[1] += total
        entry[4] += (total - leak) * (1 - load)
        gated[(wrapper, enable)] += 1

    # Clock net switching is charged to the driver, so a leaf buffer's
    # switching over its sinks gives each sink's share.
    drives = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin in ("Y", "GCLK"):
                drives[instance].append(net)
    switching_of = {row[0]: row[3] for row in rows}
    leaf_switching = 0.0
    leaf_sinks = 0
    for instance, kind in groups.items():
        if kind != "clock":
            continue
        sinks = [other for net in drives.get(instance, [])
                 for other, pin in nets[net] if other != instance]
        if sinks and not any(groups.get(other) == "clock" for other in sinks):
            leaf_switching += switching_of.get(instance, 0.0)
            leaf_sinks += len(sinks)
    if not leaf_sinks:
        fail("the netlist shows no leaf of the clock tree")
    per_sink = leaf_switching / leaf_sinks

    clock_saving = defaultdict(float)
    for (wrapper, enable), flops in gated.items():
        label, duties = by_wrapper[wrapper][0], by_wrapper[wrapper][4]
        clock_saving[label] += flops * per_sink * (1 - duties[enable])

    body = []
    totals = [0, 0, 0.0, 0, 0.0, 0.0, 0.0]
    for label in order:
        entry = registers[label]
        macros = sum(1 for memory in memories if memory[0] == label)
        values = [macros, entry[0], entry[1], entry[2], entry[3], entry[4], clock_saving[label]]
        totals = [a + b for a, b in zip(totals, values)]
        body.append([label, str(macros), count(entry[0]), mw(entry[1]), count(entry[2]), mw(entry[3]),
                     mw(entry[4]), mw(clock_saving[label])])
    body.append(["Total", str(totals[0]), count(totals[1]), mw(totals[2]), count(totals[3]),
                 mw(totals[4]), mw(totals[5]), mw(totals[6])])
    print(table(["Group", "Macros", "Gated\nflops", "Gated\nmW", "Kept\nflops", "Kept\nmW",
                 "Flop saving\nmW", "Leaf clock\nsaving mW"], body))
    print()

    # --------------------------------------------------------------
    # Leakage by threshold voltage
    # --------------------------------------------------------------

    flavours = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
    step = {"SL": "L", "L": "R"}
    by_flavour = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, cell, internal, switching, leak, total in rows:
        match = STANDARD.match(cell)
        if not match or physical(cell):
            continue
        stem, flavour = match.groups()
        entry = by_flavour[flavour]
        entry[0] += 1
        entry[2] += leak
        swappable = groups.get(name) != "clock" and not cell.startswith("TIE") and flavour in step
        twin = stem + step.get(flavour, "")
        if swappable and leakage.get(cell) and twin in leakage:
            entry[1] += 1
            entry[3] += leak * (1 - leakage[twin] / leakage[cell])
    body = []
    for flavour in ("SL", "L", "R"):
        entry = by_flavour[flavour]
        body.append([flavours[flavour], count(entry[0]), count(entry[1]), mw(entry[2]), mw(entry[3])])
    leakage_bound = sum(entry[3] for entry in by_flavour.values())
    body.append(["Cells", count(sum(entry[0] for entry in by_flavour.values())),
                 count(sum(entry[1] for entry in by_flavour.values())),
                 mw(sum(entry[2] for entry in by_flavour.values())), mw(leakage_bound)])
    print(table(["Threshold", "Cells", "Movable\ncells", "Leakage\nmW", "Saving one\nstep up mW"], body))
    print()

    # --------------------------------------------------------------
    # Planned recoveries
    # --------------------------------------------------------------

    # Hold buffers whose chains end only on scan inputs
    def ends(instance, seen):
        pins = set()
        for net in drives.get(instance, []):
            for other, pin in nets[net]:
                if other == instance or other in seen:
                    continue
                if re.fullmatch(r"hold\d+", other):
                    seen.add(other)
                    pins |= ends(other, seen)
                else:
                    pins.add(pin)
        return pins

    total_of = {row[0]: row[5] for row in rows}
    scan_holds = [name for name in masters
                  if re.fullmatch(r"hold\d+", name) and ends(name, {name}) == {"SI"}]
    scan_hold_power = sum(total_of.get(name, 0.0) for name in scan_holds)

    # One gate for each enable of a wrapper, at the mean of the layout's
    # own gates and one more leaf sink
    gate_rows = [row for row in rows if row[1].startswith("ICG")]
    if not gate_rows:
        fail("the run has no clock gate to price a new one by")
    gate_power = sum(row[5] for row in gate_rows) / len(gate_rows) + per_sink
    gates_added = len(gated)

    flop_saving = totals[5]
    wiring_saving = totals[6]
    gate_cost = gates_added * gate_power
    firm = flop_saving + wiring_saving - gate_cost + scan_hold_power

    # The views' address and data pins stop toggling between accesses
    toggles = defaultdict(float)
    for pin, (rate, high) in activity.items():
        owner, _, port = pin.rpartition(".")
        toggles[(owner, re.sub(r"\[\d+\]$", "", port))] += rate
    view_saving = 0.0
    for label, name, wrapper, cell, duties, total, extra in memories:
        for enable, pins in GATED_PINS.items():
            if enable in duties:
                rate = sum(toggles[(name, pin)] for pin in pins)
                view_saving += rate * VIEW_PIN_TOGGLE_PJ * 1e-9 * (1 - duties[enable])

    body = [
        ["Gated wrapper registers",
         f"{count(totals[1])} flops, power less leakage times (1 - load duty)", mw(flop_saving)],
        ["Leaf clock nets of those flops",
         f"{1e3 * per_sink:.3f} uW a leaf clock sink times (1 - load duty)", mw(wiring_saving)],
        ["Added clock gates",
         f"{gates_added} gates at {1e3 * gate_power:.2f} uW each", mw(-gate_cost)],
        ["Fewer hold buffers",
         f"at most, the {count(len(scan_holds))} that end on scan inputs alone", mw(scan_hold_power)],
        ["Total without leakage", "", mw(firm)],
        ["Higher threshold voltage",
         "at most, every movable cell one step up", mw(leakage_bound)],
        ["Total with all leakage", "", mw(firm + leakage_bound)],
        ["Memory views (estimate)",
         f"address and data pin toggles at {VIEW_PIN_TOGGLE_PJ} pJ", mw(view_saving)],
    ]
    print(table(["Recovery", "Estimate", "Saving\nmW"], body))


if __name__ == "__main__":
    main()
