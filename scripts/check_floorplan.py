#!/usr/bin/env python3
"""Holds a floorplanned or placed Kutno-EDG database to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # The database module is only inside OpenROAD's interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.005
KEEPOUT_FRACTION = 0.2
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
GRID_VIA_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SPINE_UM = 40.0
MIN_STRIP_UM = 200.0
CAMIF_REACH_UM = 150.0
CHAINS = {"clk": 8, "pclk": 1}
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(sync_stage1|reset_stage1)")
REGISTER = re.compile(r"^sg13g2_s?df")
SCAN_REGISTER = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, rule, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def flow_settings():
    script = 'source flow/kutno_edg/setup.tcl\nputs [list $min_route_layer $max_route_layer $scan_chains_clk $scan_chains_pclk]\n'
    environment = dict(os.environ)
    environment.setdefault("BUILD_DIR", "build/kutno_edg")
    result = subprocess.run(["tclsh", "/dev/stdin"], input=script, text=True, capture_output=True,
                            cwd=ROOT, env=environment)
    names = ["min_route_layer", "max_route_layer", "scan_chains_clk", "scan_chains_pclk"]
    values = result.stdout.split()
    if result.returncode != 0 or len(values) != len(names):
        raise RuntimeError(f"flow/kutno_edg/setup.tcl could not be read: {result.stderr.strip()}")
    return dict(zip(names, values))


def load(args):
    db = odb.dbDatabase.create()
    if args.db:
        odb.read_db(db, args.db)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.defin)
    block = db.getChip().getBlock()
    if block is None:
        raise RuntimeError("the database holds no design")
    return db, block


def overlaps(box, area):
    return box.xMin() < area[2] and box.xMax() > area[0] and box.yMin() < area[3] and box.yMax() > area[1]


def covers(box, area):
    return box.xMin() <= area[0] and box.yMin() <= area[1] and box.xMax() >= area[2] and box.yMax() >= area[3]


def plain(name):
    return name.replace("\\", "")


def wire_shapes(net):
    """Yields (layer name, box) for every wire of a signal net, with a via under its top layer."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield via.getTopLayer().getName(), shape.getBox()
            else:
                yield segment.layer.getName(), shape.getBox()


