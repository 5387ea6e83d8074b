"""Break the rule check's trunk segments off M6/M7 down by layer and by distance
from the nearest pin of the same net, to show where the router leaves the trunk
layers. A report, not a check: the rule check (rule_check.py) makes the count,
with the same trunk nets, shapes and via-stack rule, imported from it.

Run with: openroad -no_init -no_splash -python -exit scripts/trunk_breakdown.py [--db DB] [--out REPORT]
Exit status 0 when the report is written, 2 when the database is missing or
unreadable or has no trunk net.
"""

import argparse
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rule_check  # noqa: E402

# distance bands from the nearest pin of the net, in um
BANDS = (0.5, 1.0, 2.0, 5.0)


def band(reach_um):
    for limit in BANDS:
        if reach_um <= limit:
            return f"up to {limit:.1f} um"
    return f"over {BANDS[-1]:.1f} um"


def pin_reach(net, outline):
    pins = [i.getBBox() for i in net.getITerms()] + [b.getBBox() for b in net.getBTerms()]
    return min(max(p.xMin() - outline[0], p.yMin() - outline[1], outline[2] - p.xMax(), outline[3] - p.yMax(), 0)
               for p in pins)


def main():
    parser = argparse.ArgumentParser(description="trunk shapes off M6/M7 by layer and distance from a pin")
    parser.add_argument("--db", default=os.path.join(rule_check.RESULTS, "6_final.odb"))
    parser.add_argument("--out", default=os.path.join(rule_check.ROOT, "build", "rule_check", "trunk_breakdown.rpt"))
    args = parser.parse_args()
    if not os.path.isfile(args.db):
        print(f"trunk_breakdown: ERROR no database {args.db}", file=sys.stderr)
        sys.exit(2)
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.db) is None or database.getChip() is None:
        print(f"trunk_breakdown: ERROR {args.db} cannot be read", file=sys.stderr)
        sys.exit(2)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = tech.getDbUnitsPerMicron()
    try:
        names, _ = rule_check.trunk_nets(block)
    except rule_check.InputError as error:
        print(f"trunk_breakdown: ERROR {error}", file=sys.stderr)
        sys.exit(2)
    if not names:
        print("trunk_breakdown: ERROR no trunk net", file=sys.stderr)
        sys.exit(2)
    offenders, unrouted, _, _ = rule_check.check_trunk(block, tech, names, round(rule_check.STACK_MARGIN * dbu))
    if unrouted:
        print(f"trunk_breakdown: ERROR {len(unrouted)} trunk nets carry no routing", file=sys.stderr)
        sys.exit(2)

    table = collections.Counter()
    nets = collections.Counter()
    for name, kind, layers, outline in offenders:
        shape = kind.split()[0]
        table[(f"{shape} {layers}", band(pin_reach(block.findNet(name), outline) / dbu))] += 1
        nets[name] += 1
    columns = [band(limit) for limit in BANDS] + [band(BANDS[-1] + 1)]
    lines = ["trunk shapes off M6/M7 by layer and distance from the nearest pin of the net",
             f"database {os.path.relpath(args.db, rule_check.ROOT)}",
             f"{len(offenders)} shapes on {len(nets)} of {len(names)} trunk nets",
             "",
             f"{'shape':<18}" + "".join(f"{c:>14}" for c in columns) + f"{'total':>8}"]
    for kind in sorted({k for k, _ in table}):
        row = [table[(kind, c)] for c in columns]
        lines.append(f"{kind:<18}" + "".join(f"{n:>14}" for n in row) + f"{sum(row):>8}")
    row = [sum(count for (_, where), count in table.items() if where == c) for c in columns]
    lines.append(f"{'total':<18}" + "".join(f"{n:>14}" for n in row) + f"{sum(row):>8}")
    lines += ["", "nets with the most shapes"]
    lines += [f"  {name} {count}" for name, count in nets.most_common(10)]
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
