import argparse
import os
import sys

TARGET_UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 2.0
GRID_UM = 0.256
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def load(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


# standard cells without physical-only ones, macros, and the core of the rows
def areas(block):
    dbu = block.getDbUnitsPerMicron()
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif master.getType() not in PHYSICAL_ONLY:
            cells += area
    core = block.getCoreArea()
    return cells, macros, core.dx() * core.dy() / dbu / dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?",
                        default=os.path.join(ROOT, "build/flow/results/asap7/glc/base/6_final.odb"))
    parser.add_argument("--floorplan", help="floorplan database (default: 2_floorplan.odb beside the database)")
    parser.add_argument("--report", default=os.path.join(ROOT, "build/figures/outline.rpt"))
    args = parser.parse_args()
    floorplan = args.floorplan or os.path.join(os.path.dirname(os.path.abspath(args.database)), "2_floorplan.odb")

    for path in (args.database, floorplan):
        if not os.path.exists(path):
            print(f"outline: FAIL no database at {path}")
            return 1

    _, block = load(args.database)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    if core.dx() == 0 or core.dy() == 0:
        print(f"outline: FAIL {args.database} has no rows, so no core area")
        return 1
    cells, macros, core_area = areas(block)
    final_pct = 100.0 * (cells + macros) / core_area

    # the starting figure counts the floorplan database's cells in this core
    _, floorplan_block = load(floorplan)
    start_cells, start_macros, _ = areas(floorplan_block)
    start_pct = 100.0 * (start_cells + start_macros) / core_area

    # checks
    grid = round(GRID_UM * dbu)
    checks = [
        (abs(die.dx() - ASPECT * die.dy()) <= 1,
         f"aspect {width / height:.4f}, width twice the height (long edges north and south)"),
        (die.dx() % grid == 0 and die.dy() % grid == 0,
         f"die {width:.3f} x {height:.3f} um on the {GRID_UM} um grid "
         f"({die.dx() / grid:.2f} x {die.dy() / grid:.2f} steps)"),
        (die.xMin() == 0 and die.yMin() == 0,
         f"die origin at ({die.xMin() / dbu:.3f}, {die.yMin() / dbu:.3f}) um"),
        (abs(start_pct - TARGET_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
         f"starting utilization {start_pct:.2f}% within {UTILIZATION_TOLERANCE_PCT:.0f} point of "
         f"{TARGET_UTILIZATION_PCT:.0f}%"),
    ]

    lines = [
        f"database            {os.path.abspath(args.database)}",
        f"floorplan database  {os.path.abspath(floorplan)}",
        f"die                 {width:.3f} x {height:.3f} um",
        f"core                ({core.xMin() / dbu:.3f}, {core.yMin() / dbu:.3f}) to "
        f"({core.xMax() / dbu:.3f}, {core.yMax() / dbu:.3f}) um, rows",
        f"margins             west {core.xMin() / dbu - die.xMin() / dbu:.3f}, "
        f"east {die.xMax() / dbu - core.xMax() / dbu:.3f}, "
        f"south {core.yMin() / dbu - die.yMin() / dbu:.3f}, north {die.yMax() / dbu - core.yMax() / dbu:.3f} um",
        "",
        f"{'utilization':21s} {'cells um2':>10s} {'macros um2':>11s} {'percent':>8s}",
        f"{'start (floorplan)':21s} {start_cells:10.1f} {start_macros:11.1f} {start_pct:8.2f}",
        f"{'final (this database)':21s} {cells:10.1f} {macros:11.1f} {final_pct:8.2f}",
        "",
    ]
    failed = False
    for passed, text in checks:
        lines.append(f"{'pass' if passed else 'FAIL'} {text}")
        failed = failed or not passed
    lines.append("")
    lines.append(f"die_um {width:.3f} x {height:.3f}")
    lines.append(f"core_area_um2 {core_area:.1f}")
    lines.append(f"utilization_pct {start_pct:.2f}")
    lines.append(f"final_utilization_pct {final_pct:.2f}")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"outline: report in {args.report}")
    return 1 if failed else 0


# openroad -python turns any sys.exit into a traceback, so a pass returns and a
# failure leaves through os._exit
if __name__ == "__main__":
    if main():
        sys.stdout.flush()
        os._exit(1)
