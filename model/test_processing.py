import random

import pytest

from edg_model import (
    LINE_BEATS, LINE_PIXELS, calibrate, correct, correct_pixel, find_edges, fit, fit_edge,
    gradient, identity_table, pack_field, pack_table, sat18, synth_line, table_field,
)

IDENTITY = (identity_table(), identity_table())


# Flat-field correction

def test_correction_example():
    assert correct_pixel(1000, gain=563, offset=40) == 1056


def test_correction_example_through_table():
    fields = [(512, 0)] * LINE_BEATS
    fields = fields[:5] + [(563, 40)] + fields[6:]
    tables = (identity_table(), pack_table(fields))
    pixels = [1000] * LINE_PIXELS

    corrected = correct(pixels, tables)

    assert corrected[11] == 1056
    assert corrected[10] == 1000
    assert corrected.count(1000) == LINE_PIXELS - 1


def test_table_word_layout():
    fields = [(1, 2), (3, 4), (5, 6), (7, 8)] + [(512, 0)] * (LINE_BEATS - 4)
    word = pack_table(fields)[0]

    assert word == 0x01C8_0146_00C4_0042
    assert pack_field(1023, 63) == 0xFFFF
    assert pack_field(512, 0) == 0x8000


def test_table_field_selects_tap_word_and_field():
    tap0 = [(k % 1024, k % 64) for k in range(LINE_BEATS)]
    tap1 = [((k + 7) % 1024, (k + 3) % 64) for k in range(LINE_BEATS)]
    tables = (pack_table(tap0), pack_table(tap1))

    for pixel in (0, 1, 2, 3, 7, 8, 9, 1001, 4094, 4095):
        beat = pixel // 2
        expected = tap0[beat] if pixel % 2 == 0 else tap1[beat]
        assert table_field(tables, pixel) == expected


def test_correction_rounds_half_up():
    assert correct_pixel(1, gain=256, offset=0) == 1
    assert correct_pixel(1, gain=255, offset=0) == 0
    assert correct_pixel(3, gain=256, offset=0) == 2
    assert correct_pixel(5, gain=256, offset=0) == 3


def test_correction_floor_below_offset_clamps_to_zero():
    assert correct_pixel(0, gain=256, offset=1) == 0
    assert correct_pixel(0, gain=257, offset=1) == 0
    assert correct_pixel(0, gain=1023, offset=63) == 0


def test_correction_clamps_at_4095():
    assert correct_pixel(4095, gain=512, offset=0) == 4095
    assert correct_pixel(4095, gain=513, offset=0) == 4095
    assert correct_pixel(4095, gain=1023, offset=0) == 4095
    assert correct_pixel(3000, gain=1023, offset=0) == 4095
    assert correct_pixel(2000, gain=1023, offset=0) == 3996


def test_identity_table_leaves_pixels_unchanged():
    generator = random.Random(7)
    pixels = [generator.randrange(4096) for _ in range(LINE_PIXELS)]
    assert correct(pixels, IDENTITY) == pixels


# Gradient and edges

def test_gradient_formula_and_span():
    c = [0, 1, 4, 9, 16, 25, 36, 49]
    g = gradient(c)

    assert g[:2] == [None, None]
    assert g[-2:] == [None, None]
    assert g[2] == 16 + 2 * 9 - 2 * 1 - 0
    assert g[5] == 49 + 2 * 36 - 2 * 16 - 9


def test_gradient_range_at_a_hard_step():
    rising = gradient([0] * 10 + [4095] * 10)
    falling = gradient([4095] * 10 + [0] * 10)

    assert max(v for v in rising if v is not None) == 12285
    assert min(v for v in falling if v is not None) == -12285


def test_edge_threshold_is_inclusive():
    g = [None, None, 0, 0, 5, 40, 5, 0, 0, 0, None, None]
    assert find_edges(g, 40) == [(5, True)]
    assert find_edges(g, 41) == []


def test_edge_on_a_plateau_is_the_first_sample():
    g = [None, None, 0, 0, 10, 50, 50, 10, 0, 0, None, None]
    assert find_edges(g, 1) == [(5, True)]


def test_falling_edge_and_pixel_order():
    g = [None, None, 0, 0, -30, -90, -20, 0, 60, 70, 10, 0, 0, 0, None, None]
    assert find_edges(g, 50) == [(5, False), (9, True)]


def test_zero_threshold_still_needs_a_positive_gradient():
    assert find_edges([None, None] + [0] * 8 + [None, None], 0) == []
    assert find_edges([None, None, 0, 0, 0, 1, 0, 0, 0, 0, None, None], 0) == [(5, True)]


