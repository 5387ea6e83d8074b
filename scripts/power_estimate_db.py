"""A copy of a placed database that sign-off's netlist reader accepts.

The spare modules name a tie cell and its net alike, and a port may sit behind
a buffer on a net of another name; the route stage's edits (flow/scripts/
eco_apply.py) rename both, and this copy gets the same renames. Nothing else
changes.
"""

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from eco_apply import name_nets_apart, name_port_nets  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not os.path.exists(args.db):
        raise SystemExit(f"power_estimate_db: no database at {args.db}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    name_port_nets(block)
    name_nets_apart(block)
    odb.write_db(db, args.out)
    print(f"power_estimate_db: {args.out} written")


main()
