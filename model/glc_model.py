#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field
from typing import List, Optional, Tuple

BLOCK_BITS = 1024
BLOCK_BYTES = 128
BEAT_BITS = 256
BEATS = 4
VERTICES = 16
TRIANGLES = 16

SLOTS = 32
SETS = 64
SET_BITS = 6
WAYS = 2
MISS_REGISTERS = 4
PENDING_ENTRIES = 8
COUNTER_MASK = 0xFFFFFFFF
# decode window, first to last vertex-store write counted inclusively, by lane count
WINDOW_CYCLES = {1: 16, 2: 8, 3: 8}

SIGN_BIT = 0x80000000
EXPONENT_MASK = 0x7F800000
FRACTION_MASK = 0x007FFFFF
POSITIVE_INFINITY = 0x7F800000
CANONICAL_NAN = 0x7FC00000
EXPONENT_BIAS_SHIFT = 138

ANCHOR_LOW = 0
EXPONENT_LOW = 96
VERTEX_COUNT_LOW = 104
TRIANGLE_COUNT_LOW = 109
RESERVED_LOW = 114
PRIMITIVE_BASE_LOW = 128
VERTEX_DELTA_LOW = 160
VERTEX_DELTA_BITS = 36
TRIANGLE_LOW = 736
TRIANGLE_BITS = 12
RESERVED_HIGH_LOW = 928


def bit_field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed12(raw):
    raw &= 0xFFF
    return raw - 0x1000 if raw & 0x800 else raw


# fp32 rebuild

def is_nan(bits):
    return (bits & EXPONENT_MASK) == EXPONENT_MASK and (bits & FRACTION_MASK) != 0


def is_infinity(bits):
    return (bits & 0x7FFFFFFF) == POSITIVE_INFINITY


def to_units(bits):
    """Finite FP32 value as a signed integer count of 2^-149."""
    exponent = (bits >> 23) & 0xFF
    fraction = bits & FRACTION_MASK
    if exponent == 0:
        magnitude = fraction
    else:
        magnitude = (fraction | 1 << 23) << (exponent - 1)
    return -magnitude if bits & SIGN_BIT else magnitude


def from_units(value):
    """Round a signed count of 2^-149 once to the nearest FP32, ties to even."""
    if value == 0:
        return 0
    sign = SIGN_BIT if value < 0 else 0
    magnitude = abs(value)
    shift = max(magnitude.bit_length() - 24, 0)

    # below 2^24 units the count is already the encoding (denormals and exponent 1)
    if shift == 0:
        return sign | magnitude

    significand = magnitude >> shift
    remainder = magnitude - (significand << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and significand & 1):
        significand += 1
        if significand >> 24:
            significand >>= 1
            shift += 1

    exponent = shift + 1
    if exponent >= 0xFF:
        return sign | POSITIVE_INFINITY
    return sign | exponent << 23 | (significand & FRACTION_MASK)


def rebuild(anchor_bits, delta, exponent):
    """FP32 bits of anchor + delta * 2^(exponent - 138), rounded once to nearest even.

    delta is the signed value of the 12-bit field (-2048 to 2047).
    """
    if not -2048 <= delta <= 2047:
        raise ValueError(f"delta {delta} outside 12-bit two's complement")
    if not 0 <= exponent <= 0xFF:
        raise ValueError(f"exponent {exponent} outside 0 to 255")
    anchor_bits &= 0xFFFFFFFF

    if delta == 0:
        return anchor_bits
    if is_nan(anchor_bits):
        return CANONICAL_NAN
    if is_infinity(anchor_bits):
        return anchor_bits

    # 2^(E-138) is 2^(E+11) units of 2^-149, so the sum is an exact integer
    return from_units(to_units(anchor_bits) + (delta << (exponent + 11)))


# block format

