import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from crw_model import (  # noqa: E402
    DISCARD, FULL, FULL_ONLY, INCLUSIVE, NO_ACCEPT, OUTSIDE, PARTIAL,
    Triangle, Walker, bank, classify, entry, lane, split_entry, tile_class,
)

OPEN = (0, 0, 1)   # A, B, C of an edge that holds every pixel inside


def one_edge(a, b, c, **box):
    return Triangle(a=(a, 0, 0), b=(b, 0, 0), c=(c, 1, 1), **box)


# TIES

def test_tie_on_top_left_edge_is_inside():
    # E = x - 16: tile 1 has E = 0 at its accept corner x = 16, and A > 0 counts the tie
    tri = one_edge(1, 0, -16, xmin=0, xmax=2, ymin=0, ymax=0)
    assert classify(tri, (0, 0)) == {1: FULL, 2: FULL}


def test_tie_on_non_top_left_edge_is_outside():
    # E = 15 - x: tile 0 has E = 0 at its accept corner x = 15, and A < 0 does not count it
    tri = one_edge(-1, 0, 15, xmin=0, xmax=1, ymin=0, ymax=0)
    assert classify(tri, (0, 0)) == {0: PARTIAL}
    tri.flags = INCLUSIVE
    assert classify(tri, (0, 0)) == {0: FULL}


def test_tie_at_reject_corner():
    # E = -x: the reject corner of tile 0 is x = 0 with E = 0
    assert tile_class(one_edge(-1, 0, 0), (0, 0), 0, 0) == OUTSIDE
    assert tile_class(Triangle(a=(-1, 0, 0), b=(0, 0, 0), c=(0, 1, 1), flags=INCLUSIVE), (0, 0), 0, 0) == PARTIAL
    # E = y - 15 with A = 0 and B > 0 is top-left, so the tie at y = 15 keeps tile 0
    assert tile_class(one_edge(0, 1, -15), (0, 0), 0, 0) == PARTIAL
    # E = -y with B < 0 is not top-left
    assert tile_class(one_edge(0, -1, 0), (0, 0), 0, 0) == OUTSIDE


# EXTREMES

def test_extreme_coefficients_at_far_origin():
    a, b = -(1 << 17), (1 << 17) - 1
    origin = (0xFFFF, 0xFFFF)
    # tile (15, 15) starts at pixel 65775, its reject corner is (65775, 65790)
    reject = a * 65775 + b * 65790
    assert reject == 1_900_290
    assert tile_class(one_edge(a, b, -reject), origin, 15, 15) == OUTSIDE
    assert tile_class(one_edge(a, b, 1 - reject), origin, 15, 15) == PARTIAL
    # the accept corner (65790, 65775) is 3,932,145 below the reject corner
    assert tile_class(one_edge(a, b, 2_031_856), origin, 15, 15) == FULL
    assert tile_class(one_edge(a, b, 2_031_855), origin, 15, 15) == PARTIAL


def test_constant_beyond_forty_bits_keeps_its_sign():
    # C + A x exceeds 2^39 here, so a 40-bit sum would wrap negative
    big = (1 << 39) - 1
    tri = one_edge((1 << 17) - 1, 0, big, xmin=15, xmax=15, ymin=15, ymax=15)
    assert classify(tri, (0xFFFF, 0xFFFF)) == {0xFF: FULL}
    tri = one_edge(-(1 << 17), 0, -(1 << 39), xmin=15, xmax=15, ymin=15, ymax=15)
    assert classify(tri, (0xFFFF, 0xFFFF)) == {}


def test_pack_round_trip_at_extremes():
    tri = Triangle(a=(-(1 << 17), (1 << 17) - 1, -1), b=((1 << 17) - 1, -(1 << 17), 0),
                   c=(-(1 << 39), (1 << 39) - 1, -1), xmin=15, xmax=0, ymin=3, ymax=12,
                   zmin=0xFFFFFF, zmax=0x123456, flags=0xF)
    word = tri.pack()
    assert word >> 292 == 0xF
    assert word & 0x3FFFF == 0x20000
    assert Triangle.unpack(word) == tri


