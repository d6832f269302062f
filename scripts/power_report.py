#!/usr/bin/env python3
"""Power of a sign-off run by cell group and by unit, from sign-off's per-instance table."""

import argparse
import math
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Clock cells are named by the flow (trunk and arms, padding, fanout splits, far sinks)
# and by the tree builder. Every clock gate is a clock cell whatever its name.
CLOCK_NAME = re.compile(r"^(clk_|clkpad_|clkfan_|clkfar_|clkbuf|clkload)")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_(slgcp|lgcp)_")
SEQUENTIAL_CELL = re.compile(r"^sg13g2_(sdf|df|dlh|dll)")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate)")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna|tiehi|tielo)")
KIT_CELL = re.compile(r"^sg13g2_")

GROUPS = [
    ("clock", "clock tree buffers and clock gates"),
    ("sequential", "flip-flops and latches"),
    ("combinational", "combinational logic"),
    ("buffers", "data buffers and delay cells"),
    ("macros", "macros"),
    ("physical", "fill, antenna and tie cells"),
]

# Pins that carry a clock through a cell, and the pin it leaves by
CLOCK_THROUGH = [
    (re.compile(r"^sg13g2_(buf|dlygate)"), "A", "X"),
    (re.compile(r"^sg13g2_inv_"), "A", "Y"),
    (CLOCK_GATE_CELL, "CLK", "GCLK"),
]


class Failure(Exception):
    pass


