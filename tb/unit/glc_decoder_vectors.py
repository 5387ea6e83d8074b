#!/usr/bin/env python3
"""Write the decoder unit bench vectors to tests/cases/glc_decoder_blocks.hex.

Each line holds one block and its expected decode, least significant first:
block (1024 bits), 16 rebuilt vertices of 96 bits, 16 index triples of 12 bits
and the saturated triangle count (8 bits), 2760 bits in all.
"""
import argparse
import importlib.util
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
OUTPUT = ROOT / "tests" / "cases" / "glc_decoder_blocks.hex"


def rebuild(anchor, delta, exponent):
    if delta == 0:
        return anchor
    biased = (anchor >> 23) & 0xFF
    fraction = anchor & 0x7FFFFF
    if biased == 0xFF:
        return 0x7FC00000 if fraction else anchor

    # exact sum in units of 2^-149
    units = fraction if biased == 0 else (fraction | 1 << 23) << (biased - 1)
    if anchor >> 31:
        units = -units
    units += delta << (exponent + 11)
    if units == 0:
        return 0

    sign = 0x80000000 if units < 0 else 0
    magnitude = abs(units)
    if magnitude < 1 << 24:
        return sign | magnitude
    shift = magnitude.bit_length() - 24
    significand = magnitude >> shift
    remainder = magnitude - (significand << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and significand & 1):
        significand += 1
        if significand >> 24:
            significand >>= 1
            shift += 1
    if shift + 1 >= 0xFF:
        return sign | 0x7F800000
    return sign | (shift + 1) << 23 | (significand & 0x7FFFFF)


def signed12(value):
    return value - 0x1000 if value & 0x800 else value


def random_anchor(rng):
    kind = rng.randrange(12)
    sign = rng.randrange(2) << 31
    if kind == 0:
        return sign | rng.randrange(1 << 23)
    if kind == 1:
        return sign
    if kind == 2:
        return sign | 0x7F800000
    if kind == 3:
        return sign | 0x7F800000 | rng.randrange(1, 1 << 23)
    if kind == 4:
        return sign | rng.choice([1, 2, 253, 254]) << 23 | rng.randrange(1 << 23)
    if kind == 5:
        return sign | rng.randrange(1, 255) << 23 | 0x7FFFFF
    return sign | rng.randrange(1, 255) << 23 | rng.randrange(1 << 23)


def make_block(rng, style):
    anchors = [random_anchor(rng) for _ in range(3)]
    exponent = rng.randrange(256)
    deltas = [[rng.randrange(-2048, 2048) for _ in range(3)] for _ in range(16)]

    # cancellation: an anchor near minus one of the deltas
    if style == "cancel":
        exponent = rng.randrange(0, 240)
        for component in range(3):
            pivot = rng.choice([d for d in range(-2048, 2048) if d])
            negated = rebuild(0, -pivot, exponent)
            magnitude = (negated & 0x7FFFFFFF) + rng.randrange(-3, 4)
            magnitude = min(max(magnitude, 0), 0x7F7FFFFF)
            anchors[component] = (negated & 0x80000000) | magnitude
            for vertex in rng.sample(range(16), 6):
                deltas[vertex][component] = max(-2048, min(2047, pivot + rng.randrange(-2, 3)))
    elif style == "edge":
        exponent = rng.choice([0, 1, 11, 12, 126, 127, 138, 139, 254, 255])
        for vertex in range(16):
            for component in range(3):
                if rng.randrange(3) == 0:
                    deltas[vertex][component] = rng.choice([0, -2048, 2047, -1, 1, 1024, -1024])
    elif style == "near":
        biased = (anchors[0] >> 23) & 0xFF
        exponent = min(255, max(0, biased + rng.randrange(-14, 14)))

    triangle_count = rng.choice([0, 1, 15, 16, 17, 31, rng.randrange(32)])
    base = rng.randrange(1 << 32)
    triangles = [[rng.randrange(16) for _ in range(3)] for _ in range(16)]

    block = anchors[0] | anchors[1] << 32 | anchors[2] << 64
    block |= exponent << 96
    block |= rng.randrange(32) << 104
    block |= triangle_count << 109
    block |= rng.randrange(1 << 14) << 114
    block |= base << 128
    for vertex in range(16):
        for component in range(3):
            block |= (deltas[vertex][component] & 0xFFF) << (160 + 36 * vertex + 12 * component)
    for triangle in range(16):
        for corner in range(3):
            block |= triangles[triangle][corner] << (736 + 12 * triangle + 4 * corner)
    block |= rng.randrange(1 << 96) << 928
    return block


def decode(block):
    anchors = [(block >> (32 * component)) & 0xFFFFFFFF for component in range(3)]
    exponent = (block >> 96) & 0xFF
    vertices = []
    for vertex in range(16):
        word = 0
        for component in range(3):
            delta = signed12((block >> (160 + 36 * vertex + 12 * component)) & 0xFFF)
            word |= rebuild(anchors[component], delta, exponent) << (32 * component)
        vertices.append(word)

    running = 0
    indices = []
    for triangle in range(16):
        triple = 0
        for corner in range(3):
            running = (running + ((block >> (736 + 12 * triangle + 4 * corner)) & 0xF)) % 16
            triple |= running << (4 * corner)
        indices.append(triple)

    count = min((block >> 109) & 0x1F, 16)
    return vertices, indices, count


def cross_check(blocks):
    """Compare with the project's reference model when it is present."""
    path = ROOT / "model" / "glc_model.py"
    if not path.exists():
        print("note: model/glc_model.py not found, vectors rest on this file alone")
        return
    spec = importlib.util.spec_from_file_location("glc_model", path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    checked = 0
    for block in blocks:
        anchors = [(block >> (32 * component)) & 0xFFFFFFFF for component in range(3)]
        exponent = (block >> 96) & 0xFF
        for vertex in range(16):
            for component in range(3):
                delta = signed12((block >> (160 + 36 * vertex + 12 * component)) & 0xFFF)
                ours = rebuild(anchors[component], delta, exponent)
                theirs = model.rebuild(anchors[component], delta, exponent)
                if ours != theirs:
                    sys.exit(f"reference mismatch: anchor {anchors[component]:08x} delta {delta} "
                             f"exponent {exponent}: {ours:08x} against {theirs:08x}")
                checked += 1
    print(f"model/glc_model.py agrees on {checked} components")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--blocks", type=int, default=72)
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    styles = ["random", "cancel", "edge", "near"]
    blocks = [make_block(rng, styles[number % len(styles)]) for number in range(arguments.blocks)]
    cross_check(blocks)

    lines = [f"// generated by tb/unit/glc_decoder_vectors.py --seed {arguments.seed} --blocks {arguments.blocks}"]
    for block in blocks:
        vertices, indices, count = decode(block)
        word = block
        for vertex, value in enumerate(vertices):
            word |= value << (1024 + 96 * vertex)
        for triangle, value in enumerate(indices):
            word |= value << (2560 + 12 * triangle)
        word |= count << 2752
        lines.append(f"{word:0690x}")
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(blocks)} blocks to {arguments.output.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