# FLAGS

def test_no_accept_writes_full_as_partial():
    tri = Triangle(xmin=3, xmax=4, ymin=7, ymax=7, flags=NO_ACCEPT)
    assert classify(tri, (0, 0)) == {0x73: PARTIAL, 0x74: PARTIAL}


def test_full_only_drops_partial():
    tri = one_edge(1, 0, -20, xmin=0, xmax=2, ymin=0, ymax=0)
    assert classify(tri, (0, 0)) == {1: PARTIAL, 2: FULL}
    tri.flags = FULL_ONLY
    assert classify(tri, (0, 0)) == {2: FULL}
    tri.flags = FULL_ONLY | NO_ACCEPT
    assert classify(tri, (0, 0)) == {}


def test_discard_takes_a_sequence_number():
    walker = Walker()
    assert walker.accept(Triangle(flags=DISCARD | INCLUSIVE)) == []
    written = walker.accept(Triangle(xmin=0, xmax=0, ymin=0, ymax=0, zmin=5, zmax=9))
    assert written == [(0, entry(1, FULL, 5, 9))]


def test_empty_box_covers_nothing():
    assert classify(Triangle(xmin=5, xmax=4), (0, 0)) == {}
    assert classify(Triangle(ymin=1, ymax=0), (0, 0)) == {}
    assert len(classify(Triangle(), (0, 0))) == 256


# SEQUENCE AND QUEUES

def test_sequence_wraps_and_queues_keep_order():
    walker = Walker()
    walker.skip(16383)
    single = Triangle(xmin=2, xmax=2, ymin=1, ymax=1)
    walker.accept(single)
    walker.accept(single)
    assert [split_entry(value)[0] for value in walker.queues[0x12]] == [16383, 0]
    assert walker.drain(0x12, limit=1) == [entry(16383, FULL, 0, 0)]


def test_origin_moves_the_region():
    # E = 100 - x covers pixels below 100, tiles 0 to 6 at origin 0
    tri = one_edge(-1, 0, 100, ymin=0, ymax=0)
    assert sorted(classify(tri, (0, 0))) == list(range(7))
    walker = Walker()
    walker.write_origin(64 | 5 << 16)
    assert [tile for tile, _ in walker.accept(tri)] == [0, 1, 2]


# BANKS AND LANES

def test_banks_and_lanes():
    # tile (tx, ty) = (2, 0) is in bank {0 ^ 1, 0 ^ 0} = 2, on lane 1
    assert bank(0x02) == 2 and lane(0x02) == 1
    assert bank(0x30) == 3 and lane(0x30) == 1
    for tile in range(256):
        tx, ty = tile & 15, tile >> 4
        assert lane(tile) == (ty & 1) ^ (tx >> 1 & 1)
        assert bank(tile) >> 1 == lane(tile)
    # every aligned 4x4 window puts four tiles in each bank, so eight on each lane
    for x0 in range(0, 16, 4):
        for y0 in range(0, 16, 4):
            tiles = [(y0 + dy) << 4 | (x0 + dx) for dy in range(4) for dx in range(4)]
            assert sorted(bank(tile) for tile in tiles) == [b for b in range(4) for _ in range(4)]


def test_name_on_the_other_lane_claims_nothing():
    walker = Walker()
    walker.accept(Triangle(xmin=2, xmax=3, ymin=0, ymax=0))
    assert walker.drain(0x02, on_lane=0) == []
    assert walker.drain(0x03, on_lane=0) == []
    assert walker.drain(0x02, on_lane=1) == [entry(0, FULL, 0, 0)]
    assert walker.drain(0x03, on_lane=1) == [entry(0, FULL, 0, 0)]
    assert walker.drain(0x02, on_lane=1) == []
