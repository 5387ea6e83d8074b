"""Layers on which a metal-only change altered wiring, from the DEFs of base and change.

Run with: openroad -no_init -no_splash -python -exit scripts/eco_layers.py --base BASE.odb --eco ECO.odb \
            --rerouted RESULTS/5_1_eco_rerouted.txt --out REPORT

Writes both databases as DEF (OpenDB), takes the routing statements of each rerouted
net in each, and counts, by layer and by via, the statements that are in one and not
the other. A net missing from either DEF, or a rerouted list that names no net, is an
error (exit 2). The report is for the integration notes; the wiring comparison
(scripts/eco_wiring_compare.py) is what holds every other net unchanged.
"""

import argparse
import collections
import os
import re
import sys
import tempfile

import odb


def routing(path, names):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    found = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split()[0].replace("\\", "")
        if name in names:
            found[name] = {line.strip().replace("+ ROUTED ", "NEW ") for line in block.splitlines()
                           if "+ ROUTED " in line or line.strip().startswith("NEW ")}
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--rerouted", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    names = set(open(args.rerouted).read().split())
    if not names:
        print("eco_layers: ERROR the rerouted list names no net")
        return 2
    with tempfile.TemporaryDirectory() as folder:
        defs = []
        for label, path in (("base", args.base), ("eco", args.eco)):
            database = odb.dbDatabase.create()
            odb.read_db(database, path)
            out = os.path.join(folder, f"{label}.def")
            if not odb.write_def(database.getChip().getBlock(), out):
                print(f"eco_layers: ERROR no DEF of {path}")
                return 2
            defs.append(routing(out, names))
    base, eco = defs
    missing = sorted(n for n in names if n not in eco)
    if missing:
        print(f"eco_layers: ERROR {len(missing)} rerouted nets are not in the change's DEF, first {missing[0]}")
        return 2
    total = collections.Counter()
    lines = ["net                                 base  change  altered statements by layer and via"]
    for name in sorted(names):
        changed = base.get(name, set()) ^ eco[name]
        layers = collections.Counter()
        for statement in changed:
            words = statement.split()
            layers[words[1]] += 1
            for via in re.findall(r"\b(VIA\d\d)\w*", statement):
                layers[via] += 1
        total.update(layers)
        lines.append(f"{name:35s} {len(base.get(name, set())):5d} {len(eco[name]):7d}  "
                     + ", ".join(f"{k} {v}" for k, v in sorted(layers.items())))
    metals = sorted(k for k in total if k.startswith("M"))
    vias = sorted(k for k in total if k.startswith("VIA"))
    lines.append("")
    lines.append(f"layers with altered wiring: {' '.join(metals)}; vias: {' '.join(vias)}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_layers: {len(names)} rerouted nets; metal {' '.join(metals)}; vias {' '.join(vias)}; report {args.out}")
    return 0


sys.exit(main())
