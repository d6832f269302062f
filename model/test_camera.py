import pytest

from edg_model import (
    EARLY_LAST, GOOD, LINE_BEATS, MISSING_LAST, SLOT_CONTINUED, SLOT_EMPTY, SLOT_LOST, SLOT_NEW,
    STRANDS, Camera, Settings, edges_per_line, identity_table, line_beats, split_stream,
    synth_line, unpack_header, unpack_slot,
)

IDENTITY = (identity_table(), identity_table())

# With c1 = 65536 the position is (u + 1) >> 1, which is 32 units per pixel from pixel 2048.
SETTINGS = Settings(enable=1, threshold=1000, gate=500, c1=65536)


def spread(count):
    return [-60000 + 120000 * k // (count - 1) for k in range(count)]


def shadow_line(centres, width=20.0, **options):
    edges = []
    for centre in centres:
        pixel = 2048 + centre / 32
        edges += [pixel - width / 2, pixel + width / 2]
    return synth_line(sorted(edges), sigma=1.5, **options)


def decode(record):
    return unpack_header(record[0]), [unpack_slot(word) for word in record[1:]]


def states(slots):
    return [slot["state"] for slot in slots]


def near(value, expected, tolerance=2):
    return abs(value - expected) <= tolerance


# Normal records

def test_record_header_and_slot_beats():
    camera = Camera(2)
    record = camera.line(shadow_line([-20000, 15000]), GOOD, IDENTITY, SETTINGS)
    header, slots = decode(record)

    assert len(record) == 1 + STRANDS
    assert header["marker"] == 0xA5
    assert header["camera"] == 2
    assert header["strands"] == STRANDS
    assert header["line_number"] == 0
    assert header["edge_count"] == 4
    assert header["shadow_count"] == 2
    assert header["lost_mask"] == 0
    assert record[0] & 0x1F == 0

    assert [slot["kind"] for slot in slots] == [0x5] * STRANDS
    assert [slot["camera"] for slot in slots] == [2] * STRANDS
    assert [slot["slot"] for slot in slots] == list(range(STRANDS))
    assert states(slots) == [SLOT_NEW, SLOT_NEW] + [SLOT_EMPTY] * (STRANDS - 2)
    assert near(slots[0]["centre"], -20000) and near(slots[0]["width"], 640)
    assert near(slots[1]["centre"], 15000) and near(slots[1]["width"], 640)
    assert all(slot["width"] == 0 and slot["centre"] == 0 for slot in slots[2:])


def test_gate_example_through_a_camera():
    camera = Camera(0, strands=4)
    first = camera.line(shadow_line([10000, 20000, 30000, 40000]), GOOD, IDENTITY, SETTINGS)
    second = camera.line(shadow_line([10000, 20000, 30000, 45000]), GOOD, IDENTITY, SETTINGS)
    header, slots = decode(second)

    assert states(decode(first)[1])[:4] == [SLOT_NEW] * 4
    assert header["line_number"] == 1
    assert header["lost_mask"] == 0b1000
    assert states(slots)[:4] == [SLOT_CONTINUED] * 3 + [SLOT_NEW]
    assert near(slots[3]["centre"], 45000)


def test_tracks_lost_when_the_shadows_leave():
    camera = Camera(1)
    camera.line(shadow_line([-5000, 5000]), GOOD, IDENTITY, SETTINGS)
    header, slots = decode(camera.line(shadow_line([]), GOOD, IDENTITY, SETTINGS))

    assert header["shadow_count"] == 0
    assert header["lost_mask"] == 0b11
    assert states(slots)[:2] == [SLOT_LOST, SLOT_LOST]
    assert slots[0]["width"] == 0 and near(slots[0]["centre"], -5000)

    header, slots = decode(camera.line(shadow_line([]), GOOD, IDENTITY, SETTINGS))
    assert header["lost_mask"] == 0
    assert states(slots) == [SLOT_EMPTY] * STRANDS


def test_rising_edge_without_pending_falling():
    camera = Camera(0)
    line = synth_line([300.4, 1000.0, 1020.0], sigma=1.5, dark_first=True)
    header, slots = decode(camera.line(line, GOOD, IDENTITY, SETTINGS))

    assert header["edge_count"] == 3
    assert header["shadow_count"] == 1
    assert near(slots[0]["centre"], (1010 - 2048) * 32)


# Overflows

def test_edge_overflow_keeps_the_first_edges():
    camera = Camera(0)
    shadows = 2 * STRANDS + 2
    centres = spread(shadows)
    header, slots = decode(camera.line(shadow_line(centres), GOOD, IDENTITY, SETTINGS))

    assert header["edge_count"] == 2 * shadows
    assert header["edge_overflow"] == 1
    assert header["shadow_count"] == edges_per_line() // 2
    assert header["shadow_overflow"] == 1
    assert [near(slot["centre"], centre) for slot, centre in zip(slots, centres)] == [True] * STRANDS
    assert camera.registers()["EDGE_OVERFLOWS"] == 1
    assert camera.registers()["SHADOW_OVERFLOWS"] == edges_per_line() // 2 - STRANDS


def test_edge_count_at_the_limit_is_no_overflow():
    camera = Camera(0)
    centres = spread(edges_per_line() // 2)
    header, _ = decode(camera.line(shadow_line(centres), GOOD, IDENTITY, SETTINGS))

    assert header["edge_count"] == edges_per_line()
    assert header["edge_overflow"] == 0
    assert camera.registers()["EDGE_OVERFLOWS"] == 0


def test_shadow_overflow_counts_each_shadow():
    camera = Camera(0)
    centres = spread(STRANDS + 1)
    header, slots = decode(camera.line(shadow_line(centres), GOOD, IDENTITY, SETTINGS))

    assert header["shadow_count"] == STRANDS + 1
    assert header["shadow_overflow"] == 1
    assert header["edge_overflow"] == 0
    assert states(slots) == [SLOT_NEW] * STRANDS
    assert camera.registers()["SHADOW_OVERFLOWS"] == 1


# Line errors

def test_early_last_is_a_line_error_and_keeps_the_tracks():
    camera = Camera(0)
    camera.line(shadow_line([-30000, -10000]), GOOD, IDENTITY, SETTINGS)
    short = shadow_line([-30000, -28000], pixels=1400)
    header, slots = decode(camera.line(short, EARLY_LAST, IDENTITY, SETTINGS))

    assert header["line_error"] == 1
    assert header["line_number"] == 1
    assert header["edge_count"] == 4
    assert header["shadow_count"] == 0
    assert header["lost_mask"] == 0
    assert header["shadow_overflow"] == 0
    assert states(slots) == [SLOT_EMPTY] * STRANDS
    assert all(slot["width"] == 0 and slot["centre"] == 0 for slot in slots)

    header, slots = decode(camera.line(shadow_line([-30000, -10000]), GOOD, IDENTITY, SETTINGS))
    assert header["line_error"] == 0
    assert states(slots)[:2] == [SLOT_CONTINUED, SLOT_CONTINUED]
    assert camera.registers()["LINE_ERRORS"] == 1


def test_missing_last_is_a_line_error():
    camera = Camera(1)
    header, slots = decode(camera.line(shadow_line([0]), MISSING_LAST, IDENTITY, SETTINGS))

    assert header["line_error"] == 1
    assert header["edge_count"] == 2
    assert header["shadow_count"] == 0
    assert states(slots) == [SLOT_EMPTY] * STRANDS


def test_line_end_must_match_the_pixel_count():
    camera = Camera(0)
    with pytest.raises(ValueError):
        camera.line([0] * 4096, EARLY_LAST, IDENTITY, SETTINGS)
    with pytest.raises(ValueError):
        camera.line([0] * 4094, GOOD, IDENTITY, SETTINGS)


def test_split_stream_discards_up_to_the_next_last():
    good = [k % 4096 for k in range(4096)]
    short = [7] * 200
    missing = [9] * 4096
    after = [(4095 - k) % 4096 for k in range(4096)]
    beats = line_beats(good) + line_beats(short, EARLY_LAST) + line_beats(missing, MISSING_LAST)
    beats += [(0xABCABC, False)] * 5 + [(0x123123, True)] + line_beats(after)

    assert list(split_stream(beats)) == [(good, GOOD), (short, EARLY_LAST), (missing, MISSING_LAST), (after, GOOD)]


def test_line_beats_pack_two_pixels():
    pixels = [1, 2] + [0] * 4094
    beats = line_beats(pixels)

    assert len(beats) == LINE_BEATS
    assert beats[0] == (0x002001, False)
    assert beats[-1] == (0, True)
    assert not any(last for _, last in line_beats(pixels, MISSING_LAST))


# Line numbers, drops and counters

def test_line_numbers_wrap():
    camera = Camera(0)
    camera.line_number = 0xFFFE
    numbers = [decode(camera.line(shadow_line([]), GOOD, IDENTITY, SETTINGS))[0]["line_number"] for _ in range(3)]
    assert numbers == [0xFFFE, 0xFFFF, 0]


def test_disabled_lane_gives_no_record_and_no_number():
    camera = Camera(0)
    assert camera.line(shadow_line([]), GOOD, IDENTITY, Settings()) is None
    assert camera.registers()["LINE_NUMBER"] == 0
    assert decode(camera.line(shadow_line([]), GOOD, IDENTITY, SETTINGS))[0]["line_number"] == 0


def test_dropped_line_takes_a_number_and_flags_the_next_record():
    camera = Camera(0)
    camera.line(shadow_line([0]), GOOD, IDENTITY, SETTINGS)
    assert camera.line(shadow_line([0]), GOOD, IDENTITY, SETTINGS, dropped=True) is None
    header, _ = decode(camera.line(shadow_line([0]), GOOD, IDENTITY, SETTINGS))

    assert header["line_number"] == 2
    assert header["lines_dropped"] == 1
    assert camera.registers()["LINES_DROPPED"] == 1
    assert decode(camera.line(shadow_line([0]), GOOD, IDENTITY, SETTINGS))[0]["lines_dropped"] == 0


def test_dropped_line_does_not_touch_tracks_or_error_count():
    camera = Camera(0)
    camera.line(shadow_line([0]), GOOD, IDENTITY, SETTINGS)
    camera.line(shadow_line([30000]), MISSING_LAST, IDENTITY, SETTINGS, dropped=True)
    header, slots = decode(camera.line(shadow_line([0]), GOOD, IDENTITY, SETTINGS))

    assert states(slots)[0] == SLOT_CONTINUED
    assert camera.registers()["LINE_ERRORS"] == 0


def test_record_dropped_flags_the_next_queued_record():
    camera = Camera(0)
    camera.line(shadow_line([0]), GOOD, IDENTITY, SETTINGS, dropped=True)
    first = decode(camera.line(shadow_line([0]), GOOD, IDENTITY, SETTINGS))[0]
    camera.record_dropped()
    second = decode(camera.line(shadow_line([0]), GOOD, IDENTITY, SETTINGS))[0]
    third = decode(camera.line(shadow_line([0]), GOOD, IDENTITY, SETTINGS))[0]

    assert (first["lines_dropped"], first["record_dropped"]) == (1, 0)
    assert (second["lines_dropped"], second["record_dropped"]) == (1, 1)
    assert (third["lines_dropped"], third["record_dropped"]) == (0, 0)
    assert camera.registers()["RECORDS_DROPPED"] == 1


def test_tracking_goes_on_behind_a_dropped_record():
    camera = Camera(0)
    camera.line(shadow_line([0]), GOOD, IDENTITY, SETTINGS)
    camera.record_dropped()
    _, slots = decode(camera.line(shadow_line([]), GOOD, IDENTITY, SETTINGS))
    assert states(slots)[0] == SLOT_LOST


def test_counters_saturate():
    camera = Camera(0)
    camera.counters["LINE_ERRORS"] = 0xFFFE
    for _ in range(3):
        camera.line([0] * 100, EARLY_LAST, IDENTITY, SETTINGS)
    assert camera.registers()["LINE_ERRORS"] == 0xFFFF


def test_reset_clears_the_camera():
    camera = Camera(0)
    camera.line(shadow_line([0]), GOOD, IDENTITY, SETTINGS)
    camera.line([0] * 100, EARLY_LAST, IDENTITY, SETTINGS, dropped=True)
    camera.reset()

    assert camera.registers() == {
        "LINE_NUMBER": 0, "APPLY": 0, "LINE_ERRORS": 0, "LINES_DROPPED": 0,
        "RECORDS_DROPPED": 0, "EDGE_OVERFLOWS": 0, "SHADOW_OVERFLOWS": 0,
    }
    assert camera.slots == [None] * STRANDS
    assert camera.active == Settings() and camera.staged == Settings()


# Settings and apply

def test_apply_takes_effect_at_the_next_line_start():
    camera = Camera(0)
    assert camera.stage(SETTINGS)
    camera.apply()
    assert camera.registers()["APPLY"] == 1
    assert camera.line_number == 0

    header, _ = decode(camera.line(shadow_line([0]), GOOD, IDENTITY))
    assert header["edge_count"] == 2
    assert camera.registers()["APPLY"] == 0

    assert camera.write_staged("THRESHOLD", 20000)
    camera.apply()
    header, _ = decode(camera.line(shadow_line([0]), GOOD, IDENTITY))
    assert header["edge_count"] == 0


def test_staged_write_is_refused_while_apply_is_pending():
    camera = Camera(0)
    camera.stage(SETTINGS)
    camera.apply()

    assert not camera.write_staged("GATE", 7)
    assert not camera.stage(Settings())
    camera.idle()
    assert camera.active == SETTINGS
    assert camera.write_staged("GATE", 7)
    assert camera.staged.gate == 7 and camera.active.gate == 500


def test_staged_write_masks_and_sign_extends():
    camera = Camera(0)
    camera.write_staged("C0", 0x3FFFF)
    camera.write_staged("C3", 0x20000)
    camera.write_staged("THRESHOLD", 0xFFFFF)
    camera.write_staged("GATE", 0xFFFFFFFF)
    camera.write_staged("ENABLE", 0x3)

    assert camera.staged == Settings(enable=1, threshold=0x7FFF, gate=0x3FFFF, c0=-1, c3=-131072)


def test_apply_waits_past_a_dropped_line():
    camera = Camera(0)
    camera.stage(SETTINGS)
    camera.apply()
    camera.idle()
    camera.write_staged("THRESHOLD", 20000)
    camera.apply()

    camera.line(shadow_line([0]), GOOD, IDENTITY, dropped=True)
    assert camera.registers()["APPLY"] == 1
    assert camera.active.threshold == 1000

    header, _ = decode(camera.line(shadow_line([0]), GOOD, IDENTITY))
    assert header["edge_count"] == 0
    assert header["lines_dropped"] == 1


def test_disabled_idle_camera_empties_its_slots():
    camera = Camera(0)
    camera.stage(SETTINGS)
    camera.apply()
    camera.line(shadow_line([0, 20000]), GOOD, IDENTITY)

    camera.stage(Settings())
    camera.apply()
    camera.idle()
    assert camera.slots == [None] * STRANDS

    camera.stage(SETTINGS)
    camera.apply()
    header, slots = decode(camera.line(shadow_line([0, 20000]), GOOD, IDENTITY))
    assert header["line_number"] == 1
    assert header["lost_mask"] == 0
    assert states(slots)[:2] == [SLOT_NEW, SLOT_NEW]


def test_enabled_idle_camera_keeps_its_slots():
    camera = Camera(0)
    camera.line(shadow_line([0]), GOOD, IDENTITY, SETTINGS)
    camera.idle()
    _, slots = decode(camera.line(shadow_line([0]), GOOD, IDENTITY, SETTINGS))
    assert states(slots)[0] == SLOT_CONTINUED


# Other strand counts

@pytest.mark.parametrize("strands", [2, 6])
def test_other_strand_counts(strands):
    camera = Camera(0, strands=strands)
    centres = spread(2 * strands + 1)
    record = camera.line(shadow_line(centres), GOOD, IDENTITY, SETTINGS)
    header, slots = decode(record)

    assert len(record) == 1 + strands
    assert header["strands"] == strands
    assert header["edge_count"] == 4 * strands + 2
    assert header["edge_overflow"] == 1
    assert header["shadow_count"] == 2 * strands
    assert states(slots) == [SLOT_NEW] * strands
