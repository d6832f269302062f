#!/usr/bin/env python3
"""No SRAM input but the enable may come from a register that rst_n clears asynchronously."""

import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# Yosys cells that hold state, with the ports that change them asynchronously
REGISTERS = {
    "$dff": (), "$dffe": (), "$sdff": (), "$sdffe": (), "$sdffce": (), "$ff": (), "$dlatch": (),
    "$adff": ("ARST",), "$adffe": ("ARST",), "$aldff": ("ALOAD",), "$aldffe": ("ALOAD",),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"), "$adlatch": ("ARST",), "$dlatchsr": ("SET", "CLR"),
    "$sr": ("SET", "CLR"),
}


def fail(text):
    print(f"SRAM PINS FAIL: {text}")
    sys.exit(1)


def elaborate(design, rtl, work):
    pdk = os.environ.get("PDK_ROOT", "")
    libs = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    liberty = [libs / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    liberty += [libs / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in design["macros"]]
    files = []
    for name in design["files"]:
        path = Path(rtl) / Path(name).relative_to("rtl") if rtl else Path(name)
        if not path.is_file():
            fail(f"no source {path}")
        files.append(str(path))
    for path in liberty:
        if not path.is_file():
            fail(f"no Liberty file {path}")

    netlist = work / "flat.json"
    script = "".join(f"read_liberty -lib {path}\n" for path in liberty)
    script += f"read_slang {' '.join(files)} --top {design['top']}\n"
    script += f"hierarchy -top {design['top']}\nproc\nflatten\nopt_clean\nwrite_json {netlist}\n"
    (work / "elaborate.ys").write_text(script)
    log = work / "yosys.log"
    with open(log, "w") as output:
        result = subprocess.run(["yosys", "-s", str(work / "elaborate.ys")], stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        lines = [line for line in log.read_text().splitlines() if "error" in line.lower()]
        print("\n".join(lines[:5]))
        fail(f"Yosys could not elaborate {design['top']} (exit {result.returncode}), see {log}")
    return json.loads(netlist.read_text())


def register_name(cell_name, cell, names):
    """The register's own name where the frontend kept it, else the name of its output net."""
    width = len(cell["connections"]["Q"])
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):], width
    bit = cell["connections"]["Q"][0]
    return names.get(bit, cell_name), width


def net_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: item[1]["hide_name"]):
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
    return names


def ranges(indexes):
    indexes = sorted(indexes)
    if indexes == list(range(indexes[0], indexes[-1] + 1)):
        return f"[{indexes[-1]}:{indexes[0]}]" if len(indexes) > 1 else f"[{indexes[0]}]"
    return "[" + ",".join(str(index) for index in reversed(indexes)) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--work", default="build/tests/sram_pins")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--enable-pin", default="A_MEN")
    parser.add_argument("--clock-pin", default="A_CLK")
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.design).read_text())
        macros = set(design["macros"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.design}: {error}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = elaborate(design, args.rtl, work)
    top = netlist["modules"].get(design["top"])
    if top is None:
        fail(f"no module {design['top']} in the elaborated netlist")
    if args.reset not in top["ports"] or top["ports"][args.reset]["direction"] != "input":
        fail(f"{design['top']} has no input {args.reset}")

    # Drivers of every bit
    drivers = {}
    for name, port in top["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("port", name)
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = ("cell", name)
    names = net_names(top)

    def inputs(cell):
        directions = cell.get("port_directions", {})
        return [(pin, bits) for pin, bits in cell["connections"].items() if directions.get(pin) == "input"]

    # Whether a signal depends on the reset port through logic and registers, as a synchronized reset does
    reset_cone = {}

    def from_reset(start):
        if start in reset_cone:
            return reset_cone[start]
        seen = set()
        stack = [start]
        found = False
        while stack and not found:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                continue
            if driver[0] == "port":
                found = driver[1] == args.reset
                continue
            cell = top["cells"][driver[1]]
            if not cell["type"].startswith("$"):
                continue
            for _, bits in inputs(cell):
                stack.extend(bits)
        reset_cone[start] = found
        return found

    # Registers behind each SRAM input, through logic only
    instances = sorted(name for name, cell in top["cells"].items() if cell["type"] in macros)
    if not instances:
        fail(f"no instance of {', '.join(sorted(macros))} in {design['top']}")
    offences = []
    traced = 0
    registers_seen = set()
    for instance in instances:
        cell = top["cells"][instance]
        if not cell.get("port_directions"):
            fail(f"{instance}: the macro's pin directions are unknown")
        for pin, bits in inputs(cell):
            if pin in (args.enable_pin, args.clock_pin):
                continue
            cleared = defaultdict(set)
            for pin_index, start in enumerate(bits):
                if not isinstance(start, int):
                    continue
                traced += 1
                seen = set()
                stack = [start]
                while stack:
                    bit = stack.pop()
                    if not isinstance(bit, int) or bit in seen:
                        continue
                    seen.add(bit)
                    driver = drivers.get(bit)
                    if driver is None:
                        fail(f"{instance} {pin}[{pin_index}] is driven by nothing")
                    if driver[0] == "port":
                        continue
                    source = top["cells"][driver[1]]
                    if source["type"] in REGISTERS:
                        registers_seen.add(driver[1])
                        controls = [bit for port in REGISTERS[source["type"]] for bit in source["connections"][port]]
                        if any(from_reset(control) for control in controls):
                            cleared[register_name(driver[1], source, names)].add(source["connections"]["Q"].index(bit))
                        continue
                    if not source["type"].startswith("$"):
                        fail(f"{instance} {pin}[{pin_index}] passes through {driver[1]} ({source['type']}), "
                             "which this check cannot trace")
                    for _, source_bits in inputs(source):
                        stack.extend(source_bits)
            for (name, width), indexes in sorted(cleared.items()):
                bits_text = ranges(indexes) if width > 1 else ""
                offences.append(f"{instance} {pin} from {name}{bits_text}, cleared by {args.reset}")

    for offence in offences:
        print(f"FAIL {offence}")
    summary = (f"{len(instances)} instances of {', '.join(sorted(macros))}, {traced} input pin bits traced "
               f"to {len(registers_seen)} registers")
    if offences:
        fail(f"{len(offences)} pins driven from registers that {args.reset} clears ({summary})")
    if traced == 0 or not registers_seen:
        fail(f"no SRAM input was traced to a register ({summary})")
    print(f"SRAM PINS PASS: {summary}, none cleared by {args.reset}")


if __name__ == "__main__":
    main()
