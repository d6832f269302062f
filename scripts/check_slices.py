#!/usr/bin/env python3
"""Holds the bit-slice registers of a routed Kutno-EDG database to their scripted sites."""

import argparse
import math
import os
import sys

try:
    import odb
except ImportError:
    # The database module is only inside OpenROAD's interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

DISTANCE_UM = 5.0
SHARE = 0.95


def read_sites(path):
    sites = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields == ["instance", "x", "y"]:
                continue
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected instance, x and y")
            sites.append((fields[0], float(fields[1]), float(fields[2])))
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sites", required=True, help="site file written by the floorplan")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="routed OpenROAD database")
    source.add_argument("--def", dest="defin", help="routed DEF, read with --lef files")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    sites = read_sites(args.sites)
    if not sites:
        raise ValueError(f"{args.sites} lists no sites")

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
    dbu = block.getDbUnitsPerMicron()
    instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}

    # Distance of each register from its site
    near = 0
    misses = []
    for name, x, y in sites:
        inst = instances.get(name)
        if inst is None or not inst.isPlaced():
            misses.append((math.inf, name, "missing" if inst is None else "unplaced"))
            continue
        location_x, location_y = (value / dbu for value in inst.getLocation())
        distance = math.hypot(location_x - x, location_y - y)
        if distance <= DISTANCE_UM:
            near += 1
        else:
            misses.append((distance, name, f"{distance:.2f} um from ({x:.2f}, {y:.2f})"))

    for _, name, reason in sorted(misses, reverse=True)[:10]:
        print(f"INFO {name}: {reason}")
    share = near / len(sites)
    ok = share >= SHARE
    print(f"{'PASS' if ok else 'FAIL'} slices: {near} of {len(sites)} registers ({100 * share:.1f}%) "
          f"within {DISTANCE_UM:g} um of their sites, at least {100 * SHARE:.0f}% needed")
    print(f"check_slices: {1 if ok else 0} passed, {0 if ok else 1} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL check_slices: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