@dataclass(frozen=True)
class Block:
    anchor: Tuple[int, int, int]
    exponent: int
    vertex_count: int
    triangle_count_field: int
    triangle_count: int
    primitive_base: int
    deltas: Tuple[Tuple[int, int, int], ...]
    index_deltas: Tuple[Tuple[int, int, int], ...]
    vertices: Tuple[Tuple[int, int, int], ...]
    indices: Tuple[Tuple[int, int, int], ...]

    def vertex_word(self, vertex):
        x, y, z = self.vertices[vertex]
        return z << 64 | y << 32 | x

    def primitive_id(self, triangle):
        return (self.primitive_base + triangle) & 0xFFFFFFFF


def block_int(block):
    if isinstance(block, (bytes, bytearray)):
        if len(block) != BLOCK_BYTES:
            raise ValueError(f"a block is {BLOCK_BYTES} bytes, got {len(block)}")
        return int.from_bytes(block, "little")
    if not 0 <= block < 1 << BLOCK_BITS:
        raise ValueError("a block is a 1024-bit unsigned value")
    return block


def decode_indices(index_deltas):
    running = 0
    indices = []
    for corners in index_deltas:
        triangle = []
        for delta in corners:
            running = (running + delta) % 16
            triangle.append(running)
        indices.append(tuple(triangle))
    return tuple(indices)


def decode_block(block):
    value = block_int(block)
    anchor = tuple(bit_field(value, ANCHOR_LOW + 32 * axis, 32) for axis in range(3))
    exponent = bit_field(value, EXPONENT_LOW, 8)
    triangle_count_field = bit_field(value, TRIANGLE_COUNT_LOW, 5)

    deltas = []
    for vertex in range(VERTICES):
        packed = bit_field(value, VERTEX_DELTA_LOW + VERTEX_DELTA_BITS * vertex, VERTEX_DELTA_BITS)
        deltas.append(tuple(signed12(packed >> (12 * axis)) for axis in range(3)))

    index_deltas = []
    for triangle in range(TRIANGLES):
        packed = bit_field(value, TRIANGLE_LOW + TRIANGLE_BITS * triangle, TRIANGLE_BITS)
        index_deltas.append(tuple((packed >> (4 * corner)) & 0xF for corner in range(3)))

    vertices = tuple(
        tuple(rebuild(anchor[axis], delta[axis], exponent) for axis in range(3))
        for delta in deltas
    )

    return Block(
        anchor=anchor,
        exponent=exponent,
        vertex_count=bit_field(value, VERTEX_COUNT_LOW, 5),
        triangle_count_field=triangle_count_field,
        triangle_count=min(triangle_count_field, TRIANGLES),
        primitive_base=bit_field(value, PRIMITIVE_BASE_LOW, 32),
        deltas=tuple(deltas),
        index_deltas=tuple(index_deltas),
        vertices=vertices,
        indices=decode_indices(index_deltas),
    )


def encode_block(anchor, exponent, triangle_count, primitive_base, deltas, index_deltas,
                 vertex_count=16, reserved_low=0, reserved_high=0):
    """Pack block fields into a 1024-bit integer (deltas signed, index deltas 0 to 15)."""
    value = 0
    for axis in range(3):
        value |= (anchor[axis] & 0xFFFFFFFF) << (ANCHOR_LOW + 32 * axis)
    value |= (exponent & 0xFF) << EXPONENT_LOW
    value |= (vertex_count & 0x1F) << VERTEX_COUNT_LOW
    value |= (triangle_count & 0x1F) << TRIANGLE_COUNT_LOW
    value |= (reserved_low & 0x3FFF) << RESERVED_LOW
    value |= (primitive_base & 0xFFFFFFFF) << PRIMITIVE_BASE_LOW
    for vertex, delta in enumerate(deltas):
        packed = 0
        for axis in range(3):
            packed |= (delta[axis] & 0xFFF) << (12 * axis)
        value |= packed << (VERTEX_DELTA_LOW + VERTEX_DELTA_BITS * vertex)
    for triangle, corners in enumerate(index_deltas):
        packed = 0
        for corner in range(3):
            packed |= (corners[corner] & 0xF) << (4 * corner)
        value |= packed << (TRIANGLE_LOW + TRIANGLE_BITS * triangle)
    value |= (reserved_high & ((1 << 96) - 1)) << RESERVED_HIGH_LOW
    return value


