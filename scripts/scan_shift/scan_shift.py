#!/usr/bin/env python3
"""Scan shift simulation of a stitched Kutno-EDG netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
CELL_LIBERTY = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_MODELS = [
    os.path.join(PDK, "libs.ref", "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(PDK, "libs.ref", "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
]
CLOCK_GATE_MODEL = os.path.join(HERE, "sg13g2_slgcp_1.v")
BENCH = os.path.join(HERE, "scan_shift_tb.sv")
TOP = "kutno_edg"

# Chains 0 to 7 shift on clk and chain 8 on pclk
CHAIN_CLOCKS = ["clk"] * 8 + ["pclk"]
SEEDS = [1, 2]


class Failure(Exception):
    pass


# Liberty

def read_liberty(path):
    """Returns each cell's pins (name: direction, function) and whether it has an ff, a latch or a clock gate."""
    cells = {}
    stack = []
    cell = None
    pin = None
    group = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as lines:
        for line in lines:
            opened = group.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "ff": False, "latch": False, "clock_gate": False})
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                elif kind in ("ff", "latch", "statetable") and cell is not None and len(stack) == 3:
                    cell["ff" if kind == "ff" else "latch"] = True
                line = line[opened.end():]
            else:
                simple = attribute.match(line)
                if simple and cell is not None:
                    key, value = simple.group(1), simple.group(2).strip()
                    if pin is not None and len(stack) == 3:
                        if key in ("direction", "function"):
                            pin[key] = value
                    elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["clock_gate"] = True
            for character in line:
                if character == "{":
                    stack.append("")
                elif character == "}":
                    kind = stack.pop()
                    if kind == "pin" and len(stack) == 2:
                        pin = None
                    elif kind == "cell" and len(stack) == 1:
                        cell = None
    if not cells:
        raise Failure(f"no cell read from {path}")
    return cells


def classify(cells):
    """Splits the library into scan flops, other registers, buffers and inverters, with their data pins."""
    kinds = {}
    for name, cell in cells.items():
        inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
        outputs = [(pin, info["function"]) for pin, info in cell["pins"].items() if info["direction"] == "output"]
        if cell["clock_gate"]:
            kinds[name] = ("clock_gate", None, None)
        elif cell["ff"] and "SCD" in inputs and "Q" in cell["pins"]:
            kinds[name] = ("scan_flop", "SCD", "Q")
        elif cell["ff"] or cell["latch"]:
            kinds[name] = ("register", None, None)
        elif len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", outputs[0][1] or "")
            if function == inputs[0]:
                kinds[name] = ("buffer", inputs[0], outputs[0][0])
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                kinds[name] = ("inverter", inputs[0], outputs[0][0])
    return kinds


def kind_of(kinds, cell):
    return kinds.get(cell, (None, None, None))


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"netlist line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(literal):
    size, _, rest = literal.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xXzZ" else format(int(c, 16), "04b") for c in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        bits = "".join(c * 3 if c in "xXzZ" else format(int(c, 8), "03b") for c in digits)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["<" + bit.lower() + ">" for bit in bits]


