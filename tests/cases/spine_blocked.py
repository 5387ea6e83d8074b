"""Copy of the LEF abstract with one reserved M6 track blocked, for the spine check.

Run with: openroad -no_init -no_splash -python -exit tests/cases/spine_blocked.py LEF COPY
The obstruction lies on the middle reserved M6 track of the block, which the
spine check always routes, over the middle fifth of the block's width.
"""

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import rule_check  # noqa: E402


def main():
    source, copy = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    obs = re.search(r"^\s*OBS\s*$", text, re.M)
    if size is None or obs is None:
        print(f"spine_blocked: ERROR {source} has no SIZE or OBS", file=sys.stderr)
        return 2
    width, height = float(size.group(1)), float(size.group(2))
    step = rule_check.TRACK_PITCH * rule_check.RESERVED_EVERY
    centres = []
    centre = rule_check.TRACK_OFFSET
    while centre < height:
        centres.append(centre)
        centre += step
    track = centres[len(centres) // 2]
    half = rule_check.TRACK_PITCH / 4
    rect = (f"    LAYER M6 ;\n      RECT {0.4 * width:.3f} {track - half:.3f} {0.6 * width:.3f} {track + half:.3f} ;\n")
    text = text[:obs.end() + 1] + rect + text[obs.end() + 1:]
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"spine_blocked: M6 track at y {track:.3f} um blocked from x {0.4 * width:.3f} to {0.6 * width:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
