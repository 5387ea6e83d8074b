"""Bad inputs for the ECO stage's own timing check (flow/scripts/eco_metal_timing.sh).

Run with: python3 tests/cases/eco_timing_bad.py BASE.odb NET OUT_DIR

Writes OUT_DIR/slow.odb, a copy of the database, and OUT_DIR/slow.spef, its SPEF
with every ground capacitance of NET multiplied by 1000 (about 1.2 pF on a net of
1.2 fF), so that the paths through NET miss setup at SS. make eco-timing-cases runs the
check on it, and on a database that does not exist, and each must fail.
"""

import re
import shutil
import sys
from pathlib import Path


def main():
    base, net, out = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    spef = base.with_suffix(".spef").read_text()
    index = re.search(rf"^\*(\d+) {re.escape(net)}$", spef, re.M)
    if index is None:
        sys.exit(f"eco_timing_bad: {net} is not in the SPEF's name map")
    start = spef.find(f"\n*D_NET *{index.group(1)} ")
    if start < 0:
        sys.exit(f"eco_timing_bad: no *D_NET section for {net}")
    cap = spef.find("\n*CAP\n", start)
    end = spef.find("\n*RES\n", cap)
    lines = spef[cap + 6:end].split("\n")
    scaled = []
    for line in lines:
        words = line.split()
        if len(words) == 3:
            words[2] = f"{float(words[2]) * 1000:g}"
        scaled.append(" ".join(words))
    text = spef[:cap + 6] + "\n".join(scaled) + spef[end:]
    (out / "slow.spef").write_text(text)
    shutil.copy(base, out / "slow.odb")
    print(f"eco_timing_bad: {len(scaled)} capacitances of {net} multiplied by 1000 in {out / 'slow.spef'}")


main()
