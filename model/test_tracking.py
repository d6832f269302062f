from edg_model import SLOT_CONTINUED, SLOT_EMPTY, SLOT_LOST, SLOT_NEW, pair_shadows, track


# Pairing

def test_shadow_width_and_centre():
    assert pair_shadows([(100, False), (260, True)]) == [(160, 180)]


def test_centre_shift_rounds_down():
    assert pair_shadows([(-5, False), (2, True)]) == [(7, -2)]
    assert pair_shadows([(5, False), (-2, True)]) == [(-7, 1)]


def test_rising_edge_without_pending_falling_is_ignored():
    edges = [(50, True), (100, False), (200, True), (300, True), (400, False), (500, True)]
    assert pair_shadows(edges) == [(100, 150), (100, 450)]


def test_later_falling_edge_replaces_pending():
    assert pair_shadows([(100, False), (150, False), (200, True)]) == [(50, 175)]


# Matching and slots

def test_gate_example():
    result = track([10000, 20000, 30000, 40000],
                   [(640, 10000), (640, 20000), (640, 30000), (640, 45000)], 500)

    assert result.beats == [
        (SLOT_CONTINUED, 640, 10000),
        (SLOT_CONTINUED, 640, 20000),
        (SLOT_CONTINUED, 640, 30000),
        (SLOT_NEW, 640, 45000),
    ]
    assert result.lost_mask == 0b1000
    assert result.slots == [10000, 20000, 30000, 45000]
    assert result.overflow == 0


def test_gate_is_inclusive():
    assert track([1000, None], [(10, 1500)], 500).beats[0] == (SLOT_CONTINUED, 10, 1500)
    outside = track([1000, None], [(10, 1501)], 500)
    assert outside.beats == [(SLOT_NEW, 10, 1501), (SLOT_EMPTY, 0, 0)]
    assert outside.lost_mask == 0b01
    assert track([1000, None], [(10, 499)], 501).beats[0] == (SLOT_CONTINUED, 10, 499)


def test_nearest_track_wins():
    result = track([1000, 1300], [(10, 1200)], 500)
    assert result.beats == [(SLOT_LOST, 0, 1000), (SLOT_CONTINUED, 10, 1200)]
    assert result.lost_mask == 0b01


def test_equal_distance_goes_to_lowest_slot():
    result = track([None, 1300, 1100], [(10, 1200)], 500)
    assert result.beats == [(SLOT_EMPTY, 0, 0), (SLOT_CONTINUED, 10, 1200), (SLOT_LOST, 0, 1100)]


def test_claimed_track_is_not_matched_twice():
    result = track([1000, None], [(10, 1050), (20, 1010)], 500)
    assert result.beats == [(SLOT_CONTINUED, 10, 1050), (SLOT_NEW, 20, 1010)]
    assert result.slots == [1050, 1010]


def test_lost_tracks_free_their_slots_in_the_same_line():
    result = track([1000, 2000, 3000, None], [(5, 9000), (6, 2000)], 100)

    assert result.beats == [
        (SLOT_NEW, 5, 9000),
        (SLOT_CONTINUED, 6, 2000),
        (SLOT_LOST, 0, 3000),
        (SLOT_EMPTY, 0, 0),
    ]
    assert result.lost_mask == 0b0101
    assert result.slots == [9000, 2000, None, None]


def test_new_shadows_take_free_slots_in_pixel_order():
    result = track([None, 500, None, None], [(1, -300), (2, 500), (3, 800), (4, 900)], 10)
    assert result.beats == [(SLOT_NEW, 1, -300), (SLOT_CONTINUED, 2, 500), (SLOT_NEW, 3, 800), (SLOT_NEW, 4, 900)]


def test_shadow_overflow():
    result = track([None] * 4, [(1, 100), (2, 200), (3, 300), (4, 400), (5, 500), (6, 600)], 50)
    assert [state for state, _, _ in result.beats] == [SLOT_NEW] * 4
    assert result.slots == [100, 200, 300, 400]
    assert result.overflow == 2


def test_no_shadows_loses_every_track():
    result = track([7, None, -9], [], 1000)
    assert result.beats == [(SLOT_LOST, 0, 7), (SLOT_EMPTY, 0, 0), (SLOT_LOST, 0, -9)]
    assert result.lost_mask == 0b101
    assert result.slots == [None, None, None]