# triangle port

@dataclass(frozen=True)
class Beat:
    vertex0: int
    vertex1: int
    vertex2: int
    prim_id: int
    tag: int
    last: bool
    none: bool


def respond(block, mask, tag):
    if not isinstance(block, Block):
        block = decode_block(block)
    selected = [t for t in range(block.triangle_count) if (mask >> t) & 1]
    if not selected:
        return [Beat(0, 0, 0, 0, tag, True, True)]
    beats = []
    for position, triangle in enumerate(selected):
        corners = block.indices[triangle]
        beats.append(Beat(
            vertex0=block.vertex_word(corners[0]),
            vertex1=block.vertex_word(corners[1]),
            vertex2=block.vertex_word(corners[2]),
            prim_id=block.primitive_id(triangle),
            tag=tag,
            last=position == len(selected) - 1,
            none=False,
        ))
    return beats


# cache

class ProtocolError(Exception):
    pass


@dataclass
class Request:
    address: int
    mask: int
    tag: int
    first_lookup: str = ""
    state: str = ""
    slot: Optional[int] = None
    way: Optional[Tuple[int, int]] = None


@dataclass
class Slot:
    state: str = "invalid"
    address: int = 0
    stage: str = ""
    last_use: int = -1
    block: Optional[Block] = None


@dataclass
class Way:
    valid: bool = False
    fill_pending: bool = False
    tag: int = 0
    data: int = 0


@dataclass
class MissRegister:
    address: int
    set_index: int
    way: int
    beats: List[int] = field(default_factory=list)


