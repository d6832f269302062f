import re

import pytest

import edg_model
from edg_model import (
    CAMERA_REGISTERS, GLOBAL_REGISTERS, STRANDS, pack_header, pack_slot, read_strands,
    register_reset_values, unpack_header, unpack_slot,
)


# Beat packing

def test_header_fields_in_their_bits():
    word = pack_header(2, 0x1234, 0xABC, 7, 0b0101, lines_dropped=True, shadow_overflow=True,
                       line_error=True, strands=4)
    assert word == 0xA584_1234_ABC7_0515


def test_header_flags_in_their_bits():
    assert pack_header(0, 0, 0, 0, 0, strands=4) == 0xA504_0000_0000_0000
    assert pack_header(0, 0, 0, 0, 0, lines_dropped=True, strands=4) & 0xFF == 0x10
    assert pack_header(0, 0, 0, 0, 0, record_dropped=True, strands=4) & 0xFF == 0x08
    assert pack_header(0, 0, 0, 0, 0, shadow_overflow=True, strands=4) & 0xFF == 0x04
    assert pack_header(0, 0, 0, 0, 0, edge_overflow=True, strands=4) & 0xFF == 0x02
    assert pack_header(0, 0, 0, 0, 0, line_error=True, strands=4) & 0xFF == 0x01
    assert pack_header(1, 0, 0, 0, 0, strands=6) >> 48 == 0xA546


def test_slot_fields_in_their_bits():
    assert pack_slot(1, 3, 2, -5, -7) == 0x55C0_001F_FFEF_FFF9
    assert pack_slot(0, 0, 1, 0x3FFFF, 0x1FFFF) == 0x5020_000F_FFFD_FFFF
    assert pack_slot(2, 5, 3, 0, 0) == 0x5AE0_0000_0000_0000


def test_slot_extremes_round_trip():
    for width, centre in ((-262143, -131072), (262143, 131071), (-1, -1), (0, 0)):
        fields = unpack_slot(pack_slot(0, 1, 1, width, centre))
        assert (fields["width"], fields["centre"]) == (width, centre)
        assert pack_slot(0, 1, 1, width, centre) >> 37 & 0xFFFF == 0


def test_header_round_trip():
    word = pack_header(1, 0xBEEF, 4090, 12, 0b100001, record_dropped=True, edge_overflow=True, strands=6)
    assert unpack_header(word) == {
        "marker": 0xA5, "camera": 1, "strands": 6, "line_number": 0xBEEF, "edge_count": 4090,
        "shadow_count": 12, "lost_mask": 0b100001, "lines_dropped": 0, "record_dropped": 1,
        "shadow_overflow": 0, "edge_overflow": 1, "line_error": 0,
    }


def test_marker_never_in_a_slot_beat():
    for camera in range(3):
        for slot in range(6):
            for state in range(4):
                for width, centre in ((0, 0), (-1, -1), (262143, 131071)):
                    word = pack_slot(camera, slot, state, width, centre)
                    assert word >> 56 != 0xA5
                    assert word >> 60 == 0x5


def test_out_of_range_fields_are_refused():
    with pytest.raises(ValueError):
        pack_slot(0, 0, 0, 262144, 0)
    with pytest.raises(ValueError):
        pack_slot(0, 0, 0, 0, 131072)
    with pytest.raises(ValueError):
        pack_header(0, 0, 4096, 0, 0)
    with pytest.raises(ValueError):
        pack_header(3, 0, 0, 0, 0)


# Register map

def test_register_reset_values():
    values = register_reset_values(4)

    assert values[0x000] == 0x4B454447
    assert values[0x004] == 0x00141004
    assert values[0x008] == 0x00000007
    assert values[0x010] == 0 and values[0x014] == 0
    assert 0x018 not in values and 0x01C not in values
    for camera in range(3):
        base = 0x100 + 0x40 * camera
        assert [values[base + offset] for offset in range(0, 0x38, 4)] == [0] * 14
    assert len(values) == 5 + 3 * 14


def test_params_follow_the_strand_count():
    assert register_reset_values(2)[0x004] == 0x000C0802
    assert register_reset_values(6)[0x004] == 0x001C1806
    assert register_reset_values()[0x004] & 0xF == STRANDS


def test_register_offsets():
    assert GLOBAL_REGISTERS["TABLE_DATA_HI"] == 0x01C
    assert CAMERA_REGISTERS["APPLY"] == 0x1C
    assert CAMERA_REGISTERS["SHADOW_OVERFLOWS"] == 0x34
    assert sorted(CAMERA_REGISTERS.values()) == list(range(0, 0x38, 4))


# Strand count from the package

def test_strands_match_the_package():
    text = edg_model.PACKAGE.read_text()
    declared = re.search(r"localparam int STRANDS = (\d+);", text)
    assert declared is not None
    assert STRANDS == int(declared.group(1))


def test_strands_line_must_parse():
    assert read_strands("package p;\n  localparam int STRANDS = 6;\nendpackage\n") == 6
    with pytest.raises(RuntimeError):
        read_strands("package p;\n  localparam int STRANDS = FOUR;\nendpackage\n")
    with pytest.raises(RuntimeError):
        read_strands("localparam int STRANDS = 4;\nlocalparam int STRANDS = 5;\n")
    with pytest.raises(RuntimeError):
        read_strands("localparam int STRANDS = 7;\n")
    with pytest.raises(RuntimeError):
        read_strands("")
