"""Bit-exact record model of Kutno-EDG.

Every value is a plain Python integer. The steps are pure functions:

    correct(pixels, tables) -> corrected pixels
    gradient(corrected) -> g, with None outside 2 <= n <= L - 3
    find_edges(g, threshold) -> [(n, rising)], every edge of the line
    fit(a, b, c) -> q;  fit_edge(g, n, rising) -> x = 64 n + q
    calibrate(x, c0, c1, c2, c3) -> y, with sat18() after each step
    pair_shadows([(y, rising)]) -> [(width, centre)]
    track(slots, shadows, gate) -> Tracking(slots, beats, lost_mask, overflow)
    pack_header(...), pack_slot(...) and their unpack_ counterparts

A Camera keeps what lives between lines (tracks, line number, counters,
sticky flags, staged and active settings). Camera.line(pixels, end, tables,
settings=None, dropped=False) returns the line's record as 1 + STRANDS words,
or None for a line that is not processed or is dropped at the input. The end
is GOOD, EARLY_LAST (len(pixels) = 2j + 2 for a last on beat j) or
MISSING_LAST. Tables default to identity tables, and given settings become
the active set from this line on. Otherwise Camera.stage(), write_staged()
and apply() follow the apply rule. Whether a line is dropped at the input,
whether a record is dropped at the output (Camera.record_dropped()) and when
the camera has no line in flight (Camera.idle()) depend on timing, so the
caller says so.

split_stream() and line_beats() convert between beats and lines,
identity_table() and pack_table() build tables, synth_line() makes test lines
and register_reset_values() gives the register map after reset.
"""

import math
import random
import re
from dataclasses import dataclass, replace
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "edg_pkg.sv"