def test_edges_only_between_3_and_length_minus_4():
    length = 20
    for peak, found in ((2, False), (3, True), (length - 4, True), (length - 3, False)):
        g = [None, None] + [0] * (length - 4) + [None, None]
        g[peak] = 100
        assert find_edges(g, 1) == ([(peak, True)] if found else [])


# Sub-pixel fit

def test_fit_flat_topped_peak_is_half_a_pixel_late():
    assert fit(0, 10, 10) == 32
    assert fit_edge([None, None, 0, 0, -10, -10, 0, 0, None, None], 4, False) == 64 * 4 + 32


def test_fit_example():
    assert fit(2, 10, 5) == 7


def test_fit_ties_round_away_from_zero():
    assert fit(0, 65, 2) == 1
    assert fit(2, 65, 0) == -1
    assert fit(0, 67, 6) == 2
    assert fit(6, 67, 0) == -2


def test_fit_stays_within_half_a_pixel():
    for b in range(1, 40):
        for a in range(0, b):
            for c in range(0, b + 1):
                assert -32 <= fit(a, b, c) <= 32


def test_fit_position_follows_the_heavier_side():
    g = [None, None, 0, 100, 400, 300, 0, 0, None, None]
    assert fit_edge(g, 4, True) == 64 * 4 + 16
    assert fit_edge([None if v is None else -v for v in g], 4, False) == 64 * 4 + 16


# Calibration

def test_calibration_example():
    assert calibrate(64 * 3000, 1000, 65536, 0, 0) == 31464


def test_calibration_at_centre_is_c0():
    assert calibrate(131072, -777, 12345, -54321, 99999) == -777


def test_calibration_rounds_half_up():
    assert calibrate(131072 + 1, 0, 65536, 0, 0) == 1
    assert calibrate(131072 + 3, 0, 65536, 0, 0) == 2
    assert calibrate(131072 - 1, 0, 65536, 0, 0) == 0
    assert calibrate(131072 - 3, 0, 65536, 0, 0) == -1


def test_sat18_bounds():
    assert sat18(131071) == 131071
    assert sat18(131072) == 131071
    assert sat18(-131072) == -131072
    assert sat18(-131073) == -131072


def test_calibration_saturates_at_the_ends():
    assert calibrate(262143, 131071, 131071, 0, 0) == 131071
    assert calibrate(262143, -131072, -131072, 0, 0) == -131072


def test_calibration_saturates_after_every_step():
    # a2 = sat18(131070 + 131071) = 131071, a1 = 131070, a0 = 131069.
    # A single saturation at the end would give 131070.
    assert calibrate(262143, 0, 0, 131071, 131071) == 131069


# Edges at known positions

def test_step_at_1000_3_is_found_within_a_sixteenth():
    line = synth_line([1000.3], bright=3300, dark=300, sigma=2.0, dark_first=True)
    g = gradient(correct(line, IDENTITY))
    edges = find_edges(g, 1000)

    assert edges == [(1000, True)]
    assert abs(fit_edge(g, 1000, True) / 64 - 1000.3) <= 1 / 16


@pytest.mark.parametrize("sigma", [1.0, 2.0, 3.0])
def test_shadow_edges_are_found_within_a_sixteenth(sigma):
    for k in range(16):
        falling = 1500 + k / 16
        rising = falling + 200.37
        line = synth_line([falling, rising], sigma=sigma)
        g = gradient(correct(line, IDENTITY))
        edges = find_edges(g, 1000)

        assert [rising_flag for _, rising_flag in edges] == [False, True]
        positions = [fit_edge(g, n, flag) / 64 for n, flag in edges]
        assert abs(positions[0] - falling) <= 1 / 16
        assert abs(positions[1] - rising) <= 1 / 16


def test_noisy_edges_are_found_within_an_eighth():
    line = synth_line([812.25, 1230.8], sigma=2.0, noise=8.0, seed=11)
    g = gradient(correct(line, IDENTITY))
    edges = find_edges(g, 2000)

    assert [rising for _, rising in edges] == [False, True]
    positions = [fit_edge(g, n, rising) / 64 for n, rising in edges]
    assert abs(positions[0] - 812.25) <= 1 / 8
    assert abs(positions[1] - 1230.8) <= 1 / 8


def test_synth_line_levels_clip_and_seed():
    line = synth_line([100.0, 300.0], bright=5000, dark=-20, sigma=1.0)
    assert line[0] == 4095 and line[200] == 0 and line[-1] == 4095
    assert line[100] == 2490
    assert line[300] == 2490

    step = synth_line([1000.0], bright=3300, dark=300, sigma=2.0, dark_first=True)
    assert step[998] == 776 and step[1000] == 1800 and step[1002] == 2824

    noisy = synth_line([100.0], noise=5.0, seed=3)
    assert noisy == synth_line([100.0], noise=5.0, seed=3)
    assert noisy != synth_line([100.0], noise=5.0, seed=4)