class Cache:
    """Transaction-level model of the lookup, encoded store, decoder and assembly.

    Each method call is one event, and the caller gives their order. Where the
    RTL's timing decides an outcome (which request hits, which fill lands first,
    when the decoder or assembly moves), the outcome follows that order. A
    request waiting for a way or a miss register retries at once after the event
    that frees it, before the next event.

    A request that misses the decoded tags allocates a slot at once, and the
    slot's stage follows its block: lookup (waiting for a way or a miss
    register), fill, queued (decode queued or running) and decoded. The request
    that allocated the slot carries the block through these stages, and every
    other request to the block waits on the slot.
    """

    def __init__(self, lanes=2):
        self.window_cycles = WINDOW_CYCLES[lanes]
        self.block_enable = True
        self.counter_enable = True
        self.flush_requested = False
        self.reset()

    def reset(self):
        """Core reset. Ring registers and a requested flush survive it."""
        self.slots = [Slot() for _ in range(SLOTS)]
        self.ways = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.least_recent_way = [0] * SETS
        self.miss_registers: List[Optional[MissRegister]] = [None] * MISS_REGISTERS
        self.filling_id: Optional[int] = None
        self.pending: List[Request] = []
        self.decode_queue = deque()
        self.issued_misses = deque()
        self.counters = {"decoded_hits": 0, "encoded_hits": 0, "l1_misses": 0, "triangles_sent": 0}
        # DECODE_CYCLES: the longest window that ended with counter_enable at 1
        self.decode_cycles = 0
        self.use_clock = 0
        self._advance()

    # ring side

    def flush(self):
        self.flush_requested = True
        self._advance()

    @property
    def flush_busy(self):
        return self.flush_requested

    # request port

    def accepts(self):
        return self.block_enable and not self.flush_requested and len(self.pending) < PENDING_ENTRIES

    def request(self, address, mask, tag):
        """Present a request. Returns its first lookup result, or None if not accepted.

        Results: decoded_hit (slot decoded or its decode queued), encoded_hit,
        miss, fill_pending (slot waiting for its fill) and waiting (slot waiting
        for a way or a miss register).
        """
        if any(entry.tag == tag for entry in self.pending):
            raise ProtocolError(f"tag {tag:#x} reused while outstanding")
        if not self.accepts():
            return None
        entry = Request(address & 0xFFFFFFFF, mask & 0xFFFF, tag & 0xFF)
        self.pending.append(entry)
        entry.first_lookup = self._lookup(entry)
        if entry.first_lookup == "decoded_hit":
            self._count("decoded_hits")
        elif entry.first_lookup == "encoded_hit":
            self._count("encoded_hits")
        self._advance()
        return entry.first_lookup

    def take_misses(self):
        """Misses issued since the last call, as (miss_id, address) in issue order."""
        misses = list(self.issued_misses)
        self.issued_misses.clear()
        return misses

    def outstanding_misses(self):
        return {number: register.address
                for number, register in enumerate(self.miss_registers) if register is not None}

    # fill port

    def fill_beat(self, miss_id, data):
        register = self.miss_registers[miss_id]
        if register is None:
            raise ProtocolError(f"fill beat for id {miss_id} with no outstanding miss")
        if self.filling_id is not None and self.filling_id != miss_id:
            raise ProtocolError(f"fill beat for id {miss_id} inside the fill of id {self.filling_id}")
        register.beats.append(data & ((1 << BEAT_BITS) - 1))
        self.filling_id = miss_id
        if len(register.beats) < BEATS:
            return

        way = self.ways[register.set_index][register.way]
        way.data = sum(beat << (BEAT_BITS * number) for number, beat in enumerate(register.beats))
        way.valid = True
        way.fill_pending = False
        self.miss_registers[miss_id] = None
        self.filling_id = None
        for entry in self._waiting("fill"):
            if entry.way == (register.set_index, register.way):
                self._queue_decode(entry, register.set_index, register.way)
        self._advance()

    def fill(self, miss_id, block):
        value = block_int(block)
        for beat in range(BEATS):
            self.fill_beat(miss_id, bit_field(value, BEAT_BITS * beat, BEAT_BITS))

    # decoder

    def decode(self):
        """Run the oldest queued decode to completion. Returns its slot, or None."""
        if not self.decode_queue:
            return None
        slot_index, set_index, way_index = self.decode_queue.popleft()
        slot = self.slots[slot_index]
        way = self.ways[set_index][way_index]
        assert way.valid and not way.fill_pending
        assert way.tag == slot.address >> SET_BITS and slot.address % SETS == set_index
        slot.block = decode_block(way.data)
        if self.counter_enable:
            self.decode_cycles = max(self.decode_cycles, self.window_cycles)
        slot.state = "decoded"
        slot.stage = "decoded"
        for entry in self._waiting("slot"):
            if entry.slot == slot_index:
                entry.state = "ready"
        self._advance()
        return slot_index

    # assembly

    def ready_tags(self):
        return [entry.tag for entry in self.pending if entry.state == "ready"]

    def assemble(self, tag=None):
        """Send every beat of one ready request (the oldest, or the one with tag)."""
        ready = [entry for entry in self.pending if entry.state == "ready"]
        if tag is not None:
            ready = [entry for entry in ready if entry.tag == tag]
        if not ready:
            return []
        entry = ready[0]
        self.pending.remove(entry)
        slot = self.slots[entry.slot]
        assert slot.state == "decoded" and slot.address == entry.address
        slot.last_use = self.use_clock
        self.use_clock += 1
        beats = respond(slot.block, entry.mask, entry.tag)
        for beat in beats:
            if not beat.none:
                self._count("triangles_sent")
        self._advance()
        return beats

    # internals

    def _count(self, name):
        if self.counter_enable:
            self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK

    def _waiting(self, state):
        return [entry for entry in self.pending if entry.state == state]

    def _lookup(self, entry):
        for slot_index, slot in enumerate(self.slots):
            if slot.state != "invalid" and slot.address == entry.address:
                entry.slot = slot_index
                entry.state = "ready" if slot.state == "decoded" else "slot"
                if slot.stage in ("queued", "decoded"):
                    return "decoded_hit"
                return "fill_pending" if slot.stage == "fill" else "waiting"

        entry.slot = self._slot_victim()
        self.slots[entry.slot] = Slot("decoding", entry.address, "lookup",
                                      self.slots[entry.slot].last_use)
        entry.state = "lookup"
        return self._encoded_lookup(entry)

    def _encoded_lookup(self, entry):
        set_index = entry.address % SETS
        tag = entry.address >> SET_BITS
        for way_index, way in enumerate(self.ways[set_index]):
            if way.tag == tag and (way.valid or way.fill_pending):
                # every block in flight has its own slot, so only its owner looks it up
                assert not way.fill_pending
                self._touch_way(set_index, way_index)
                self._queue_decode(entry, set_index, way_index)
                return "encoded_hit"

        way_index = self._way_victim(set_index)
        miss_id = next((number for number, register in enumerate(self.miss_registers)
                        if register is None), None)
        if way_index is None or miss_id is None:
            return "waiting"

        self.ways[set_index][way_index] = Way(valid=False, fill_pending=True, tag=tag)
        self._touch_way(set_index, way_index)
        self.miss_registers[miss_id] = MissRegister(entry.address, set_index, way_index)
        self.issued_misses.append((miss_id, entry.address))
        self._count("l1_misses")
        self.slots[entry.slot].stage = "fill"
        entry.way = (set_index, way_index)
        entry.state = "fill"
        return "miss"

    def _queue_decode(self, entry, set_index, way_index):
        self.decode_queue.append((entry.slot, set_index, way_index))
        self.slots[entry.slot].stage = "queued"
        entry.way = None
        entry.state = "slot"

    # a way turns most recent when allocated to a miss and on an encoded hit
    def _touch_way(self, set_index, way_index):
        self.least_recent_way[set_index] = 1 - way_index

    def _slot_victim(self):
        named = {entry.slot for entry in self.pending if entry.slot is not None}
        eligible = [index for index, slot in enumerate(self.slots)
                    if slot.state != "decoding" and index not in named]
        if not eligible:
            raise AssertionError("no eligible decoded slot")
        return min(eligible, key=lambda index: (self.slots[index].state != "invalid",
                                                self.slots[index].last_use, index))

    def _way_victim(self, set_index):
        named = {entry.way for entry in self.pending if entry.way is not None}
        named.update((queued_set, queued_way) for _, queued_set, queued_way in self.decode_queue)
        eligible = [way_index for way_index, way in enumerate(self.ways[set_index])
                    if not way.fill_pending and (set_index, way_index) not in named]
        if not eligible:
            return None

        # an invalid way first, then the least recent eligible way
        for way_index in eligible:
            if not self.ways[set_index][way_index].valid:
                return way_index
        if self.least_recent_way[set_index] in eligible:
            return self.least_recent_way[set_index]
        return eligible[0]

    def _advance(self):
        for entry in self._waiting("lookup"):
            self._encoded_lookup(entry)

        idle = (not self.pending and not self.decode_queue
                and all(register is None for register in self.miss_registers))
        if self.flush_requested and idle:
            for slot in self.slots:
                slot.state = "invalid"
            for ways in self.ways:
                for way in ways:
                    way.valid = False
                    way.fill_pending = False
            self.flush_requested = False