def special_shapes(net):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                yield via.getTopLayer().getName(), sbox
            else:
                yield sbox.getTechLayer().getName(), sbox


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="OpenROAD database")
    source.add_argument("--def", dest="defin", help="DEF, read with --lef files")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="floorplan",
                        help="floorplan holds the utilization to its starting value; placed also needs every cell placed")
    parser.add_argument("--scan", action="store_true", help="fail if the scan chains are not stitched")
    args = parser.parse_args()

    report = Report()
    settings = flow_settings()
    db, block = load(args)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu

    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = die.dx(), die.dy()

    # Outline
    aspect = width / height
    report.check("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT and die.xMin() == 0 and die.yMin() == 0,
                 f"die {um(width):.2f} x {um(height):.2f} um, {aspect:.4f}:1 (target {ASPECT}:1, long side east-west)")

    # Keep-out
    side = height * KEEPOUT_FRACTION
    keepout = (die.xMax() - side, die.yMax() - side, die.xMax(), die.yMax())
    keepout_core = (max(keepout[0], core.xMin()), max(keepout[1], core.yMin()), core.xMax(), core.yMax())
    hard = [b.getBBox() for b in block.getBlockages() if not b.isSoft() and b.getMaxDensity() in (0, 100)]
    report.check("keep-out placement blockage", any(covers(box, keepout_core) for box in hard),
                 f"square of {um(side):.2f} um at the north-east corner")
    for layer in BLOCK_LAYERS:
        boxes = [o.getBBox() for o in block.getObstructions() if o.getBBox().getTechLayer() and o.getBBox().getTechLayer().getName() == layer]
        report.check(f"keep-out routing blockage {layer}", any(covers(box, keepout) for box in boxes), "covers the square")

    inside = [plain(i.getName()) for i in block.getInsts() if i.isPlaced() and overlaps(i.getBBox(), keepout)]
    report.check("keep-out cells", not inside, f"{len(inside)} instances inside" + (f", e.g. {inside[0]}" if inside else ""))
    rows = [r.getName() for r in block.getRows() if overlaps(r.getBBox(), keepout)]
    report.check("keep-out rows", not rows, f"{len(rows)} rows reach into it")

    # One pass over every wire serves the keep-out and the layer rules below.
    wires = 0
    grid = 0
    stray_signal = {}
    stray_grid = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            for layer, box in special_shapes(net):
                grid += overlaps(box, keepout)
                if layer not in (GRID_VIA_LAYERS if box.isVia() else GRID_LAYERS):
                    stray_grid[layer] = stray_grid.get(layer, 0) + 1
        for layer, box in wire_shapes(net):
            wires += overlaps(box, keepout)
            if layer not in SIGNAL_LAYERS:
                stray_signal[layer] = stray_signal.get(layer, 0) + 1
    report.check("keep-out wires", wires == 0, f"{wires} signal wire or via shapes inside")
    report.check("keep-out grid", grid == 0, f"{grid} supply shapes inside")

    # Utilization
    cell_area = 0
    macro_area = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
            unplaced += 0 if inst.isPlaced() else 1
    core_area = core.dx() * core.dy()
    usable = core_area - max(0, keepout_core[2] - keepout_core[0]) * max(0, keepout_core[3] - keepout_core[1])
    utilization = (cell_area + macro_area) / usable
    whole_core = (cell_area + macro_area) / core_area
    detail = (f"{100 * utilization:.2f}% of the core less the keep-out ({100 * whole_core:.2f}% of the whole core, "
              f"as sign-off's utilisation_pct counts it), cells {um(um(cell_area)):.0f} um2, SRAMs {um(um(macro_area)):.0f} um2")
    if args.stage == "floorplan":
        report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, detail + f", target {100 * UTILIZATION:.0f}%")
    else:
        report.check("placement", unplaced == 0, f"{unplaced} cells unplaced")
        print(f"INFO utilization: {detail}")

    # SRAM rows
    srams = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM:
            continue
        lane = re.search(r"g_lane\[(\d)\]", plain(inst.getName()))
        srams.setdefault(int(lane.group(1)) if lane else -1, []).append(inst)
    report.check("SRAM count", sorted(srams) == [0, 1, 2] and all(len(v) == 2 for v in srams.values()),
                 f"{sum(len(v) for v in srams.values())} of {SRAM}, two per lane expected")

    grid_step = tech.getManufacturingGrid()
    strips = {}
    for lane, pair in sorted(srams.items()):
        pair.sort(key=lambda inst: plain(inst.getName()))
        for tap, inst in enumerate(pair):
            box = inst.getBBox()
            x, y = inst.getLocation()
            pins = [it.getBBox() for it in inst.getITerms() if it.getSigType() not in ("POWER", "GROUND") and it.getMTerm().getMPins()]
            south = all(p.yMin() - box.yMin() < 1 * dbu for p in pins) if pins else False
            report.check(f"SRAM lane {lane} tap {tap}",
                         inst.isFixed() and inst.getOrient() == "R0" and south and x % grid_step == 0 and y % grid_step == 0,
                         f"{plain(inst.getName())} at ({um(x):.3f}, {um(y):.3f}) {inst.getOrient()}, "
                         f"{inst.getPlacementStatus()}, pins {'south' if south else 'not all south'}")
        if len(pair) == 2:
            west, east = [p.getBBox() for p in pair]
            report.check(f"SRAM lane {lane} row", west.yMin() == east.yMin() and abs(um(east.xMin() - west.xMax()) - SPINE_UM) < 0.01,
                         f"tap 0 west, tap 1 east, spine {um(east.xMin() - west.xMax()):.2f} um")
            strips[lane] = west.yMin()
    if sorted(strips) == [0, 1, 2]:
        top = max(i.getBBox().yMax() for v in srams.values() for i in v)
        report.check("SRAM rows", strips[0] > strips[1] > strips[2] and top == core.yMax(),
                     "lane 0 north and flush with the core's north edge, lane 2 south")
        for lane in (0, 1, 2):
            floor = core.yMin() if lane == 2 else max(i.getBBox().yMax() for i in srams[lane + 1])
            report.check(f"lane {lane} strip", um(strips[lane] - floor) >= MIN_STRIP_UM,
                         f"{um(strips[lane] - floor):.2f} um between the pin edge and the next row")
            strips[lane] = (floor, strips[lane])
    sram_row_east = max((i.getBBox().xMax() for v in srams.values() for i in v), default=0)

    # Lane cells
    # A lane's registers and named cells lie in its strip, west of the SRAM rows' east edge.
    # Before global placement a tie cell stands where the tie repair put it, beside a load that
    # has no place yet, and only its region decides where it goes, so ties count from then on.
    astray = {}
    counted = {}
    for inst in block.getInsts():
        lane = re.match(r"g_lane\[(\d)\]\.", plain(inst.getName()))
        if not lane or inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        if args.stage == "floorplan" and re.match(r"sg13g2_tie(hi|lo)$", inst.getMaster().getName()):
            continue
        lane = int(lane.group(1))
        counted[lane] = counted.get(lane, 0) + 1
        box = inst.getBBox()
        floor, ceiling = strips[lane] if isinstance(strips.get(lane), tuple) else (0, 0)
        if not (box.xMin() >= core.xMin() and box.xMax() <= sram_row_east and box.yMin() >= floor and box.yMax() <= ceiling):
            astray.setdefault(lane, []).append(plain(inst.getName()))
    # A camera interface's registers lie beside its pins on the west edge.
    far = {}
    near = {}
    for inst in block.getInsts():
        lane = re.match(r"g_lane\[(\d)\]\.u_lane\.u_camif\.", plain(inst.getName()))
        if not lane or not re.match(r"sg13g2_s?df", inst.getMaster().getName()) or not inst.isPlaced():
            continue
        lane = int(lane.group(1))
        if um(inst.getBBox().xMax() - core.xMin()) <= CAMIF_REACH_UM:
            near[lane] = near.get(lane, 0) + 1
        else:
            far.setdefault(lane, []).append(plain(inst.getName()))
    for lane in (0, 1, 2):
        names = far.get(lane, [])
        report.check(f"lane {lane} camera interface", near.get(lane, 0) > 0 and not names,
                     f"{near.get(lane, 0)} registers within {CAMIF_REACH_UM:.0f} um of the west edge, {len(names)} farther"
                     + (f", e.g. {names[0]}" if names else ""))
    for lane in (0, 1, 2):
        names = astray.get(lane, [])
        report.check(f"lane {lane} cells", counted.get(lane, 0) > 0 and not names,
                     f"{counted.get(lane, 0)} placed cells, {len(names)} outside the strip"
                     + (f", e.g. {names[0]}" if names else ""))

    # Pins
    def edge_of(box):
        edges = []
        if box.xMin() <= die.xMin():
            edges.append("west")
        if box.xMax() >= die.xMax():
            edges.append("east")
        if box.yMin() <= die.yMin():
            edges.append("south")
        if box.yMax() >= die.yMax():
            edges.append("north")
        return edges

    def expected_place(name, box):
        centre_x = (box.xMin() + box.xMax()) / 2
        centre_y = (box.yMin() + box.yMax()) / 2
        camera = re.match(r"cam(\d)_", name)
        if camera:
            lane = int(camera.group(1))
            floor, ceiling = strips.get(lane, (0, 0)) if isinstance(strips.get(lane), tuple) else (0, 0)
            return "west", floor <= centre_y <= ceiling, f"in lane {lane}'s strip"
        if name.startswith("rec_"):
            return "east", centre_y < keepout[1], "south of the keep-out"
        if name.startswith("apb_"):
            return "south", centre_x >= sram_row_east, "under the east column"
        if name in ("clk", "rst_n", "pclk", "presetn"):
            return "south", True, ""
        if name in ("test_mode", "scan_en") or name.startswith(("scan_in", "scan_out")):
            return "south", centre_x < width / 2, "in the west half"
        return None, False, "has no assigned edge"

    wrong = []
    supply_pins = []
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_pins += [(name, box.getTechLayer().getName()) for box in boxes]
            continue
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        box = boxes[0]
        edge, ok, where = expected_place(name, box)
        layer = box.getTechLayer().getName()
        if edge not in edge_of(box) or not ok or layer not in PIN_LAYERS:
            wrong.append(f"{name} on {'/'.join(edge_of(box)) or 'no edge'} {layer}, wanted {edge} {where}".strip())
    report.check("pin sides", not wrong, f"{len(wrong)} pins misplaced" + (": " + "; ".join(wrong[:6]) if wrong else ""))
    supply_layers = sorted({layer for _, layer in supply_pins})
    report.check("supply pins", supply_layers == ["TopMetal1"] and {n for n, _ in supply_pins} == {"VDD", "VSS"},
                 f"VDD and VSS on {', '.join(supply_layers) or 'nothing'}")

    # Routing layers
    signal_levels = {tech.findLayer(name).getRoutingLevel() for name in SIGNAL_LAYERS}
    min_layer = tech.findLayer(settings["min_route_layer"])
    max_layer = tech.findLayer(settings["max_route_layer"])
    report.check("flow routing layers", min_layer is not None and max_layer is not None
                 and min_layer.getRoutingLevel() in signal_levels and max_layer.getRoutingLevel() in signal_levels,
                 f"{settings['min_route_layer']} to {settings['max_route_layer']}")
    report.check("signal layers", not stray_signal, "signal wires and vias on Metal1 to Metal5 only"
                 + (f", found {stray_signal}" if stray_signal else ""))
    report.check("grid layers", not stray_grid, "supply wires on Metal1, Metal5 and TopMetal1 only, nothing on TopMetal2"
                 + (f", found {stray_grid}" if stray_grid else ""))

    # Scan chains
    report.check("flow scan chains", settings["scan_chains_clk"] == str(CHAINS["clk"]) and settings["scan_chains_pclk"] == str(CHAINS["pclk"]),
                 f"{settings['scan_chains_clk']} on clk and {settings['scan_chains_pclk']} on pclk")
    check_scan(block, report, args.scan)

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(inst):
    """Follows a register's clock back through buffers, inverters and clock gates to a port."""
    pin = inst.findITerm("CLK") or inst.findITerm("GATE_N") or inst.findITerm("GATE")
    for _ in range(64):
        net = pin.getNet() if pin else None
        if net is None:
            return None
        if net.getBTerms():
            return plain(net.getBTerms()[0].getName())
        driver = driver_of(net)
        if driver is None:
            return None
        gate = driver.getInst()
        inputs = [it for it in gate.getITerms() if it.isInputSignal()]
        pin = gate.findITerm("CLK") or (inputs[0] if len(inputs) == 1 else None)
    return None


