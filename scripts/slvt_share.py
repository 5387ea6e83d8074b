import argparse
import collections
import os
import re
import sys

LIMIT_PCT = 25.0
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def flavor(master):
    if master.isBlock():
        return "macro"
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master.getName())
    return FLAVORS.get(match.group(1), "other") if match else "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?",
                        default=os.path.join(ROOT, "build/flow/results/asap7/glc/base/6_final.odb"))
    parser.add_argument("--report", default=os.path.join(ROOT, "build/figures/slvt_share.rpt"))
    args = parser.parse_args()

    if not os.path.exists(args.database):
        print(f"slvt_share: FAIL no database at {args.database}")
        return 1

    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()

    # instances by threshold flavor
    # physical-only cells carry no logic and would dilute the share as fill is added, so they are left out
    counted = collections.Counter()
    physical = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_ONLY:
            physical += 1
            continue
        counted[flavor(master)] += 1
    total = sum(counted.values())
    if total == 0:
        print(f"slvt_share: FAIL {args.database} holds no instance")
        return 1
    share = 100.0 * counted["SLVT"] / total

    lines = [
        f"database        {os.path.abspath(args.database)}",
        "counted         every instance but taps, fill, decap and end caps (macros and tie cells count)",
        f"physical only   {physical} (left out)",
        "",
        f"{'flavor':8s} {'instances':>10s} {'share %':>8s}",
    ]
    for name in ("LVT", "RVT", "SLVT", "SRAM", "macro", "other"):
        if counted[name] or name == "SLVT":
            lines.append(f"{name:8s} {counted[name]:10d} {100.0 * counted[name] / total:8.2f}")
    lines.append(f"{'all':8s} {total:10d} {100.0:8.2f}")
    lines.append("")
    lines.append(f"share over every instance, physical-only cells included: "
                 f"{100.0 * counted['SLVT'] / (total + physical):.2f}%")
    failed = share > LIMIT_PCT
    lines.append(f"{'FAIL' if failed else 'PASS'} SLVT share {share:.2f}% against at most {LIMIT_PCT:.0f}%")
    lines.append(f"slvt_share_pct {share:.2f}")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"slvt_share: report in {args.report}")
    return 1 if failed else 0


# openroad -python turns any sys.exit into a traceback, so a pass returns and a
# failure leaves through os._exit
if __name__ == "__main__":
    if main():
        sys.stdout.flush()
        os._exit(1)
