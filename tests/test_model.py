import math
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import gen_block_cases  # noqa: E402
import gen_fp_cases  # noqa: E402
import glc_model  # noqa: E402
from glc_model import Cache, ProtocolError, decode_block, encode_block, rebuild, respond  # noqa: E402

ONE = 0x3F800000
NEGATIVE_ONE = 0xBF800000
LARGEST_FINITE = 0x7F7FFFFF
SMALLEST_NORMAL = 0x00800000
INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000


def float32(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def is_finite(bits):
    return (bits & 0x7F800000) != 0x7F800000


def negate(bits):
    return bits ^ 0x80000000


# hand-worked rebuilds

def test_exponent_138_scales_by_one():
    # 1.0 + 1 * 2^0 = 2.0
    assert rebuild(ONE, 1, 138) == 0x40000000
    # 1.0 + 2047 = 2048.0 = 2^11
    assert rebuild(ONE, 2047, 138) == 0x45000000
    # 1.0 - 2048 = -2047.0 = -0x7ff, exponent 127 + 10, fraction 0x7fe000
    assert rebuild(ONE, -2048, 138) == 0xC4FFE000


def test_one_unit_in_the_last_place():
    # at E = 115 the step is 2^-23, one ulp of 1.0
    assert rebuild(ONE, 1, 115) == 0x3F800001
    assert rebuild(ONE, -1, 115) == 0x3F7FFFFE


def test_ties_round_to_even_both_ways():
    # at E = 114 the step is 2^-24, half an ulp of 1.0
    # 1 + half ulp lies between 0x3f800000 (even) and 0x3f800001, so it goes down
    assert rebuild(ONE, 1, 114) == 0x3F800000
    # 1 + 3/2 ulp lies between 0x3f800001 and 0x3f800002 (even), so it goes up
    assert rebuild(ONE, 3, 114) == 0x3F800002
    # 0x3f800001 + half ulp goes up to the even neighbour
    assert rebuild(0x3F800001, 1, 114) == 0x3F800002
    # the same on the negative side
    assert rebuild(NEGATIVE_ONE, -1, 114) == NEGATIVE_ONE
    assert rebuild(NEGATIVE_ONE, -3, 114) == 0xBF800002
    # below 1.0 the ulp is 2^-24, so 1 - 2^-25 is a tie that rounds up to 1.0
    assert rebuild(ONE, -1, 113) == ONE


def test_rounding_off_ties():
    # a quarter ulp goes down, three quarters go up
    assert rebuild(ONE, 1, 113) == ONE
    assert rebuild(ONE, 3, 113) == 0x3F800001


def test_exact_cancellation_gives_positive_zero():
    assert rebuild(ONE, -1, 138) == 0x00000000
    assert rebuild(NEGATIVE_ONE, 1, 138) == 0x00000000
    # 2^127 - 2048 * 2^116
    assert rebuild(0x7F000000, -2048, 254) == 0x00000000
    # 2^-138 is 0x800 denormal units, and E = 0 scales by 2^-138
    assert rebuild(0x80000800, 1, 0) == 0x00000000


def test_overflow_to_infinity():
    # largest finite is (2^24 - 1) * 2^104, so its half ulp is 2^103 = 2^(241 - 138)
    # the tie at largest + half ulp goes to the even significand 2^24, which overflows
    assert rebuild(LARGEST_FINITE, 1, 241) == INFINITY
    assert rebuild(negate(LARGEST_FINITE), -1, 241) == NEGATIVE_INFINITY
    # largest - half ulp is a tie that goes down to the even 0x7f7ffffe
    assert rebuild(LARGEST_FINITE, -1, 241) == 0x7F7FFFFE
    # a quarter ulp stays at the largest finite
    assert rebuild(LARGEST_FINITE, 1, 240) == LARGEST_FINITE
    assert rebuild(LARGEST_FINITE, 2047, 255) == INFINITY


def test_denormal_results_are_exact():
    # 2^-126 - 2^-138 = (2^23 - 2^11) * 2^-149, a denormal with fraction 0x7ff800
    assert rebuild(SMALLEST_NORMAL, -1, 0) == 0x007FF800
    # 0 + 2^-138 is fraction 0x800
    assert rebuild(0x00000000, 1, 0) == 0x00000800
    # smallest denormal - 2^-138 = -(0x800 - 1) units
    assert rebuild(0x00000001, -1, 0) == 0x800007FF
    # largest denormal + 2^-138 crosses into the normals: 0x7fffff + 0x800 = 0x8007ff
    assert rebuild(0x007FFFFF, 1, 0) == 0x008007FF


def test_special_anchors():
    for nan in (0x7FC00000, 0xFFC12345, 0x7F800001, 0xFFA00000):
        assert rebuild(nan, 0, 17) == nan
        assert rebuild(nan, 1, 17) == 0x7FC00000
        assert rebuild(nan, -2048, 255) == 0x7FC00000
    for infinity in (INFINITY, NEGATIVE_INFINITY):
        assert rebuild(infinity, 0, 0) == infinity
        assert rebuild(infinity, 2047, 255) == infinity
        assert rebuild(infinity, -2048, 255) == infinity
    # negative zero keeps its sign only when d is 0
    assert rebuild(0x80000000, 0, 138) == 0x80000000
    assert rebuild(0x80000000, 1, 138) == ONE


def test_rejects_out_of_range_operands():
    with pytest.raises(ValueError):
        rebuild(ONE, 2048, 0)
    with pytest.raises(ValueError):
        rebuild(ONE, 1, 256)


# properties

def sample_anchors(generator, count):
    anchors = list(gen_fp_cases.ANCHORS)
    anchors += [generator.getrandbits(32) for _ in range(count)]
    return anchors


def test_zero_delta_returns_anchor():
    generator = random.Random(1)
    for anchor in sample_anchors(generator, 200):
        for exponent in (0, 1, 100, 138, 255):
            assert rebuild(anchor, 0, exponent) == anchor


def test_sign_symmetry():
    # rebuild(-a, -d) = -rebuild(a, d) except for NaN, d = -2048 and exact zero sums
    generator = random.Random(2)
    checked = 0
    for anchor in sample_anchors(generator, 300):
        if glc_model.is_nan(anchor):
            continue
        for _ in range(8):
            delta = generator.randrange(-2047, 2048)
            exponent = generator.randrange(256)
            result = rebuild(anchor, delta, exponent)
            mirrored = rebuild(negate(anchor), -delta, exponent)
            if delta != 0 and result == 0:
                assert mirrored == 0
            else:
                assert mirrored == negate(result)
                checked += 1
    assert checked > 1000


def test_monotonic_in_delta():
    generator = random.Random(3)
    anchors = [ONE, NEGATIVE_ONE, 0x00000000, 0x80000000, 0x00000001, SMALLEST_NORMAL,
               LARGEST_FINITE, negate(LARGEST_FINITE)]
    anchors += [generator.getrandbits(31) % 0x7F800000 | generator.getrandbits(1) << 31
                for _ in range(6)]
    for anchor in anchors:
        for exponent in (0, 114, 138, generator.randrange(256)):
            previous = -math.inf
            for delta in range(-2048, 2048):
                value = float32(rebuild(anchor, delta, exponent))
                assert value >= previous, (hex(anchor), exponent, delta)
                previous = value


def test_against_hardware_rounding_where_double_is_exact():
    # a double sum that loses nothing, converted by the float cast, rounds exactly once
    generator = random.Random(4)
    checked = 0
    for _ in range(3000):
        exponent = generator.randrange(256)
        delta = generator.randrange(-2048, 2048)
        anchor_exponent = min(max(exponent - 11 + generator.randrange(-20, 30), 0), 254)
        anchor = generator.getrandbits(1) << 31 | anchor_exponent << 23 | generator.getrandbits(23)
        if delta == 0:
            continue
        term = math.ldexp(delta, exponent - 138)
        total = float32(anchor) + term
        if Fraction(float32(anchor)) + Fraction(term) != Fraction(total):
            continue
        try:
            expected = struct.unpack("<I", struct.pack("<f", total))[0]
        except OverflowError:
            expected = INFINITY if total > 0 else NEGATIVE_INFINITY
        assert rebuild(anchor, delta, exponent) == expected, (hex(anchor), delta, exponent)
        checked += 1
    assert checked > 2000


# block decode

def worked_block():
    deltas = [(vertex, -vertex, 2 * vertex) for vertex in range(16)]
    index_deltas = [(1, 2, 3), (15, 15, 10), (4, 0, 0), (9, 9, 9)] + [(1, 1, 1)] * 12
    return encode_block(anchor=(ONE, 0x40000000, 0xC0400000), exponent=138, triangle_count=12,
                        primitive_base=0x100, deltas=deltas, index_deltas=index_deltas)


def test_index_decode_worked_example():
    block = decode_block(worked_block())
    # running index from 0: 1, 3, 6 then 6+15=5, 5+15=4, 4+10=14 (mod 16)
    assert block.indices[0] == (1, 3, 6)
    assert block.indices[1] == (5, 4, 14)
    # 14+4 wraps to 2
    assert block.indices[2] == (2, 2, 2)
    assert block.indices[3] == (11, 4, 13)
    assert block.indices[4] == (14, 15, 0)
    assert block.indices[15] == (15, 0, 1)


def test_field_positions_from_raw_bits():
    value = 0
    value |= ONE
    value |= 0x40000000 << 32
    value |= 0xC0400000 << 64
    value |= 138 << 96
    value |= 5 << 104
    value |= 20 << 109
    value |= 0x3FFF << 114
    value |= 0xFFFFFFFE << 128
    # vertex 3 dy = -1 at bit 160 + 36*3 + 12
    value |= 0xFFF << (160 + 36 * 3 + 12)
    # triangle 2 corner 1 delta = 7 at bit 736 + 12*2 + 4
    value |= 7 << (736 + 12 * 2 + 4)
    value |= ((1 << 96) - 1) << 928
    block = decode_block(value)
    assert block.anchor == (ONE, 0x40000000, 0xC0400000)
    assert block.exponent == 138
    assert block.vertex_count == 5
    assert block.triangle_count_field == 20
    assert block.triangle_count == 16
    assert block.deltas[3] == (0, -1, 0)
    assert block.vertices[3] == (ONE, ONE, 0xC0400000)
    assert block.index_deltas[2] == (0, 7, 0)
    assert block.indices[2] == (0, 7, 7)
    assert block.primitive_id(0) == 0xFFFFFFFE
    assert block.primitive_id(3) == 0x00000001
    assert decode_block(value.to_bytes(128, "little")) == block


def test_respond_selects_by_mask_and_count():
    block = decode_block(worked_block())
    beats = respond(block, 0b1001_0000_0000_0101, 0x5A)
    # triangle 15 is at or above the count of 12 and is not sent
    assert [beat.prim_id for beat in beats] == [0x100, 0x102]
    assert [beat.last for beat in beats] == [False, True]
    assert all(beat.tag == 0x5A and not beat.none for beat in beats)
    # triangle 2 uses vertex 2 at every corner: x = 1 + 2, y = 2 - 2, z = -3 + 4
    vertex = 0x3F800000 << 64 | 0x00000000 << 32 | 0x40400000
    assert (beats[1].vertex0, beats[1].vertex1, beats[1].vertex2) == (vertex, vertex, vertex)


def test_respond_with_nothing_selected():
    block = decode_block(worked_block())
    for mask in (0, 0xF000):
        assert respond(block, mask, 3) == [glc_model.Beat(0, 0, 0, 0, 3, True, True)]


# generated cases

def test_fp_cases_file_is_current():
    assert (ROOT / "tests" / "cases" / "fp_cases.hex").read_text() == gen_fp_cases.render()


def test_fp_cases_layout():
    lines = [line.split() for line in
             (ROOT / "tests" / "cases" / "fp_cases.hex").read_text().splitlines()
             if not line.startswith("//")]
    assert lines[-1] == ["ffffffff"] * 4
    for words in lines[:-1]:
        anchor, exponent, delta, expected = (int(word, 16) for word in words)
        assert exponent <= 0xFF and delta <= 0xFFF
        assert rebuild(anchor, glc_model.signed12(delta), exponent) == expected
    assert len(lines) - 1 >= 600


def test_block_cases_files_are_current():
    data, triangles = gen_block_cases.render()
    assert (ROOT / "tests" / "cases" / "blocks_data.hex").read_text() == data
    assert (ROOT / "tests" / "cases" / "blocks_triangles.hex").read_text() == triangles


# cache

def block_for(address):
    generator = random.Random(address)
    deltas = [tuple(generator.randrange(-2048, 2048) for _ in range(3)) for _ in range(16)]
    index_deltas = [tuple(generator.randrange(16) for _ in range(3)) for _ in range(16)]
    anchor = tuple(generator.getrandbits(30) for _ in range(3))
    return encode_block(anchor=anchor, exponent=generator.randrange(100, 160),
                        triangle_count=generator.randrange(17), primitive_base=address << 4,
                        deltas=deltas, index_deltas=index_deltas)



def triangles(address, mask):
    return sum(not beat.none for beat in respond(block_for(address), mask, 0))


def load(cache, address, tag):
    """Bring a block into a decoded slot and drain its request."""
    assert cache.request(address, 0xFFFF, tag) == "miss"
    ((miss_id, miss_address),) = cache.take_misses()
    assert miss_address == address
    cache.fill(miss_id, block_for(address))
    cache.decode()
    assert cache.assemble(tag) == respond(block_for(address), 0xFFFF, tag)


def test_hit_kinds_and_counters():
    cache = Cache()
    load(cache, 10, 1)
    assert cache.request(10, 0x3, 2) == "decoded_hit"
    assert cache.assemble(2) == respond(block_for(10), 0x3, 2)

    # a second request to a block in flight waits on its fill and counts nothing
    assert cache.request(74, 0xFFFF, 3) == "miss"
    assert cache.request(74, 0x1, 4) == "fill_pending"
    ((miss_id, _),) = cache.take_misses()
    cache.fill(miss_id, block_for(74))
    assert cache.ready_tags() == []
    cache.decode()
    assert sorted(cache.ready_tags()) == [3, 4]
    cache.assemble(4)
    cache.assemble(3)

    # a request that finds its block filled and the decode queued counts as a decoded hit
    assert cache.request(138, 0xFFFF, 5) == "miss"
    cache.fill(cache.take_misses()[0][0], block_for(138))
    assert cache.request(138, 0xFFFF, 6) == "decoded_hit"
    cache.decode()
    cache.assemble(5)
    cache.assemble(6)

    sent = sum(triangles(address, mask) for address, mask in
               [(10, 0xFFFF), (10, 0x3), (74, 0xFFFF), (74, 0x1), (138, 0xFFFF), (138, 0xFFFF)])
    assert cache.counters == {"decoded_hits": 2, "encoded_hits": 0, "l1_misses": 3,
                              "triangles_sent": sent}

    cache.counter_enable = False
    assert cache.request(10, 0xFFFF, 7) == "decoded_hit"
    cache.assemble(7)
    assert cache.counters["decoded_hits"] == 2


def test_decode_cycles_held_by_counter_enable():
    # interface, Ring node, Registers: a window counts only when the enable is 1 at its end
    cache = Cache()
    cache.counter_enable = False
    assert cache.request(10, 0xFFFF, 1) == "miss"
    cache.fill(cache.take_misses()[0][0], block_for(10))
    cache.decode()
    assert cache.decode_cycles == 0
    cache.counter_enable = True
    assert cache.decode_cycles == 0
    assert cache.request(74, 0xFFFF, 2) == "miss"
    cache.fill(cache.take_misses()[0][0], block_for(74))
    cache.decode()
    assert cache.decode_cycles == 8
    cache.reset()
    assert cache.decode_cycles == 0
    assert Cache(lanes=1).window_cycles == 16


def test_encoded_hit_after_slot_eviction():
    cache = Cache()
    for address in range(33):
        load(cache, address, address)
    # block 0 lost its slot to block 32 but is still valid in the encoded store
    assert cache.request(0, 0xFFFF, 100) == "encoded_hit"
    assert cache.counters["encoded_hits"] == 1
    cache.decode()
    assert cache.assemble(100) == respond(block_for(0), 0xFFFF, 100)


def test_slot_victim_is_least_recent_unnamed():
    cache = Cache()
    for address in range(32):
        load(cache, address, address)
    # block 1 is held by a waiting request while it is the least recently sent
    assert cache.request(1, 0xFFFF, 200) == "decoded_hit"
    for address in [0] + list(range(2, 32)):
        assert cache.request(address, 0x1, 201) == "decoded_hit"
        cache.assemble(201)
    load(cache, 40, 202)
    cache.assemble(200)
    # the victim was block 0, touched before the others
    assert cache.request(1, 0x1, 203) == "decoded_hit"
    assert cache.request(0, 0x1, 204) == "encoded_hit"


def test_slot_is_allocated_at_the_miss():
    cache = Cache()
    for address in range(32):
        load(cache, address, address)
    assert cache.request(40, 0xFFFF, 100) == "miss"
    # block 0 was sent first, so its slot went to block 40 before the fill
    assert cache.request(0, 0xFFFF, 101) == "encoded_hit"
    assert cache.request(40, 0x1, 102) == "fill_pending"
    ((miss_id, _),) = cache.take_misses()
    cache.fill(miss_id, block_for(40))
    assert cache.request(40, 0x2, 103) == "decoded_hit"
    cache.decode()
    cache.decode()
    for tag, address, mask in ((100, 40, 0xFFFF), (101, 0, 0xFFFF), (102, 40, 0x1), (103, 40, 0x2)):
        assert cache.assemble(tag) == respond(block_for(address), mask, tag)
    assert cache.counters["decoded_hits"] == 1 and cache.counters["encoded_hits"] == 1
    assert cache.request(1, 0x1, 104) == "encoded_hit"


def test_encoded_victim_is_least_recent_way():
    cache = Cache()
    first, second, third = 3, 3 + 64, 3 + 128
    for way, address in enumerate((first, second)):
        cache.ways[3][way] = glc_model.Way(valid=True, tag=address >> 6, data=block_for(address))
    cache.least_recent_way[3] = 0
    # an encoded hit on way 0 makes way 1 the least recent
    assert cache.request(first, 0xFFFF, 1) == "encoded_hit"
    cache.decode()
    cache.assemble(1)
    assert cache.request(third, 0xFFFF, 2) == "miss"
    assert cache.ways[3][1].tag == third >> 6 and cache.ways[3][1].fill_pending
    assert cache.ways[3][0].valid and cache.ways[3][0].tag == first >> 6


def test_way_named_by_queued_decode_is_not_a_victim():
    # three blocks in one set while the decoder is busy
    cache = Cache()
    w, y, z = 5, 5 + 64, 5 + 128
    assert cache.request(w, 0xFFFF, 1) == "miss"
    ((w_id, _),) = cache.take_misses()
    cache.fill(w_id, block_for(w))
    assert len(cache.decode_queue) == 1

    # y takes the other way, z finds none and waits
    assert cache.request(y, 0xFFFF, 2) == "miss"
    ((y_id, _),) = cache.take_misses()
    assert cache.request(z, 0xFFFF, 3) == "waiting"
    cache.fill(y_id, block_for(y))
    assert cache.take_misses() == []

    # the decode of w frees its way and z retries at once
    cache.decode()
    ((z_id, z_address),) = cache.take_misses()
    assert z_address == z and cache.ways[5][0].tag == z >> 6
    assert cache.counters["l1_misses"] == 3
    cache.decode()
    cache.fill(z_id, block_for(z))
    cache.decode()
    for tag, address in ((1, w), (2, y), (3, z)):
        assert cache.assemble(tag) == respond(block_for(address), 0xFFFF, tag)


def test_miss_waits_for_a_miss_register():
    cache = Cache()
    for tag in range(4):
        assert cache.request(tag, 0x1, tag) == "miss"
    assert cache.request(4, 0x1, 4) == "waiting"
    # a second request to the waiting block sends no second miss and counts nothing
    assert cache.request(4, 0x2, 5) == "waiting"
    misses = cache.take_misses()
    assert len(misses) == 4
    miss_id, address = misses[2]
    cache.fill(miss_id, block_for(address))
    assert cache.take_misses() == [(miss_id, 4)]
    assert cache.counters["decoded_hits"] == 0 and cache.counters["encoded_hits"] == 0
    assert cache.counters["l1_misses"] == 5


def test_pending_buffer_limit():
    cache = Cache()
    for tag in range(8):
        assert cache.request(200 + tag, 0x1, tag) is not None
    assert not cache.accepts()
    assert cache.request(300, 0x1, 8) is None


def test_flush_in_traffic():
    cache = Cache()
    load(cache, 9, 1)
    assert cache.request(20, 0xFFFF, 2) == "miss"
    cache.flush()
    assert cache.flush_busy
    assert cache.request(9, 0xFFFF, 3) is None
    ((miss_id, _),) = cache.take_misses()
    cache.fill(miss_id, block_for(20))
    cache.decode()
    assert cache.flush_busy
    cache.assemble(2)
    assert not cache.flush_busy
    assert cache.request(9, 0xFFFF, 3) == "miss"
    assert cache.request(20, 0xFFFF, 4) == "miss"


def test_core_reset_with_miss_outstanding():
    cache = Cache()
    assert cache.request(33, 0xFFFF, 1) == "miss"
    cache.reset()
    assert cache.outstanding_misses() == {}
    assert cache.counters["l1_misses"] == 0
    assert cache.request(33, 0xFFFF, 1) == "miss"


def test_flush_requested_before_core_reset_is_carried_out():
    cache = Cache()
    load(cache, 12, 1)
    assert cache.request(50, 0xFFFF, 2) == "miss"
    cache.flush()
    cache.reset()
    assert not cache.flush_busy
    assert cache.request(12, 0xFFFF, 3) == "miss"


def test_block_enable_stops_intake():
    cache = Cache()
    cache.block_enable = False
    assert cache.request(1, 0xFFFF, 1) is None


def test_protocol_errors():
    cache = Cache()
    with pytest.raises(ProtocolError):
        cache.fill_beat(0, 0)
    assert cache.request(1, 0x1, 1) == "miss"
    assert cache.request(2, 0x1, 2) == "miss"
    with pytest.raises(ProtocolError):
        cache.request(3, 0x1, 1)
    cache.fill_beat(0, 0)
    with pytest.raises(ProtocolError):
        cache.fill_beat(1, 0)


@pytest.mark.parametrize("seed", range(6))
def test_random_traffic_returns_each_block(seed):
    generator = random.Random(seed)
    # few sets and many blocks, so that ways and slots are replaced in flight
    addresses = [set_index + 64 * row for set_index in range(4) for row in range(12)]
    memory = {address: block_for(address) for address in addresses}
    requests = [(generator.choice(addresses), generator.getrandbits(16), tag % 256)
                for tag in range(300)]
    cache, responses = glc_model.simulate(memory, requests, seed=seed)

    by_tag = {}
    for tag, beats in responses:
        by_tag.setdefault(tag, []).append(beats)
    sent = 0
    for address, mask, tag in requests:
        expected = respond(memory[address], mask, tag)
        assert by_tag[tag].pop(0) == expected
        sent += sum(not beat.none for beat in expected)
    assert all(not remaining for remaining in by_tag.values())
    assert cache.counters["triangles_sent"] == sent
    assert cache.outstanding_misses() == {} and not cache.decode_queue


# command line

def test_command_line(capsys):
    assert glc_model.main(["block", f"{worked_block():x}"]) == 0
    output = capsys.readouterr().out
    assert "exponent          138" in output
    assert "       1  f f a      5  4 14    00000101  yes" in output
    assert glc_model.main(["rebuild", "3f800000", "3", "114"]) == 0
    assert capsys.readouterr().out == "3f800002\n"