class Netlist:
    def __init__(self, path, top):
        with open(path) as source:
            tokens = tokenize(source.read())
        self.vectors = {}
        self.directions = {}
        self.instances = {}
        self.aliases = []
        self.parse(tokens, top)

    def parse(self, tokens, top):
        position = 0
        found = False
        while position < len(tokens):
            kind, value = tokens[position]
            if value == "module" and tokens[position + 1][1] == top:
                found = True
                position = self.parse_module(tokens, position)
                break
            position += 1
        if not found:
            raise Failure(f"no module {top} in the netlist")

    def parse_module(self, tokens, position):
        position = self.skip_statement(tokens, position)
        while True:
            kind, value = tokens[position]
            if value == "endmodule":
                return position + 1
            if value in ("input", "output", "inout", "wire"):
                position = self.parse_declaration(tokens, position)
            elif value == "assign":
                position = self.parse_assign(tokens, position)
            elif kind == "name":
                position = self.parse_instance(tokens, position)
            else:
                raise Failure(f"netlist: unexpected {value!r}")

    @staticmethod
    def skip_statement(tokens, position):
        while tokens[position][1] != ";":
            position += 1
        return position + 1

    def parse_range(self, tokens, position):
        if tokens[position][1] != "[":
            return None, position
        msb = int(tokens[position + 1][1])
        lsb = int(tokens[position + 3][1])
        return (msb, lsb), position + 5

    def parse_declaration(self, tokens, position):
        direction = tokens[position][1]
        position += 1
        bounds, position = self.parse_range(tokens, position)
        while True:
            name = tokens[position][1]
            position += 1
            if bounds:
                self.vectors[name] = bounds
            if direction != "wire":
                self.directions[name] = direction
            separator = tokens[position][1]
            position += 1
            if separator == ";":
                return position

    def parse_expression(self, tokens, position):
        """Returns the bits of an expression, most significant first."""
        kind, value = tokens[position]
        if value == "{":
            bits = []
            position += 1
            while True:
                part, position = self.parse_expression(tokens, position)
                bits.extend(part)
                separator = tokens[position][1]
                position += 1
                if separator == "}":
                    return bits, position
        if kind == "number":
            return constant_bits(value), position + 1
        name = value
        position += 1
        if tokens[position][1] == "[":
            first = int(tokens[position + 1][1])
            if tokens[position + 2][1] == ":":
                last = int(tokens[position + 3][1])
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)], position + 5
            return [f"{name}[{first}]"], position + 3
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position
        return [name], position

    def parse_assign(self, tokens, position):
        left, position = self.parse_expression(tokens, position + 1)
        if tokens[position][1] != "=":
            raise Failure("netlist: assign without =")
        right, position = self.parse_expression(tokens, position + 1)
        if len(left) != len(right):
            raise Failure(f"netlist: assign of {len(right)} bits to {len(left)}")
        self.aliases.extend(zip(left, right))
        return self.skip_statement(tokens, position)

    def parse_instance(self, tokens, position):
        cell = tokens[position][1]
        name = tokens[position + 1][1]
        position += 2
        if tokens[position][1] != "(":
            raise Failure(f"netlist: instance {name} of {cell} has no connection list")
        position += 1
        pins = {}
        while tokens[position][1] != ")":
            if tokens[position][1] == ",":
                position += 1
                continue
            if tokens[position][1] != ".":
                raise Failure(f"netlist: instance {name} connects by position")
            pin = tokens[position + 1][1]
            position += 3
            if tokens[position][1] == ")":
                bits = []
            else:
                bits, position = self.parse_expression(tokens, position)
            pins[pin] = bits
            position += 1
        self.instances[name] = (cell, pins)
        return self.skip_statement(tokens, position)

    def connectivity(self, kinds, cells):
        """Joins assigned nets and lists, for each net, its scan-path loads and driving ports."""
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in self.aliases:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        self.find = find

        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            info = cells.get(cell)
            if info is None:
                continue
            for pin, bits in pins.items():
                direction = info["pins"].get(pin, {}).get("direction")
                if direction != "input" or len(bits) != 1:
                    continue
                self.loads.setdefault(find(bits[0]), []).append((name, pin))

        self.output_ports = {}
        for port, direction in self.directions.items():
            if direction != "output":
                continue
            bits, _ = self.parse_expression([("name", port), (None, ";")], 0)
            for bit in bits:
                self.output_ports.setdefault(find(bit), []).append(bit)

    def net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 else None


# Chains