def read_instances(path):
    rows = []
    seen = set()
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}:1: expected the header {' '.join(COLUMNS)}, found {' '.join(header) or 'nothing'}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise Failure(f"{path}:{number}: cannot parse: {line.rstrip()!r}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: a power is not a number: {line.rstrip()!r}") from None
            values = (internal, switching, leakage, total)
            # Antenna diodes get a small negative internal power from the tool, so negative values are accepted.
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: a power is not finite: {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-15):
                raise Failure(f"{path}:{number}: internal, switching and leakage do not add to the total")
            if fields[0] in seen:
                raise Failure(f"{path}:{number}: instance {fields[0]} appears twice")
            seen.add(fields[0])
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_netlist(path):
    """Instances of a flat Verilog netlist as (name, cell, {pin: net})."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    token = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    statement = re.compile(rf"^\s*({token})\s+({token})\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(rf"\.(\w+)\s*\(\s*({token}(?:\s*\[\d+\])?)?\s*\)")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    instances = []
    for match in statement.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in keywords:
            continue
        pins = {}
        for pin in connection.finditer(body):
            if pin.group(2):
                pins[pin.group(1)] = re.sub(r"\s+", "", pin.group(2)).lstrip("\\")
        instances.append((name.lstrip("\\"), cell, pins))
    if not instances:
        raise Failure(f"{path}: no instances found")
    return instances


def trace_clock_cells(instances, roots):
    """Cells reached from the clock ports through buffers, inverters and clock gates."""
    loads = defaultdict(list)
    for name, cell, pins in instances:
        for pin, net in pins.items():
            loads[net].append((name, cell, pin, pins))
    found = set()
    nets = list(roots)
    seen = set(roots)
    while nets:
        net = nets.pop()
        for name, cell, pin, pins in loads.get(net, []):
            for pattern, into, out in CLOCK_THROUGH:
                if pattern.match(cell) and pin == into:
                    found.add(name)
                    following = pins.get(out)
                    if following and following not in seen:
                        seen.add(following)
                        nets.append(following)
    return found


def group_of(name, cell, clock_cells):
    if clock_cells is not None:
        if name in clock_cells:
            return "clock"
    elif CLOCK_NAME.match(name) or CLOCK_GATE_CELL.match(cell):
        return "clock"
    if CLOCK_GATE_CELL.match(cell):
        return "clock"
    if not KIT_CELL.match(cell):
        return "macros"
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if SEQUENTIAL_CELL.match(cell):
        return "sequential"
    if BUFFER_CELL.match(cell):
        return "buffers"
    return "combinational"


def instance_path(name):
    """Module instances above a cell, each with the generate scopes in front of it."""
    parts = name.split(".")[:-1]
    path = []
    scopes = []
    for part in parts:
        scopes.append(part)
        if not re.match(r"^g_\w*(\[\d+\])?$", part):
            path.append(".".join(scopes))
            scopes = []
    return path


def unit_table(rows, groups, depth):
    # A unit of one cell (a clock gate or SRAM wrapper) is folded into the unit above it.
    cells_under = defaultdict(int)
    paths = {}
    for name, *_ in rows:
        path = instance_path(name) if not CLOCK_NAME.match(name) else []
        paths[name] = path
        for level in range(1, len(path) + 1):
            cells_under[".".join(path[:level])] += 1
    units = defaultdict(lambda: defaultdict(list))
    for name, cell, internal, switching, leakage, total in rows:
        path = paths[name][:depth]
        while path and cells_under[".".join(path)] < 2:
            path = path[:-1]
        entry = units[".".join(path) if path else "(no unit)"]
        entry["cells"].append(1)
        entry[groups[name]].append(total - leakage)
        entry["leakage"].append(leakage)
        entry["total"].append(total)
    return {unit: {key: (len(values) if key == "cells" else math.fsum(values)) for key, values in entry.items()}
            for unit, entry in units.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", help="the same layout's netlist; clock cells are then traced from the clock ports")
    parser.add_argument("--clock", action="append", default=[], help="clock port for --netlist (default clk and pclk)")
    parser.add_argument("--depth", type=int, default=2, help="module instances in a unit name (default 2)")
    args = parser.parse_args()

    rows = read_instances(args.instances)

    clock_cells = None
    if args.netlist:
        traced = trace_clock_cells(read_netlist(args.netlist), args.clock or ["clk", "pclk"])
        named = {name for name, cell, *_ in rows if CLOCK_NAME.match(name) or CLOCK_GATE_CELL.match(cell)}
        listed = {name for name, *_ in rows}
        if not traced & listed:
            raise Failure(f"{args.netlist}: no clock cell of the netlist is in the power table")
        only_traced = sorted(traced & listed - named)
        only_named = sorted(named - traced)
        print(f"Clock cells: {len(traced & listed)} traced from the clock ports in the netlist, "
              f"{len(named)} by name; {len(only_traced)} traced only, {len(only_named)} named only")
        for name in only_traced[:10] + only_named[:10]:
            print(f"  {'traced only' if name in traced else 'named only '}  {name}")
        clock_cells = traced
    else:
        print("Clock cells by name (clk_, clkpad_, clkfan_, clkfar_, clkbuf, clkload) and every clock gate cell")

    groups = {name: group_of(name, cell, clock_cells) for name, cell, *_ in rows}

    # A group's dynamic power is its total less its leakage, so that the figures add exactly to the
    # total_w column, which differs from the sum of its parts by rounding.
    totals = defaultdict(lambda: defaultdict(list))
    for name, cell, internal, switching, leakage, total in rows:
        entry = totals[groups[name]]
        entry["cells"].append(1)
        entry["internal"].append(internal)
        entry["switching"].append(switching)
        entry["dynamic"].append(total - leakage)
        entry["leakage"].append(leakage)

    grand_total = math.fsum(row[5] for row in rows)
    leakage = math.fsum(row[4] for row in rows)
    print()
    print(f"{'Group':38s} {'cells':>8s} {'internal':>9s} {'switching':>9s} {'mW':>9s}")
    dynamic = {}
    for key, title in GROUPS:
        entry = totals[key]
        dynamic[key] = math.fsum(entry["dynamic"])
        print(f"{title:38s} {len(entry['cells']):8,d} {1e3 * math.fsum(entry['internal']):9.3f} "
              f"{1e3 * math.fsum(entry['switching']):9.3f} {1e3 * dynamic[key]:9.3f}")
    group_sum = math.fsum(list(dynamic.values()) + [leakage])
    print(f"{'leakage, all cells':38s} {len(rows):8,d} {'':9s} {'':9s} {1e3 * leakage:9.3f}")
    print(f"{'total':38s} {'':8s} {'':9s} {'':9s} {1e3 * group_sum:9.3f}")
    print(f"{'sign-off total (total_w column)':38s} {'':8s} {'':9s} {'':9s} {1e3 * grand_total:9.3f}")
    if abs(group_sum - grand_total) > 1e-9 * abs(grand_total):
        raise Failure("the groups do not add to the sign-off total")

    units = unit_table(rows, groups, args.depth)
    keys = [key for key, _ in GROUPS]
    heads = ["clock", "seq", "comb", "buffers", "macros", "phys"]
    width = max(len(unit) for unit in units)
    print()
    print(f"{'Unit (mW)':{width}s} {'cells':>7s} " + " ".join(f"{head:>8s}" for head in heads)
          + f" {'leakage':>8s} {'total':>8s}")
    for unit, entry in sorted(units.items(), key=lambda item: -item[1]["total"]):
        print(f"{unit:{width}s} {entry['cells']:7,d} " + " ".join(f"{1e3 * entry.get(key, 0.0):8.3f}" for key in keys)
              + f" {1e3 * entry['leakage']:8.3f} {1e3 * entry['total']:8.3f}")
    unit_sum = math.fsum(entry["total"] for entry in units.values())
    print(f"{'total':{width}s} {len(rows):7,d} " + " ".join(f"{1e3 * dynamic[key]:8.3f}" for key in keys)
          + f" {1e3 * leakage:8.3f} {1e3 * unit_sum:8.3f}")
    if abs(unit_sum - grand_total) > 1e-9 * abs(grand_total):
        raise Failure("the units do not add to the sign-off total")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"POWER REPORT FAIL: {error}", file=sys.stderr)
        sys.exit(1)
