#!/usr/bin/env python3
"""Camera streams and expected records for the top-level line-end cases."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import edg_model as model  # noqa: E402

THRESHOLD = 200
GATE = 1000
COEFFICIENTS = (0, 65536, 0, 0)
LEVELS = (300, 1800, 3300)
IDLE_GAP = 60
TAIL_PIXELS = 8


def closing_tail(falling_first):
    """The last eight pixels of a line whose last beat completes two edges, at 2N-5 and 2N-4, after a flat
    stretch at the level before them. Edges depend only on pixels within three of them, so one tail serves
    every line length from four beats."""
    level = LEVELS[2] if falling_first else LEVELS[0]
    generator = random.Random(1 if falling_first else 2)
    length = 2 * 9
    wanted = [(length - 5, not falling_first), (length - 4, falling_first)]
    for _ in range(1000000):
        tail = [generator.randrange(4096) for _ in range(TAIL_PIXELS)]
        if model.find_edges(model.gradient([level] * (length - TAIL_PIXELS) + tail), THRESHOLD) == wanted:
            return level, tail
    raise RuntimeError("no tail closes two edges on the last beat")


TAILS = {falling_first: closing_tail(falling_first) for falling_first in (True, False)}


def checked(line, falling_first, strands):
    length = len(line)
    wanted = [(length - 5, not falling_first), (length - 4, falling_first)]
    edges = model.find_edges(model.gradient(line), THRESHOLD)
    if edges[-2:] != wanted or len(edges) > model.edges_per_line(strands):
        raise RuntimeError(f"the {length // 2}-beat line does not end with two kept edges: {edges}")
    return line


def short_line(beats, falling_first, strands):
    level, tail = TAILS[falling_first]
    return checked([level] * (2 * beats - TAIL_PIXELS) + tail, falling_first, strands)


def full_line(shift, strands):
    level, tail = TAILS[True]
    line = model.synth_line([1000.3 + shift, 1040.7 + shift], bright=level)
    return checked(line[:-TAIL_PIXELS] + tail, True, strands)


ONE_BEAT = [LEVELS[1], LEVELS[1]]


def build_cases(strands):
    pair_lengths = [(4, True), (5, False), (9, True), (16, False), (33, True)]
    cases = [
        ("nine beats then one, camera 0", {0: [short_line(9, True, strands), ONE_BEAT]}),
        ("nine beats then one, camera 1", {1: [short_line(9, True, strands), ONE_BEAT]}),
        ("nine beats then one, camera 2", {2: [short_line(9, False, strands), ONE_BEAT]}),
        ("lengths 4 to 33 each then one, camera 0",
         {0: [item for length, falling in pair_lengths
              for item in (short_line(length, falling, strands), ONE_BEAT, IDLE_GAP)]}),
        ("nine beats then five one-beat lines, camera 2", {2: [short_line(9, True, strands)] + [ONE_BEAT] * 5}),
        ("full lines around a one-beat line, camera 1",
         {1: [full_line(0, strands), ONE_BEAT, IDLE_GAP, full_line(1, strands)]}),
        ("nine beats then one on camera 0, cameras 1 and 2 ending a line with it",
         {0: [short_line(9, True, strands), ONE_BEAT], 1: [short_line(10, False, strands)],
          2: [short_line(10, True, strands)]}),
        ("nine beats then one on camera 1, cameras 0 and 2 ending a line with it",
         {1: [short_line(9, False, strands), ONE_BEAT], 0: [short_line(10, True, strands)],
          2: [short_line(10, False, strands)]}),
    ]
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--blanking", type=int, default=0, help="idle cycles after every line")
    args = parser.parse_args()

    strands = model.read_strands((Path(args.rtl) / "edg_pkg.sv").read_text())
    settings = model.Settings(1, THRESHOLD, GATE, *COEFFICIENTS)
    identity = model.identity_table()
    lines = [f"strands {strands}", f"settings {THRESHOLD} {GATE} " + " ".join(str(c & 0x3FFFF) for c in COEFFICIENTS)]

    # Table words that the cases read, per lane
    cases = build_cases(strands)
    words = [0, 0, 0]
    for _, streams in cases:
        for camera, items in streams.items():
            longest = max(len(item) // 2 for item in items if isinstance(item, list))
            words[camera] = max(words[camera], (longest + 3) // 4)
    for lane in range(3):
        lines.append(f"table {lane} {words[lane]} {identity[0]:016x}")

    for name, streams in cases:
        lines.append(f"case {name}")
        for camera, items in sorted(streams.items()):
            camera_model = model.Camera(camera, strands)
            for item in items:
                if not isinstance(item, list):
                    lines.append(f"gap {camera} {item}")
                    continue
                end = model.GOOD if len(item) == model.LINE_PIXELS else model.EARLY_LAST
                for data, last in model.line_beats(item, end):
                    lines.append(f"beat {camera} {data:06x} {int(last)}")
                record = camera_model.line(item, end, (identity, identity), settings)
                lines += [f"record {camera} {beat} {word:016x}" for beat, word in enumerate(record)]
                if args.blanking:
                    lines.append(f"gap {camera} {args.blanking}")
        lines.append("end")

    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