def scan_targets(netlist, kinds, net):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the inversion."""
    targets = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inverted = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in netlist.output_ports.get(current, []):
            if port.startswith("scan_out["):
                targets.append(("port", port, inverted))
        for instance, pin in netlist.loads.get(current, []):
            kind, data_in, data_out = kind_of(kinds, netlist.instances[instance][0])
            if kind == "scan_flop" and pin == data_in:
                targets.append(("flop", instance, inverted))
            elif kind in ("buffer", "inverter") and pin == data_in:
                following = netlist.net(instance, data_out)
                if following is not None:
                    queue.append((following, inverted ^ (kind == "inverter")))
    return targets


def trace_chains(netlist, kinds, count):
    chains = []
    faults = []
    for index in range(count):
        net = netlist.find(f"scan_in[{index}]")
        flops = []
        on_chain = set()
        inverted = 0
        while True:
            targets = scan_targets(netlist, kinds, net)
            last = flops[-1] if flops else f"scan_in[{index}]"
            if not targets:
                faults.append(f"chain {index} is broken after {last} ({len(flops)} flops)")
                break
            if len(targets) > 1:
                names = ", ".join(target[1] for target in targets[:4])
                faults.append(f"chain {index} branches after {last} to {names}")
                break
            kind, name, flip = targets[0]
            inverted ^= flip
            if kind == "port":
                if name != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {name}")
                break
            if name in on_chain:
                faults.append(f"chain {index} loops back to {name}")
                break
            flops.append(name)
            on_chain.add(name)
            net = netlist.net(name, "Q")
            if net is None:
                faults.append(f"chain {index}: {name} has no Q net")
                break
        if not flops:
            faults.append(f"chain {index} holds no flop")
        if len(flops) >= 1 << 16:
            faults.append(f"chain {index} holds {len(flops)} flops, more than the bench counts")
        chains.append({"flops": flops, "inverted": inverted})
    return chains, faults


def read_chain_report(path):
    lengths = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "chain":
                lengths[int(fields[1])] = int(fields[3])
    if not lengths:
        raise Failure(f"no chain lengths in {path}")
    return lengths


# Tools

def run(command, log, limit=3600):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran over {limit} s, see {log}")
    if result.returncode != 0:
        with open(log) as output:
            tail = output.readlines()[-15:]
        raise Failure(f"{command[0]} failed, see {log}:\n" + "".join(tail))


def write_netlist_from_database(database, netlist, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{os.path.abspath(database)}}}\n")
        tcl.write(f"write_verilog {{{os.path.abspath(netlist)}}}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", script],
        os.path.join(work, "write_netlist.log"))


def make_models(work):
    """Cell models from the kit's Liberty. read_liberty leaves latches out, so the clock gate has its own model."""
    models = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {models}"],
        os.path.join(work, "models.log"))
    with open(models) as text:
        defined = set(re.findall(r"^module\s+(\w+)", text.read(), re.MULTILINE))
    if "sg13g2_slgcp_1" in defined:
        raise Failure("read_liberty now writes sg13g2_slgcp_1 too, which clashes with the hand-written model")
    return models, defined | {"sg13g2_slgcp_1", "RM_IHPSG13_1P_512x64_c2_bm_bist"}


def write_chain_header(path, chains):
    lengths = ", ".join(f"16'd{len(chain['flops'])}" for chain in reversed(chains))
    on_pclk = "".join("1" if clock == "pclk" else "0" for clock in reversed(CHAIN_CLOCKS))
    inverted = "".join(str(chain["inverted"]) for chain in reversed(chains))
    with open(path, "w") as header:
        header.write("// Written by scripts/scan_shift/scan_shift.py from the traced netlist\n")
        header.write(f"localparam int CHAINS = {len(chains)};\n")
        header.write(f"localparam int LONGEST = {max(len(chain['flops']) for chain in chains)};\n")
        header.write(f"localparam [16 * CHAINS - 1:0] LENGTHS = {{{lengths}}};\n")
        header.write(f"localparam [CHAINS - 1:0] ON_PCLK = {len(chains)}'b{on_pclk};\n")
        header.write(f"localparam [CHAINS - 1:0] INVERTED = {len(chains)}'b{inverted};\n")


def read_verdict(log, label):
    """Prints a run's chain lines and verdict, and returns whether it passed."""
    with open(log) as output:
        lines = [line.rstrip() for line in output]
    results = [line for line in lines if line.startswith("chain ")]
    verdict = [line for line in lines if line.startswith("SCAN SHIFT ")]
    print(f"scan_shift: {label}")
    for line in results + verdict:
        print("  " + line)
    if len(results) != len(CHAIN_CLOCKS) or len(verdict) != 1:
        print(f"scan_shift: {label} printed {len(results)} chain lines and {len(verdict)} verdicts, see {log}")
        return False
    return verdict[0].startswith("SCAN SHIFT PASS")


def sources(netlist_path, models):
    return [models, CLOCK_GATE_MODEL, *SRAM_MODELS, netlist_path, BENCH]


