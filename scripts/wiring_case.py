"""How the detailed router treats wiring already in the database.

Run with: python3 scripts/wiring_case.py --design-config CONFIG --work WORK --out DIR
The routed database of a small design (the flow's 5_2_route.odb under WORK) is
written as DEF. Its routed nets are then dealt out in turn: fixed (routing
marked FIXED), kept (left ROUTED), partial (only the first statement of the
routing kept, as ROUTED) and cleared (no routing). The router runs again on the
global-route guides, and each net's routing is compared with what it held.
Exit status 0 when the comparison was made, 2 when a step failed.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KINDS = ("fixed", "kept", "partial", "cleared")


def run_step(arguments, step):
    command = ["make", "-j", "1", "--no-print-directory", "-C", os.environ["FLOW_HOME"],
               f"DESIGN_CONFIG={arguments.design_config}", f"WORK_HOME={arguments.work}", "NUM_CORES=4",
               "run", f"RUN_SCRIPT={os.path.join(ROOT, 'scripts', 'wiring_case.tcl')}",
               f"RUN_LOG_NAME_STEM=wiring_case_{step}"]
    environment = dict(os.environ, GLC_CASE_DIR=os.path.abspath(arguments.out), GLC_CASE_STEP=step)
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    with open(os.path.join(arguments.out, f"{step}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode


# nets section of a DEF, one entry per net
def split_nets(text):
    start = re.search(r"^NETS \d+ ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        raise ValueError("no NETS section")
    body = text[start.end():end.start()]
    entries = [e for e in re.split(r"(?m)^(?=\s*- )", body) if e.strip()]
    return text[:start.end()], entries, text[end.start():]


def net_name(entry):
    return entry.split()[1]


def routing(entry):
    match = re.search(r"\+ (ROUTED|FIXED)\b", entry)
    if not match:
        return None, []
    tail = entry[match.end():]
    stop = re.search(r"\+ (?!ROUTED|FIXED)[A-Z]+|;\s*$", tail)
    tail = tail[:stop.start()] if stop else tail
    statements = [" ".join(s.split()) for s in re.split(r"\bNEW\b", tail) if s.strip()]
    return match.group(1), statements


def rewrite(entry, kind):
    status, statements = routing(entry)
    head = entry[:entry.index("+ " + status)]
    rest = re.sub(r"\s*;\s*$", "", entry[entry.index("+ " + status):])
    extra = re.search(r"\+ (?!ROUTED|FIXED)[A-Z]+.*", rest, re.S)
    extra = (" " + extra.group(0).strip()) if extra else ""
    if kind == "cleared":
        return head.rstrip() + extra + " ;\n"
    if kind == "partial":
        statements = statements[:1]
    word = "FIXED" if kind == "fixed" else "ROUTED"
    return head.rstrip() + f"\n  + {word} " + "\n    NEW ".join(statements) + extra + " ;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design-config", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    if run_step(arguments, "export") != 0:
        print("wiring_case: ERROR the export step failed", file=sys.stderr)
        return 2
    with open(os.path.join(arguments.out, "routed.def")) as handle:
        head, entries, tail = split_nets(handle.read())

    # deal the routed multi-statement nets out by kind
    kinds = {}
    turn = 0
    edited = []
    for entry in entries:
        status, statements = routing(entry)
        if status == "ROUTED" and len(statements) >= 3 and "USE POWER" not in entry and "USE GROUND" not in entry:
            kind = KINDS[turn % len(KINDS)]
            turn += 1
            kinds[net_name(entry)] = (kind, statements)
            entry = rewrite(entry, kind)
        edited.append(entry)
    with open(os.path.join(arguments.out, "edited.def"), "w") as handle:
        handle.write(head + "\n" + "".join(edited) + tail)
    if run_step(arguments, "route") != 0:
        print("wiring_case: ERROR the route step failed", file=sys.stderr)
        return 2
    with open(os.path.join(arguments.out, "rerouted.def")) as handle:
        _, after, _ = split_nets(handle.read())
    after = {net_name(e): routing(e) for e in after}

    # each net against what it held
    lines = []
    for kind in KINDS:
        nets = [(n, s) for n, (k, s) in kinds.items() if k == kind]
        held = sum(set(s if kind != "partial" else s[:1]) <= set(after[n][1]) for n, s in nets)
        same = sum(set(s) == set(after[n][1]) for n, s in nets)
        status = sorted({after[n][0] or "none" for n, _ in nets})
        grown = sum(len(after[n][1]) > (1 if kind == "partial" else len(s)) for n, s in nets) if kind == "partial" \
            else sum(len(set(after[n][1]) - set(s)) > 0 for n, s in nets)
        lines.append(f"wiring_case: {kind}: {len(nets)} nets, {held} keep every statement they held, "
                     f"{same} end equal to the first route, {grown} gained statements, status after {status}")
    violations = re.findall(r"Number of violations = (\d+)", open(os.path.join(arguments.out, "route.log")).read())
    lines.append(f"wiring_case: router violations by pass {violations}")
    with open(os.path.join(arguments.out, "wiring_case.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
