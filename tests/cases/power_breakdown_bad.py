"""Bad copies of a sign-off folder for the power breakdown, each of which must fail."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "power_breakdown.py")

# case, what the failure must say
CASES = (
    ("missing", "instances.tsv is missing"),
    ("half", "from power_mw"),
)


def linked_copy(source, target):
    os.makedirs(os.path.join(target, "power"))
    for entry in os.listdir(source):
        if entry != "power":
            os.symlink(os.path.join(source, entry), os.path.join(target, entry))
    for entry in os.listdir(os.path.join(source, "power")):
        if entry != "instances.tsv":
            os.symlink(os.path.join(source, "power", entry), os.path.join(target, "power", entry))


def main():
    parser = argparse.ArgumentParser(description="bad copies of a sign-off folder for the power breakdown")
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    source = os.path.abspath(arguments.power_dir)
    table = os.path.join(source, "power", "instances.tsv")
    if not os.path.isfile(table):
        print(f"power-breakdown-cases: FAIL {table} is missing, so no bad copy can be made")
        return 1
    shutil.rmtree(arguments.out, ignore_errors=True)

    for case, _ in CASES:
        linked_copy(source, os.path.join(arguments.out, case))
    with open(table) as handle:
        lines = handle.readlines()
    # Every other row is kept, since the table ends in fill cells of no power and
    # its first half alone holds the whole total.
    with open(os.path.join(arguments.out, "half", "power", "instances.tsv"), "w") as handle:
        handle.writelines(lines[:1] + lines[1::2])

    status = 0
    for case, message in CASES:
        folder = os.path.join(arguments.out, case)
        result = subprocess.run([sys.executable, SCRIPT, "--power-dir", folder, "--out", os.path.join(folder, "out")],
                                capture_output=True, text=True, timeout=600)
        with open(folder + ".log", "w") as log:
            log.write(result.stdout + result.stderr)
        failures = [line for line in result.stdout.splitlines() if line.startswith("power_breakdown: FAIL")]
        if result.returncode == 1 and any(message in line for line in failures):
            print(f"power-breakdown-cases: {case} failed as it must: {failures[0]}")
        else:
            print(f"power-breakdown-cases: {case} gave exit {result.returncode} without \"{message}\" "
                  f"(log {folder}.log)")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