def simulate_verilator(work, netlist_path, models):
    """Two-state, from two random start states."""
    objects = os.path.join(work, "verilator")
    shutil.rmtree(objects, ignore_errors=True)
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "scan_shift", "-j", "4",
        "-I" + work, "-CFLAGS", "-O1", *sources(netlist_path, models),
    ]
    started = time.time()
    run(command, os.path.join(work, "verilator.log"))
    print(f"scan_shift: Verilator build, {time.time() - started:.0f} s")
    passed = True
    for seed in SEEDS:
        log = os.path.join(work, f"verilator_seed{seed}.log")
        started = time.time()
        run([os.path.join(objects, "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log)
        passed &= read_verdict(log, f"Verilator, random start state {seed}, {time.time() - started:.0f} s")
    return passed


def simulate_icarus(work, netlist_path, models):
    """Four-state, from unknown flops, so an unknown in a chain shows at its output."""
    image = os.path.join(work, "icarus.vvp")
    started = time.time()
    run(["iverilog", "-g2012", "-o", image, "-I", work, "-s", "scan_shift_tb", *sources(netlist_path, models)],
        os.path.join(work, "iverilog.log"))
    log = os.path.join(work, "icarus.log")
    run(["vvp", "-n", image], log)
    return read_verdict(log, f"Icarus, four-state, {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="stitched netlist")
    source.add_argument("--odb", help="stitched database, written out as a netlist first")
    parser.add_argument("--chains", help="the flow's chain report, whose lengths must agree")
    parser.add_argument("--work", default="build/scan_shift", help="folder for the models, build and logs")
    parser.add_argument("--simulator", choices=["verilator", "icarus", "both"], default="both")
    parser.add_argument("--trace-only", action="store_true", help="stop after tracing the chains")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    started = time.time()
    try:
        netlist_path = arguments.netlist
        if arguments.odb:
            netlist_path = os.path.join(work, "stitched.v")
            write_netlist_from_database(arguments.odb, netlist_path, work)
        netlist_path = os.path.abspath(netlist_path)

        cells = read_liberty(CELL_LIBERTY)
        kinds = classify(cells)
        netlist = Netlist(netlist_path, TOP)
        netlist.connectivity(kinds, cells)

        # Every cell needs a model, and every register must be a scan flop
        models, defined = (None, None) if arguments.trace_only else make_models(work)
        used = {cell for cell, _ in netlist.instances.values()}
        if defined is not None and used - defined:
            raise Failure(f"no model for {', '.join(sorted(used - defined))}")
        scan_flops = {name for name, (cell, _) in netlist.instances.items() if kind_of(kinds, cell)[0] == "scan_flop"}
        registers = sorted(name for name, (cell, _) in netlist.instances.items() if kind_of(kinds, cell)[0] == "register")

        chains, faults = trace_chains(netlist, kinds, len(CHAIN_CLOCKS))
        on_chains = [flop for chain in chains for flop in chain["flops"]]
        for index, chain in enumerate(chains):
            note = ", inverted" if chain["inverted"] else ""
            print(f"scan_shift: chain {index} on {CHAIN_CLOCKS[index]}, {len(chain['flops'])} flops traced{note}")
        off_chains = sorted(scan_flops - set(on_chains))
        if off_chains:
            faults.append(f"{len(off_chains)} scan flops on no chain, such as {', '.join(off_chains[:3])}")
        if registers:
            faults.append(f"{len(registers)} registers without scan, such as {', '.join(registers[:3])}")
        if arguments.chains:
            expected = read_chain_report(arguments.chains)
            for index, chain in enumerate(chains):
                if expected.get(index) != len(chain["flops"]):
                    faults.append(f"chain {index}: {len(chain['flops'])} flops traced, "
                                  f"{expected.get(index)} in {arguments.chains}")
        print(f"scan_shift: {len(scan_flops)} scan flops, {len(on_chains)} on chains")
        for fault in faults:
            print(f"scan_shift: {fault}")
        if faults:
            raise Failure(f"{len(faults)} faults in the traced chains")
        if arguments.trace_only:
            print(f"scan_shift: PASS trace only, {time.time() - started:.0f} s")
            return 0

        write_chain_header(os.path.join(work, "chains.svh"), chains)
        passed = True
        if arguments.simulator in ("verilator", "both"):
            passed &= simulate_verilator(work, netlist_path, models)
        if arguments.simulator in ("icarus", "both"):
            passed &= simulate_icarus(work, netlist_path, models)
        if not passed:
            raise Failure("the shifted pattern did not come out of every chain")
    except (Failure, OSError) as error:
        print(f"scan_shift: FAIL: {error}")
        return 1
    print(f"scan_shift: PASS, {len(CHAIN_CLOCKS)} chains, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
