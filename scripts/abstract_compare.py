"""An abstract's pins, size and pin order against a released abstract.

Run with: python3 scripts/abstract_compare.py --released OLD.lef --built NEW.lef

Compares the SIZE line, the order in which the PIN blocks come, and each pin's text
(direction, use, layers and shapes); obstructions (OBS) and comments are not compared.
Exit 0 when all are equal, 1 when any differs, 2 when a file can't be read or holds
no MACRO with SIZE and pins.
"""

import argparse
import sys


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"abstract_compare: ERROR {error}")
        sys.exit(2)
    size = None
    pins = {}
    order = []
    current = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = line.strip()
        elif words[0] == "PIN" and current is None:
            current = words[1]
            order.append(current)
            pins[current] = []
        elif current is not None:
            if words[:2] == ["END", current]:
                current = None
            else:
                pins[current].append(" ".join(words))
    if size is None or not order:
        print(f"abstract_compare: ERROR {path} has no SIZE or no PIN")
        sys.exit(2)
    return size, order, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True)
    parser.add_argument("--built", required=True)
    args = parser.parse_args()
    old_size, old_order, old_pins = read(args.released)
    new_size, new_order, new_pins = read(args.built)
    faults = []
    if old_size != new_size:
        faults.append(f"size {new_size}, released {old_size}")
    if old_order != new_order:
        first = next((i for i, (a, b) in enumerate(zip(old_order, new_order)) if a != b), min(len(old_order), len(new_order)))
        faults.append(f"pin order differs from position {first} ({len(new_order)} pins, released {len(old_order)})")
    for name in old_order:
        if name in new_pins and new_pins[name] != old_pins[name]:
            faults.append(f"pin {name} differs")
    print(f"abstract_compare: {len(new_order)} pins, {new_size}; released {len(old_order)} pins, {old_size}")
    for fault in faults[:20]:
        print(f"abstract_compare: DIFFERS {fault}")
    print(f"abstract_compare: {'FAIL' if faults else 'PASS'} pins, size and pin order "
          + ("differ" if faults else "equal the released abstract's"))
    sys.exit(1 if faults else 0)


main()
