#!/usr/bin/env python3
"""Copy of a glc netlist in which a control register takes a data bit without reset once the reset ends.

The register's D input becomes D or (reset_done and data), so from the first cycle after the reset
fan-out the register depends on power-up state, as it would with a valid bit left out of reset.
"""

import argparse
import re
import sys
from pathlib import Path


def instance(text, name):
    """Span of the pin list of the one instance whose name starts with name, and its pins."""
    matches = [match for match in re.finditer(r"^\s*\w+\s+\\?(\S+)\s*\(", text, flags=re.M)
               if match.group(1).startswith(name)]
    if len(matches) != 1:
        raise SystemExit(f"{len(matches)} instances named {name}*")
    start = matches[0].end()
    end = text.index(");", start)
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", text[start:end]))
    return matches[0].group(1), start, end, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--register", default="assembly.tri_valid$", help="control register to spoil")
    parser.add_argument("--enable", default="reset_done$", help="register that rises as the reset ends")
    parser.add_argument("--data", default="assembly.read_tag[0]$", help="register without reset")
    args = parser.parse_args()

    text = args.netlist.read_text()
    register, start, end, pins = instance(text, args.register)
    enable = instance(text, args.enable)[3]["QN"]
    data = instance(text, args.data)[3]["QN"]

    # both inverted outputs low means reset_done and the data bit high
    wires = "\n  wire fault_term;\n  wire fault_data;\n"
    cells = (f"  NOR2x1_ASAP7_75t_R fault_and (.A({enable} ), .B({data} ), .Y(fault_term));\n"
             f"  OR2x2_ASAP7_75t_R fault_or (.A({pins['D']} ), .B(fault_term), .Y(fault_data));\n")
    body = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", ".D(fault_data)", text[start:end], count=1)
    header = text.index(";", text.index("module ")) + 1
    tail = text.rindex("endmodule")
    args.out.write_text(text[:header] + wires + text[header:start] + body + text[end:tail] + cells + text[tail:])
    print(f"D of {register} is now its old D or (reset_done and the data bit {args.data.rstrip('$')})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