def simulate(memory, requests, seed=0, cache=None):
    """Drive a cache with the given requests in a random legal order of events.

    memory maps block addresses to blocks, requests is a list of (address, mask,
    tag) with tags unique among outstanding requests. Fills arrive in random
    order between ids. Returns the cache and the beats of each request in
    completion order as (tag, beats).
    """
    cache = cache or Cache()
    generator = random.Random(seed)
    queue = deque(requests)
    responses = []

    while queue or cache.pending or cache.decode_queue:
        cache.take_misses()
        choices = []
        if queue and cache.accepts() and queue[0][2] not in {entry.tag for entry in cache.pending}:
            choices.append("request")
        if cache.outstanding_misses():
            choices.append("fill")
        if cache.decode_queue:
            choices.append("decode")
        if cache.ready_tags():
            choices.append("assemble")
        if not choices:
            raise AssertionError("model deadlock")

        choice = generator.choice(choices)
        if choice == "request":
            address, mask, tag = queue.popleft()
            cache.request(address, mask, tag)
        elif choice == "fill":
            miss_id = generator.choice(sorted(cache.outstanding_misses()))
            cache.fill(miss_id, memory[cache.outstanding_misses()[miss_id]])
        elif choice == "decode":
            cache.decode()
        else:
            tag = generator.choice(cache.ready_tags())
            responses.append((tag, cache.assemble(tag)))
    return cache, responses


