"""Mutants of one RTL term, each run on one bench test, every one of which must fail it.

Run with: python3 scripts/term_mutants.py --mutants LIST --test NAME --out DIR [-j N]

LIST holds lines 'name :: text :: replacement' for rtl/glc_ring_node.sv (tests/cases/
decode_hold_mutants.txt). The unmutated RTL runs first and must pass. Each mutant is a
copy of rtl/ with the text, which must occur exactly once, replaced; the bench is built
with Verilator and run with +test=NAME. A mutant is caught when its run prints BENCH FAIL
or ends without BENCH PASS; a build that fails, a run that times out, or a text that is
not found makes the check fail, as does any survivor. Exit 0 only when every mutant is
caught.
"""

import argparse
import concurrent.futures
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TARGET = "glc_ring_node.sv"
BUILD_SECONDS = 900
RUN_SECONDS = 120


def read_mutants(path):
    mutants = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("::")]
        if len(fields) != 3 or not all(fields):
            sys.exit(f"term_mutants: line {number} of {path} is not 'name :: text :: replacement': {line}")
        mutants.append(tuple(fields))
    if not mutants:
        sys.exit(f"term_mutants: {path} lists no mutant")
    return mutants


def run(name, text, replacement, test, out):
    """Build and run one copy; returns (name, verdict, detail)."""
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    rtl = folder / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    if text is not None:
        source = (rtl / TARGET).read_text()
        if source.count(text) != 1:
            return name, "error", f"text found {source.count(text)} times in rtl/{TARGET}"
        (rtl / TARGET).write_text(source.replace(text, replacement))
    design = json.loads((ROOT / "design.json").read_text())
    files = [str(rtl / Path(f).name) if f.startswith("rtl/") else str(ROOT / f) for f in design["files"]]
    bench = [str(ROOT / f) for f in design["bench"]["files"]]
    models = sorted(str(p) for p in (ROOT / "sram").glob("*.sv")) + sorted(str(p) for p in (ROOT / "sim").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "glc_tb",
               "-j", "4", "--output-groups", "4", "--output-split-cfuncs", "1000", "--Mdir", str(folder / "obj"), "-o", "bench", f"-I{ROOT / 'tb'}", f"-I{rtl}",
               *models, *files, *bench]
    try:
        build = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        return name, "error", f"build timed out after {BUILD_SECONDS} s"
    (folder / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        return name, "error", f"build failed (status {build.returncode}), see {folder / 'build.log'}"
    period = design["clocks"][0]["period_ns"]
    try:
        result = subprocess.run([str(folder / "obj" / "bench"), f"+test={test}", f"+period_ns={period}"],
                                cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired as timeout:
        log = (timeout.stdout or b"").decode(errors="replace") if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
        log += f"\nterm_mutants: run stopped after {RUN_SECONDS} s\n"
    (folder / "run.log").write_text(log)
    passed = "BENCH PASS" in log and "BENCH FAIL" not in log
    first = next((line for line in log.splitlines() if "ERROR" in line or "BENCH FAIL" in line), "no BENCH PASS")
    return name, "passed" if passed else "failed", first.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mutants", required=True, type=Path)
    parser.add_argument("--test", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("-j", type=int, default=2)
    args = parser.parse_args()
    if shutil.which("verilator") is None:
        sys.exit("term_mutants: FAIL verilator is not on PATH")
    mutants = read_mutants(args.mutants)
    args.out.mkdir(parents=True, exist_ok=True)

    lines = []
    ok = True
    name, verdict, detail = run("unmutated", None, None, args.test, args.out)
    lines.append(f"unmutated  {verdict}  {detail if verdict != 'passed' else 'BENCH PASS'}")
    if verdict != "passed":
        ok = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.j)) as pool:
        results = list(pool.map(lambda m: run(m[0], m[1], m[2], args.test, args.out), mutants))
    for (name, text, replacement), (_, verdict, detail) in zip(mutants, results):
        state = {"failed": "caught", "passed": "SURVIVED", "error": "ERROR"}[verdict]
        if state != "caught":
            ok = False
        lines.append(f"{name}  {state}  {detail}")
    caught = sum(1 for _, verdict, _ in results if verdict == "failed")
    lines.append(f"term_mutants: {caught} of {len(mutants)} mutants caught by +test={args.test}")
    lines.append(f"term_mutants: {'PASS' if ok else 'FAIL'}")
    report = "\n".join(lines) + "\n"
    (args.out / "term_mutants.rpt").write_text(report)
    sys.stdout.write(report)
    sys.exit(0 if ok else 1)


main()
