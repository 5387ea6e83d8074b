"""Bad inputs for the ECO stage's own timing check (flow/scripts/eco_metal_timing.sh).

Run with: python3 tests/cases/eco_timing_bad.py BASE.odb REGISTER/PIN OUT_DIR

Writes OUT_DIR/slow.odb, a copy of the database, and OUT_DIR/slow.spef, its SPEF
with the ground capacitance of the net on REGISTER/PIN scaled to 2 pF in all, so that
the paths into that pin miss setup at SS. A fixed total is used rather than a factor,
because a short net into one D pin holds only tens of aF and a factor of 1000 left
setup at SS positive on run r19's base. REGISTER is the register's RTL name, and
the synthesis suffix after its '$' may be anything, so the case finds its net on any
base. make eco-timing-cases runs the check on it, and on a database that does not
exist, and each must fail.
"""

import re
import shutil
import sys
from pathlib import Path

TOTAL_PF = 2.0


def main():
    base, point, out = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    register, _, pin = point.rpartition("/")
    out.mkdir(parents=True, exist_ok=True)
    spef = base.with_suffix(".spef").read_text()

    names = {}
    section = spef[spef.find("*NAME_MAP"):spef.find("\n*D_NET")]
    for index, name in re.findall(r"^\*(\d+) (\S+)$", section, re.M):
        names.setdefault(name.replace("\\", ""), index)
    found = [index for name, index in names.items() if name.startswith(register + "$")]
    if len(found) != 1:
        sys.exit(f"eco_timing_bad: {len(found)} instances named {register}$... in the SPEF's name map")

    match = re.search(rf"\n\*D_NET \*(\d+) [^\n]*\n\*CONN\n(?:\*[IP] [^\n]*\n)*?\*I \*{found[0]}:{pin} I ", spef)
    if match is None:
        sys.exit(f"eco_timing_bad: no *D_NET section holds {register}/{pin}")
    start = match.start()
    net = next((name for name, index in names.items() if index == match.group(1)), match.group(1))
    cap = spef.find("\n*CAP\n", start)
    end = spef.find("\n*RES\n", cap)
    if not re.search(r"^\*C_UNIT 1 PF$", spef, re.M):
        sys.exit("eco_timing_bad: the SPEF's capacitance unit is not 1 PF")
    lines = spef[cap + 6:end].split("\n")
    grounded = [number for number, line in enumerate(lines) if len(line.split()) == 3]
    total = sum(float(lines[number].split()[2]) for number in grounded)
    if not grounded or total <= 0:
        sys.exit(f"eco_timing_bad: the net on {register}/{pin} has no ground capacitance")
    scaled = []
    for line in lines:
        words = line.split()
        if len(words) == 3:
            words[2] = f"{float(words[2]) * TOTAL_PF / total:g}"
        scaled.append(" ".join(words))
    text = spef[:cap + 6] + "\n".join(scaled) + spef[end:]
    (out / "slow.spef").write_text(text)
    shutil.copy(base, out / "slow.odb")
    print(f"eco_timing_bad: {len(grounded)} ground capacitances of {net} ({register}/{pin}), {total:g} pF in all, "
          f"scaled to {TOTAL_PF:g} pF in {out / 'slow.spef'}")


main()