# command line

def print_block(block, out=None):
    out = out or sys.stdout
    decoded = decode_block(block)
    x, y, z = decoded.anchor
    print(f"anchor            x {x:08x}  y {y:08x}  z {z:08x}", file=out)
    print(f"exponent          {decoded.exponent}", file=out)
    print(f"vertex count      {decoded.vertex_count} (ignored)", file=out)
    print(f"triangle count    {decoded.triangle_count} (field {decoded.triangle_count_field})", file=out)
    print(f"primitive base    {decoded.primitive_base:08x}", file=out)
    print("", file=out)
    print("vertex     dx     dy     dz  x         y         z", file=out)
    for vertex in range(VERTICES):
        dx, dy, dz = decoded.deltas[vertex]
        x, y, z = decoded.vertices[vertex]
        print(f"{vertex:6d} {dx:6d} {dy:6d} {dz:6d}  {x:08x}  {y:08x}  {z:08x}", file=out)
    print("", file=out)
    print("triangle  deltas    indices     prim id   sent", file=out)
    for triangle in range(TRIANGLES):
        deltas = " ".join(f"{delta:x}" for delta in decoded.index_deltas[triangle])
        indices = " ".join(f"{index:2d}" for index in decoded.indices[triangle])
        sent = "yes" if triangle < decoded.triangle_count else "no"
        print(f"{triangle:8d}  {deltas}     {indices}    {decoded.primitive_id(triangle):08x}  {sent}",
              file=out)


def parse_hex(text, bits):
    value = int(text.replace("_", ""), 16)
    if not 0 <= value < 1 << bits:
        raise argparse.ArgumentTypeError(f"{text} is wider than {bits} bits")
    return value


def main(argv=None):
    parser = argparse.ArgumentParser(description="Coppersmith-GLC reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    block_command = commands.add_parser("block", help="print the decode of one block")
    block_command.add_argument("hex", help="the block as one 1024-bit hex number, bit 0 rightmost")
    rebuild_command = commands.add_parser("rebuild", help="rebuild one FP32 component")
    rebuild_command.add_argument("anchor", help="anchor bits in hex")
    rebuild_command.add_argument("delta", type=int, help="signed delta, -2048 to 2047")
    rebuild_command.add_argument("exponent", type=int, help="shared exponent, 0 to 255")
    arguments = parser.parse_args(argv)

    try:
        if arguments.command == "block":
            print_block(parse_hex(arguments.hex, BLOCK_BITS))
        else:
            anchor = parse_hex(arguments.anchor, 32)
            print(f"{rebuild(anchor, arguments.delta, arguments.exponent):08x}")
    except (ValueError, argparse.ArgumentTypeError) as error:
        parser.error(str(error))
    return 0


if __name__ == "__main__":
    sys.exit(main())
