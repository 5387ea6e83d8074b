#!/usr/bin/env python3
"""Copy of a glc netlist in which the SI pin of one scan flop is cut from its chain and left on an undriven net."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def pins_of(text, start):
    """Pin connections of the instance whose port list opens at start, as {pin: text}."""
    end = text.index(");", start)
    return dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", text[start:end])), end


def cut_scan_input(text, index):
    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        raise SystemExit("no scan flops in the netlist")
    flop = flops[index % len(flops)]
    pins, end = pins_of(text, flop.end())
    if "SI" not in pins:
        raise SystemExit(f"{flop.group(2)} has no SI connection")
    body = text[flop.end():end]
    cut = re.sub(r"\.SI\s*\(\s*[^()]*?\s*\)", ".SI(scan_cut_open)", body, count=1)
    header = text.index(";", text.index("module ")) + 1
    print(f"SI of {flop.group(2)} moved from {pins['SI']} to the undriven net scan_cut_open")
    return text[:header] + "\n  wire scan_cut_open;" + text[header:flop.end()] + cut + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--index", type=int, default=4321, help="which scan flop, in netlist order")
    args = parser.parse_args()

    args.out.write_text(cut_scan_input(args.netlist.read_text(), args.index))
    return 0


if __name__ == "__main__":
    sys.exit(main())