def read_strands(text):
    matches = re.findall(r"^\s*localparam\s+int\s+STRANDS\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if len(matches) != 1:
        raise RuntimeError(f"expected one 'localparam int STRANDS = N;' line in the package, found {len(matches)}")
    strands = int(matches[0])
    if not 2 <= strands <= 6:
        raise RuntimeError(f"STRANDS = {strands} is outside the supported 2 to 6")
    return strands


STRANDS = read_strands(PACKAGE.read_text())

LINE_BEATS = 2048
LINE_PIXELS = 2 * LINE_BEATS
PIXEL_MAX = 4095
HEADER_MARKER = 0xA5
SLOT_KIND = 0x5

SLOT_EMPTY = 0
SLOT_CONTINUED = 1
SLOT_NEW = 2
SLOT_LOST = 3

GOOD = "good"
EARLY_LAST = "early_last"
MISSING_LAST = "missing_last"

COUNTER_MAX = 0xFFFF
SAT18_MIN = -(1 << 17)
SAT18_MAX = (1 << 17) - 1


def edges_per_line(strands=STRANDS):
    return 4 * strands


def record_queue_beats(strands=STRANDS):
    return 4 * (1 + strands)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat18(value):
    return max(SAT18_MIN, min(SAT18_MAX, value))


# Flat-field tables

def pack_field(gain, offset):
    if not (0 <= gain < 1024 and 0 <= offset < 64):
        raise ValueError(f"gain {gain} or offset {offset} out of range")
    return (gain << 6) | offset


def pack_table(fields):
    """Build one tap's 512 words from 2,048 (gain, offset) pairs, one per beat."""
    if len(fields) != LINE_BEATS:
        raise ValueError("a table needs one field per beat")
    words = []
    for address in range(LINE_BEATS // 4):
        word = 0
        for k in range(4):
            word |= pack_field(*fields[4 * address + k]) << (16 * k)
        words.append(word)
    return words


def identity_table():
    return pack_table([(512, 0)] * LINE_BEATS)


def table_field(tables, pixel):
    beat = pixel >> 1
    word = tables[pixel & 1][beat >> 2]
    field = (word >> (16 * (beat & 3))) & 0xFFFF
    return field >> 6, field & 0x3F


# Processing steps

def correct_pixel(pixel, gain, offset):
    return max(0, min(PIXEL_MAX, ((pixel - offset) * gain + 256) >> 9))


def correct(pixels, tables):
    return [correct_pixel(p, *table_field(tables, i)) for i, p in enumerate(pixels)]


def gradient(corrected):
    length = len(corrected)
    g = [None] * length
    for n in range(2, length - 2):
        g[n] = corrected[n + 2] + 2 * corrected[n + 1] - 2 * corrected[n - 1] - corrected[n - 2]
    return g


def find_edges(g, threshold):
    edges = []
    for n in range(3, len(g) - 3):
        for rising, sign in ((True, 1), (False, -1)):
            h = sign * g[n]
            if h > 0 and h >= threshold and h > sign * g[n - 1] and h >= sign * g[n + 1]:
                edges.append((n, rising))
    return edges


def fit(a, b, c):
    num = c - a
    den = 2 * b - a - c
    if den < 1:
        raise ValueError(f"no peak at a = {a}, b = {b}, c = {c}")
    q = (64 * abs(num) + den) // (2 * den)
    return q if num >= 0 else -q


def fit_edge(g, n, rising):
    sign = 1 if rising else -1
    return 64 * n + fit(sign * g[n - 1], sign * g[n], sign * g[n + 1])


def calibrate(x, c0, c1, c2, c3):
    u = x - 131072
    a = c3
    for coefficient in (c2, c1, c0):
        a = sat18(((a * u + 65536) >> 17) + coefficient)
    return a


def pair_shadows(edges):
    shadows = []
    pending = None
    for y, rising in edges:
        if not rising:
            pending = y
        elif pending is not None:
            shadows.append((y - pending, (pending + y) >> 1))
            pending = None
    return shadows


@dataclass
class Tracking:
    slots: list
    beats: list
    lost_mask: int
    overflow: int


def track(slots, shadows, gate):
    """Match one line's shadows to the tracks in slots (centre or None)."""
    strands = len(slots)
    claimed = [False] * strands
    matches = []

    # nearest unclaimed track in the gate
    for width, centre in shadows:
        best = None
        for s in range(strands):
            if slots[s] is None or claimed[s]:
                continue
            distance = abs(centre - slots[s])
            if distance <= gate and (best is None or distance < best_distance):
                best, best_distance = s, distance
        if best is not None:
            claimed[best] = True
        matches.append(best)

    # lost tracks free their slots
    beats = [(SLOT_EMPTY, 0, 0)] * strands
    lost_mask = 0
    for s in range(strands):
        if slots[s] is not None and not claimed[s]:
            beats[s] = (SLOT_LOST, 0, slots[s])
            lost_mask |= 1 << s
    free = [s for s in range(strands) if slots[s] is None or lost_mask >> s & 1]

    # new tracks, lowest slot first
    overflow = 0
    for (width, centre), slot in zip(shadows, matches):
        if slot is not None:
            beats[slot] = (SLOT_CONTINUED, width, centre)
        elif free:
            beats[free.pop(0)] = (SLOT_NEW, width, centre)
        else:
            overflow += 1

    new_slots = [centre if state in (SLOT_CONTINUED, SLOT_NEW) else None for state, _, centre in beats]
    return Tracking(new_slots, beats, lost_mask, overflow)


# Record beats

def pack_header(camera, line_number, edge_count, shadow_count, lost_mask,
                lines_dropped=False, record_dropped=False, shadow_overflow=False,
                edge_overflow=False, line_error=False, strands=STRANDS):
    if not (0 <= camera < 3 and 0 <= line_number < 1 << 16 and 0 <= edge_count < 1 << 12
            and 0 <= shadow_count < 1 << 4 and 0 <= lost_mask < 1 << strands):
        raise ValueError("header field out of range")
    return (HEADER_MARKER << 56 | camera << 54 | strands << 48 | line_number << 32
            | edge_count << 20 | shadow_count << 16 | lost_mask << 8
            | int(lines_dropped) << 4 | int(record_dropped) << 3
            | int(shadow_overflow) << 2 | int(edge_overflow) << 1 | int(line_error))


def pack_slot(camera, slot, state, width, centre):
    if not (0 <= camera < 3 and 0 <= slot < 8 and 0 <= state < 4):
        raise ValueError("slot field out of range")
    if not (-(1 << 18) <= width < 1 << 18 and SAT18_MIN <= centre <= SAT18_MAX):
        raise ValueError(f"width {width} or centre {centre} out of range")
    return (SLOT_KIND << 60 | camera << 58 | slot << 55 | state << 53
            | (width & 0x7FFFF) << 18 | (centre & 0x3FFFF))


def unpack_header(word):
    return {
        "marker": word >> 56 & 0xFF,
        "camera": word >> 54 & 0x3,
        "strands": word >> 48 & 0xF,
        "line_number": word >> 32 & 0xFFFF,
        "edge_count": word >> 20 & 0xFFF,
        "shadow_count": word >> 16 & 0xF,
        "lost_mask": word >> 8 & 0xFF,
        "lines_dropped": word >> 4 & 1,
        "record_dropped": word >> 3 & 1,
        "shadow_overflow": word >> 2 & 1,
        "edge_overflow": word >> 1 & 1,
        "line_error": word & 1,
    }


def unpack_slot(word):
    return {
        "kind": word >> 60 & 0xF,
        "camera": word >> 58 & 0x3,
        "slot": word >> 55 & 0x7,
        "state": word >> 53 & 0x3,
        "width": to_signed(word >> 18, 19),
        "centre": to_signed(word, 18),
    }


# Camera beats and lines

def split_stream(beats):
    """Cut a camera's accepted beats (data, last), counted from reset, into (pixels, end)."""
    pixels = []
    discarding = False
    for data, last in beats:
        if discarding:
            discarding = not last
            continue
        pixels += [data & 0xFFF, data >> 12 & 0xFFF]
        if last:
            yield pixels, GOOD if len(pixels) == LINE_PIXELS else EARLY_LAST
            pixels = []
        elif len(pixels) == LINE_PIXELS:
            yield pixels, MISSING_LAST
            pixels = []
            discarding = True


def line_beats(pixels, end=GOOD):
    """Beats (data, last) that send one line. After MISSING_LAST the caller must
    send beats up to and including one with last, which the lane discards."""
    check_line(pixels, end)
    beats = [(pixels[2 * j] | pixels[2 * j + 1] << 12, False) for j in range(len(pixels) // 2)]
    if end != MISSING_LAST:
        beats[-1] = (beats[-1][0], True)
    return beats


def check_line(pixels, end):
    if end in (GOOD, MISSING_LAST):
        valid = len(pixels) == LINE_PIXELS
    elif end == EARLY_LAST:
        valid = len(pixels) % 2 == 0 and 2 <= len(pixels) < LINE_PIXELS
    else:
        raise ValueError(f"unknown line end {end!r}")
    if not valid:
        raise ValueError(f"{len(pixels)} pixels cannot end as {end}")
    if any(not 0 <= p <= PIXEL_MAX for p in pixels):
        raise ValueError("pixel outside 12 bits")


def synth_line(edges, bright=3300, dark=300, sigma=2.0, noise=0.0, seed=0,
               pixels=LINE_PIXELS, dark_first=False):
    """A backlit line whose level toggles at each sub-pixel edge position, with a
    Gaussian blur of sigma pixels and Gaussian noise of the given deviation."""
    generator = random.Random(seed)
    start, other = (dark, bright) if dark_first else (bright, dark)
    line = []
    for i in range(pixels):
        level = start
        step = other - start
        for position in edges:
            if sigma > 0:
                weight = 0.5 * (1 + math.erf((i - position) / (sigma * math.sqrt(2))))
            else:
                weight = 1.0 if i >= position else 0.0
            level += step * weight
            step = -step
        if noise > 0:
            level += generator.gauss(0, noise)
        line.append(max(0, min(PIXEL_MAX, round(level))))
    return line


# Settings and a camera's state

@dataclass(frozen=True)
class Settings:
    enable: int = 0
    threshold: int = 0
    gate: int = 0
    c0: int = 0
    c1: int = 0
    c2: int = 0
    c3: int = 0

    def __post_init__(self):
        if self.enable not in (0, 1) or not 0 <= self.threshold < 1 << 15 or not 0 <= self.gate < 1 << 18:
            raise ValueError("enable, threshold or gate out of range")
        for c in (self.c0, self.c1, self.c2, self.c3):
            if not SAT18_MIN <= c <= SAT18_MAX:
                raise ValueError(f"coefficient {c} outside signed 18 bits")


STAGED_REGISTERS = {
    "ENABLE": ("enable", 1, False),
    "THRESHOLD": ("threshold", 15, False),
    "GATE": ("gate", 18, False),
    "C0": ("c0", 18, True),
    "C1": ("c1", 18, True),
    "C2": ("c2", 18, True),
    "C3": ("c3", 18, True),
}

COUNTERS = ("LINE_ERRORS", "LINES_DROPPED", "RECORDS_DROPPED", "EDGE_OVERFLOWS", "SHADOW_OVERFLOWS")


class Camera:
    def __init__(self, camera, strands=STRANDS):
        if camera not in (0, 1, 2):
            raise ValueError("camera must be 0, 1 or 2")
        self.camera = camera
        self.strands = strands
        self.reset()

    def reset(self):
        self.staged = Settings()
        self.active = Settings()
        self.apply_pending = False
        self.slots = [None] * self.strands
        self.line_number = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.lines_dropped_flag = False
        self.record_dropped_flag = False
        self.last_lines_dropped = False

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    # Staging and apply

    def write_staged(self, name, value):
        """A register write. Returns False when it is refused (apply pending)."""
        if self.apply_pending:
            return False
        field, bits, signed = STAGED_REGISTERS[name]
        value &= (1 << bits) - 1
        if signed:
            value = to_signed(value, bits)
        self.staged = replace(self.staged, **{field: value})
        return True

    def stage(self, settings):
        if self.apply_pending:
            return False
        self.staged = settings
        return True

    def apply(self):
        self.apply_pending = True

    def take_apply(self):
        if self.apply_pending:
            self.active = self.staged
            self.apply_pending = False

    def idle(self):
        """The camera has no line in flight for two cycles or more."""
        # The slots empty in the first idle cycle if the enable was 0, even when an apply turns it on at that
        # cycle's end, and in the next one if the apply turned it off
        if not self.active.enable:
            self.slots = [None] * self.strands
        self.take_apply()
        if not self.active.enable:
            self.slots = [None] * self.strands

    # One line

    def line(self, pixels, end=GOOD, tables=None, settings=None, dropped=False):
        check_line(pixels, end)
        if not dropped:
            self.take_apply()
        if settings is not None:
            self.active = settings
        if not self.active.enable:
            return None

        line_number = self.line_number
        self.line_number = (self.line_number + 1) & 0xFFFF
        if dropped:
            self.count("LINES_DROPPED")
            self.lines_dropped_flag = True
            return None

        if tables is None:
            tables = (identity_table(), identity_table())
        record = self.process(pixels, end != GOOD, tables, line_number)

        # sticky flags go out with this record unless it is dropped
        self.last_lines_dropped = self.lines_dropped_flag
        self.lines_dropped_flag = False
        self.record_dropped_flag = False
        return record

    def process(self, pixels, line_error, tables, line_number):
        settings = self.active
        limit = edges_per_line(self.strands)

        g = gradient(correct(pixels, tables))
        edges = find_edges(g, settings.threshold)
        edge_overflow = len(edges) > limit
        calibrated = [(calibrate(fit_edge(g, n, rising), settings.c0, settings.c1, settings.c2, settings.c3), rising)
                      for n, rising in edges[:limit]]

        if line_error:
            shadows = []
            beats = [(SLOT_EMPTY, 0, 0)] * self.strands
            lost_mask = 0
            overflow = 0
            self.count("LINE_ERRORS")
        else:
            shadows = pair_shadows(calibrated)
            result = track(self.slots, shadows, settings.gate)
            self.slots = result.slots
            beats = result.beats
            lost_mask = result.lost_mask
            overflow = result.overflow
            self.count("SHADOW_OVERFLOWS", overflow)
        if edge_overflow:
            self.count("EDGE_OVERFLOWS")

        header = pack_header(self.camera, line_number, len(edges), len(shadows), lost_mask,
                             lines_dropped=self.lines_dropped_flag, record_dropped=self.record_dropped_flag,
                             shadow_overflow=overflow > 0, edge_overflow=edge_overflow,
                             line_error=line_error, strands=self.strands)
        slots = [pack_slot(self.camera, s, *beats[s]) for s in range(self.strands)]
        return [header] + slots

    def record_dropped(self):
        """The record last returned was dropped at the output."""
        self.count("RECORDS_DROPPED")
        self.record_dropped_flag = True
        self.lines_dropped_flag |= self.last_lines_dropped

    def registers(self):
        values = {"LINE_NUMBER": self.line_number, "APPLY": int(self.apply_pending)}
        values.update(self.counters)
        return values


# Register map

GLOBAL_REGISTERS = {
    "ID": 0x000,
    "PARAMS": 0x004,
    "STATUS": 0x008,
    "TABLE_SELECT": 0x010,
    "TABLE_ADDR": 0x014,
    "TABLE_DATA_LO": 0x018,
    "TABLE_DATA_HI": 0x01C,
}

CAMERA_REGISTERS = {
    "ENABLE": 0x00,
    "THRESHOLD": 0x04,
    "GATE": 0x08,
    "C0": 0x0C,
    "C1": 0x10,
    "C2": 0x14,
    "C3": 0x18,
    "APPLY": 0x1C,
    "LINE_NUMBER": 0x20,
    "LINE_ERRORS": 0x24,
    "LINES_DROPPED": 0x28,
    "RECORDS_DROPPED": 0x2C,
    "EDGE_OVERFLOWS": 0x30,
    "SHADOW_OVERFLOWS": 0x34,
}

BLOCK_ID = 0x4B454447


def camera_base(camera):
    return 0x100 + 0x40 * camera


def register_reset_values(strands=STRANDS):
    """Reset value of every mapped address except the table data words, which
    read the SRAM."""
    values = {
        GLOBAL_REGISTERS["ID"]: BLOCK_ID,
        GLOBAL_REGISTERS["PARAMS"]: strands | edges_per_line(strands) << 8 | record_queue_beats(strands) << 16,
        GLOBAL_REGISTERS["STATUS"]: 0x7,
        GLOBAL_REGISTERS["TABLE_SELECT"]: 0,
        GLOBAL_REGISTERS["TABLE_ADDR"]: 0,
    }
    for camera in range(3):
        for offset in CAMERA_REGISTERS.values():
            values[camera_base(camera) + offset] = 0
    return values
