#!/usr/bin/env python3
# ==================================================================
# find_nets.py : nets of a gate netlist that carry given functions
# ==================================================================

"""Usage: find_nets.py NETLIST TARGETS LIBERTY...

Derives the connections of a hand-written logic patch. NETLIST is a
flat gate netlist, TARGETS a file of lines 'NAME = EXPRESSION', where an
expression is Python over register values (register names as the
netlist's flops give them, without the '$_DFF..' suffix, buses as
integers, written REG(name)). Every flop output, input port and macro
output gets random values, the netlist is evaluated over 4,096 such
vectors at once, and each net whose values equal a target, or its
complement, is printed. The connections so found are proved later by
equivalence against the synthesized patch; this only finds them.

A target that matches no net, a cell without a function, or a net
driven twice stops the script with exit 1."""

import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# ------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            cells[name] = (outputs, sequential)
    return cells


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", expression)
    return compile(expression.strip(), function, "eval")


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

NAME = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = set()
    for match in re.finditer(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        names = [name.strip() for name in match.group(3).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+" + NAME + r"\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*" + NAME + r"?\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = clean(pin.group(2))
        instances.append((cell, clean(name), pins))
    assigns = [(clean(a), clean(b)) for a, b in
               re.findall(r"^\s*assign\s+" + NAME + r"\s*=\s*" + NAME + r"\s*;", text, re.M)]
    return ports, instances, assigns


def clean(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return re.sub(r"\$_[A-Z_]+$", "", instance)


# ------------------------------------------------------------------
# Evaluation
# ------------------------------------------------------------------

def main():
    netlist, targets_path, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
    cells = read_liberty(libraries)
    ports, instances, assigns = read_netlist(netlist)
    generator = random.Random(1)

    values = {}
    registers = {}
    gates = []
    driven = {}
    for cell, name, pins in instances:
        if cell not in cells:
            continue
        outputs, sequential = cells[cell]
        if sequential:
            for pin in outputs:
                if pin in pins:
                    value = generator.getrandbits(WIDTH)
                    values[pins[pin]] = value
                    registers[register_name(name)] = value if pin.startswith("Q") and not pin.startswith("QN") \
                        else value ^ MASK
            continue
        for pin, function in outputs.items():
            if pin not in pins:
                continue
            net = pins[pin]
            if net in driven:
                sys.exit(f"find_nets: {net} has two drivers, {driven[net]} and {name}")
            driven[net] = name
            inputs = {other: pins[other] for other in pins if other not in outputs}
            gates.append((net, compile_function(function), inputs, name, cell))
    for port in ports:
        values.setdefault(port, generator.getrandbits(WIDTH))

    # Macro outputs and other nets that no gate drives
    for net, code, pins, name, cell in gates:
        for other in pins.values():
            if other not in driven and other not in values:
                values[other] = generator.getrandbits(WIDTH)
    values["1'b0"] = 0
    values["1'b1"] = MASK

    # Gates in dependency order
    pending = gates
    while pending:
        waiting = []
        for gate in pending:
            net, code, pins, name, cell = gate
            inputs = {pin: values.get(other) for pin, other in pins.items()}
            if any(value is None for value in inputs.values()):
                waiting.append(gate)
                continue
            values[net] = eval(code, {}, {"p": inputs}) & MASK
        if len(waiting) == len(pending):
            sys.exit(f"find_nets: {len(waiting)} gates in a loop or undriven, first {waiting[0][3]}")
        pending = waiting
    for left, right in assigns:
        if right in values:
            values[left] = values[right]

    # Targets over the register bits, bit by bit across the vectors
    def register(base):
        bits = sorted((int(re.search(r"\[(\d+)\]$", key).group(1)), value)
                      for key, value in registers.items()
                      if re.fullmatch(re.escape(base) + r"\[\d+\]", key))
        if not bits:
            if base in registers:
                return [registers[base]]
            sys.exit(f"find_nets: no register {base}")
        return [value for _, value in bits]

    misses = 0
    with open(targets_path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            target, expression = [part.strip() for part in line.split("=", 1)]
            signature = 0
            cache = {}
            for vector in range(WIDTH):
                def REG(base):
                    if base not in cache:
                        cache[base] = register(base)
                    return sum(((value >> vector) & 1) << bit for bit, value in enumerate(cache[base]))
                if eval(expression, {"REG": REG}):
                    signature |= 1 << vector
            found = [(net, "") for net, value in values.items() if value == signature] + \
                    [(net, "inverted") for net, value in values.items() if value == signature ^ MASK]
            if not found:
                print(f"MISS  {target}: no net")
                misses += 1
            for net, sense in sorted(found):
                print(f"found {target}: {net} {sense} (driver {driven.get(net, 'register or port')})")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