def next_in_chain(net, scan_outs):
    """Returns the next register, or the scan output, that a chain net reaches."""
    pending = [net]
    for _ in range(64):
        if not pending:
            return None
        net = pending.pop()
        for bterm in net.getBTerms():
            if plain(bterm.getName()) in scan_outs:
                return plain(bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SCD" and SCAN_REGISTER.match(master):
                return inst
            if LATCH.match(master) and iterm.getMTerm().getName() == "D":
                pending.append(inst.findITerm("Q").getNet())
            elif re.match(r"^sg13g2_(buf|inv|dlygate)", master):
                out = [it for it in inst.getITerms() if it.isOutputSignal()]
                if out and out[0].getNet():
                    pending.append(out[0].getNet())
    return None


def register_behind(net):
    """Returns the register that drives a net, through buffers and delay cells, or None."""
    for _ in range(64):
        driver = driver_of(net) if net is not None else None
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if REGISTER.match(master):
            return inst
        if not re.match(r"^sg13g2_(buf|dlygate)", master):
            return None
        net = inst.findITerm("A").getNet()
    return None


def check_scan(block, report, required):
    scan_ins = sorted((plain(b.getName()) for b in block.getBTerms() if plain(b.getName()).startswith("scan_in")), key=lambda n: (len(n), n))
    scan_outs = {plain(b.getName()) for b in block.getBTerms() if plain(b.getName()).startswith("scan_out")}
    # A scan output may have a buffer between it and its chain's last register.
    stitched = any(register_behind(b.getNet()) is not None
                   for b in block.getBTerms() if plain(b.getName()) in scan_outs)
    if not stitched:
        report.check("scan chains", not required, "not stitched yet, no scan output is driven by a register")
        return

    counts = {}
    problems = []
    for name in scan_ins:
        net = block.findBTerm(name).getNet() if block.findBTerm(name) else None
        element = next_in_chain(net, scan_outs) if net else None
        registers = []
        while element is not None and not isinstance(element, str):
            registers.append(element)
            if len(registers) > 100000:
                break
            q = element.findITerm("Q") or element.findITerm("Q_N")
            element = next_in_chain(q.getNet(), scan_outs) if q and q.getNet() else None
        if not isinstance(element, str) or not registers:
            problems.append(f"{name} reaches no scan output")
            continue
        clocks = {clock_source(r) for r in registers}
        if len(clocks) != 1 or None in clocks:
            problems.append(f"{name} mixes clocks {sorted(map(str, clocks))}")
            continue
        clock = clocks.pop()
        counts[clock] = counts.get(clock, 0) + 1
        last = plain(registers[-1].getName())
        if SYNCHRONIZER_FIRST_STAGE.search(last):
            problems.append(f"{name} ends on the synchronizer stage {last}")
        print(f"INFO scan chain {name}: {len(registers)} registers on {clock}, out at {element}")
    report.check("scan chains", counts == CHAINS and not problems,
                 f"{counts} against {CHAINS}" + ("; " + "; ".join(problems) if problems else ""))


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL check_floorplan: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
