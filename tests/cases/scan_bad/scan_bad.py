#!/usr/bin/env python3
"""Breaks copies of a stitched netlist and shows that the scan shift simulation fails on each."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_shift"))
import scan_shift  # noqa: E402

HEADER = re.compile(r"^ *(\w+) +(\\\S+|[A-Za-z_][\w$]*) +\(", re.MULTILINE)


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.edits = []
        self.statements = {}
        for match in HEADER.finditer(self.text):
            name = match.group(2)
            name = name[1:] if name.startswith("\\") else name
            end = self.text.index(";", match.end())
            self.statements[name] = (match.start(), end)

    def connection(self, instance, pin):
        start, end = self.statements[instance]
        found = re.search(r"\." + pin + r"\(([^()]*)\)", self.text[start:end])
        if not found:
            raise ValueError(f"{instance} has no {pin} connection")
        return found.group(1)

    def connect(self, instance, pin, net):
        self.edits.append((instance, pin, net))

    def write(self, path):
        text = self.text
        for instance, pin, net in sorted(self.edits, key=lambda edit: -self.statements[edit[0]][0]):
            start, end = self.statements[instance]
            statement = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
            text = text[:start] + statement + text[end:]
        with open(path, "w") as output:
            output.write(text)


def traced_chains(path):
    cells = scan_shift.read_liberty(scan_shift.CELL_LIBERTY)
    kinds = scan_shift.classify(cells)
    netlist = scan_shift.Netlist(path, scan_shift.TOP)
    netlist.connectivity(kinds, cells)
    chains, faults = scan_shift.trace_chains(netlist, kinds, len(scan_shift.CHAIN_CLOCKS))
    if faults:
        raise SystemExit(f"scan_bad: the netlist is already faulty: {faults[0]}")
    return [chain["flops"] for chain in chains]


def make_faults(source, work, chains):
    faults = {}

    # A chain cut in the middle
    netlist = Netlist(source)
    flop = chains[2][len(chains[2]) // 2]
    netlist.connect(flop, "SCD", "1'b0")
    faults["cut"] = (netlist, [r"^scan_shift: chain 2 is broken after "])

    # Two flops of one chain swap their scan inputs, which shortens the chain and leaves a loop
    netlist = Netlist(source)
    first, second = chains[4][100], chains[4][900]
    first_input = netlist.connection(first, "SCD")
    netlist.connect(first, "SCD", netlist.connection(second, "SCD"))
    netlist.connect(second, "SCD", first_input)
    faults["swap"] = (netlist, [rf"^scan_shift: chain 4: {len(chains[4]) - 800} flops traced, {len(chains[4])} in ",
                                r"^scan_shift: 800 scan flops on no chain"])

    # One flop without its scan enable, and one on the other clock
    netlist = Netlist(source)
    netlist.connect(chains[5][len(chains[5]) // 2], "SCE", "")
    netlist.connect(chains[6][len(chains[6]) // 2], "CLK", netlist.connection(chains[8][0], "CLK"))
    faults["shift"] = (netlist, [r"^  chain 5 on clk: .* [1-9]\d* (mismatches|unknown)",
                                 r"^  chain 6 on clk: .* [1-9]\d* mismatches",
                                 r"^  chain 4 on clk: .* 0 mismatches, 0 unknown",
                                 r"^  chain 5 on clk: .* [1-9]\d* unknown"])

    for name, (netlist, _) in faults.items():
        netlist.write(os.path.join(work, f"{name}.v"))
    return {name: patterns for name, (_, patterns) in faults.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="stitched netlist that passes")
    source.add_argument("--odb", help="stitched database that passes, written out as a netlist first")
    parser.add_argument("--chains", required=True, help="the flow's chain report")
    parser.add_argument("--work", default="build/scan_bad")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    netlist = arguments.netlist
    if arguments.odb:
        netlist = os.path.join(arguments.work, "stitched.v")
        scan_shift.write_netlist_from_database(arguments.odb, netlist, arguments.work)
    chains = traced_chains(netlist)
    faults = make_faults(netlist, arguments.work, chains)

    missed = 0
    for name, patterns in faults.items():
        command = [sys.executable, os.path.join(ROOT, "scripts", "scan_shift", "scan_shift.py"),
                   "--netlist", os.path.join(arguments.work, f"{name}.v"), "--chains", arguments.chains,
                   "--work", os.path.join(arguments.work, name)]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(arguments.work, f"{name}.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        absent = [pattern for pattern in patterns if not re.search(pattern, result.stdout, re.MULTILINE)]
        caught = result.returncode != 0 and "scan_shift: FAIL" in result.stdout and not absent
        print(f"scan_bad: {name}: exit {result.returncode}, {'caught' if caught else 'MISSED'}")
        for line in result.stdout.splitlines():
            if re.search(r"FAIL|broken|no chain|traced, \d+ in | [1-9]\d* (mismatches|unknown)|: (Verilator|Icarus),", line):
                print("  " + line.strip())
        for pattern in absent:
            print(f"  expected a line matching {pattern!r}")
        missed += not caught
    print(f"scan_bad: {'PASS' if not missed else 'FAIL'}, {len(faults) - missed} of {len(faults)} faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
