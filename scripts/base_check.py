"""The base layers against the released base: inputs, settings, tools and results.

Run with:
  python3 scripts/base_check.py check --manifest base/v2_2.manifest --results DIR \
      --setting NAME=VALUE ... --inputs FILE ...
  python3 scripts/base_check.py write --manifest base/v2_2.manifest --results DIR \
      --setting NAME=VALUE ... --inputs FILE ...

A stage's stamp hashes its inputs together with the checkout's paths, so stamps can't
be compared across checkouts. The manifest holds instead, for the base's build:
  input PATH SHA256     every file that a base stage reads (flow/flow.mk's stage
                        inputs), rtl/ among them
  setting NAME VALUE    the flow settings that the stamps hash (thread count,
                        excluded cells)
  tool NAME VERSION     openroad and yosys
  result FILE SHA256    the final database, netlist and GDS of the base: the
                        database as the DEF that OpenDB writes from it (its bytes
                        hold pin access data in an order that varies between
                        builds), the GDS with its library and structure dates set
                        to zero
'write' takes the inputs from the checkout, which must hold them as its commit does,
and the results from that checkout's build (the release run's). 'check' compares the
checkout and a build with the manifest, prints every difference and exits 1 on any; a
missing manifest, file, tool or entry is a difference.
"""

import argparse
import hashlib
import os
import struct
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ["6_final.odb", "6_final.v", "6_final.gds"]


def digest_bytes(data):
    return hashlib.sha256(data).hexdigest()


def digest_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def digest_gds(path):
    """SHA-256 of a GDS stream with the dates of BGNLIB and BGNSTR set to zero."""
    data = bytearray(Path(path).read_bytes())
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        if kind in (0x01, 0x05) and length == 28:
            data[position + 4:position + 28] = bytes(24)
        position += length
        if kind == 0x04:          # ENDLIB
            break
    return digest_bytes(bytes(data))


def digest_odb(path):
    """SHA-256 of the DEF that OpenDB writes from the database (scripts/eco_map.py).

    Two builds of the same inputs order the database's pin access data differently,
    so its bytes differ while its DEF, with every cell, net and wire, is equal."""
    code = ("import sys; sys.path.insert(0, %r); import odb; from eco_map import layout_digest; "
            "d = odb.dbDatabase.create(); odb.read_db(d, %r); print('digest', layout_digest(d.getChip().getBlock()))"
            % (str(ROOT / "scripts"), str(path)))
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as handle:
        handle.write(code)
        script = handle.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-python", "-exit", script],
                                capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"base_check: FAIL the DEF of {path} could not be written ({error})")
    finally:
        os.unlink(script)
    found = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("digest ")]
    if result.returncode != 0 or len(found) != 1:
        sys.exit(f"base_check: FAIL the DEF of {path} could not be written: {result.stdout[-300:]}{result.stderr[-300:]}")
    return found[0]


def result_digest(path):
    if path.suffix == ".gds":
        return digest_gds(path)
    if path.suffix == ".odb":
        return digest_odb(path)
    return digest_file(path)


def tool_versions():
    versions = {}
    for name, command in (("openroad", ["openroad", "-version"]), ("yosys", ["yosys", "-V"])):
        try:
            output = subprocess.run(command, capture_output=True, text=True, timeout=60).stdout.strip()
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"base_check: FAIL {name} did not report its version ({error})")
        versions[name] = output.splitlines()[-1].strip() if output else ""
        if not versions[name]:
            sys.exit(f"base_check: FAIL {name} printed no version")
    return versions


def relative(path):
    return str(Path(path).resolve().relative_to(ROOT))


def committed(paths):
    """The checkout's commit, after every path is found equal to it."""
    def git(*words):
        return subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True)
    head = git("rev-parse", "HEAD")
    if head.returncode != 0:
        sys.exit(f"base_check: FAIL {ROOT} is not a git checkout")
    for path in paths:
        if git("ls-files", "--error-unmatch", path).returncode != 0 or git("diff", "--quiet", "HEAD", "--", path).returncode != 0:
            sys.exit(f"base_check: FAIL {path} is not as commit {head.stdout.strip()} holds it; "
                     "the manifest is written from a committed checkout")
    return head.stdout.strip()


def entries(args):
    found = {}
    for path in sorted(set(relative(p) for p in args.inputs if "/stamps/" not in p)):
        found[("input", path)] = digest_file(ROOT / path) if (ROOT / path).is_file() else "missing"
    for setting in args.setting:
        name, _, value = setting.partition("=")
        found[("setting", name)] = value
    for name, version in tool_versions().items():
        found[("tool", name)] = version
    for name in RESULTS:
        path = Path(args.results) / name
        found[("result", name)] = result_digest(path) if path.is_file() else "missing"
    return found


def read_manifest(path):
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(" ", 2)
        if len(words) != 3:
            sys.exit(f"base_check: line {number} of {path} is not 'KIND NAME VALUE': {line}")
        found[(words[0], words[1])] = words[2]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("--manifest", required=True, type=Path)
    parser.add_argument("--results", required=True)
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--inputs", nargs="+", required=True)
    args = parser.parse_args()

    if args.action == "write":
        inputs = sorted(set(relative(p) for p in args.inputs if "/stamps/" not in p))
        commit = committed(inputs)
        found = entries(args)
        missing = [f"{kind} {name}" for (kind, name), value in found.items() if value == "missing"]
        if missing:
            sys.exit("base_check: FAIL missing: " + ", ".join(missing))
        lines = [f"# generated by make base-manifest (scripts/base_check.py write) from commit {commit}",
                 "# and its build; a metal-only change must find its base equal to these"]
        lines += [f"{kind} {name} {value}" for (kind, name), value in sorted(found.items())]
        args.manifest.parent.mkdir(parents=True, exist_ok=True)
        args.manifest.write_text("\n".join(lines) + "\n")
        print(f"base_check: {len(found)} entries written to {args.manifest}")
        return

    if not args.manifest.is_file():
        print(f"base_check: FAIL no manifest {args.manifest}; make base-manifest writes it from the release run")
        sys.exit(1)
    wanted = read_manifest(args.manifest)
    found = entries(args)
    differences = []
    for key in sorted(set(wanted) | set(found)):
        kind, name = key
        if key not in found:
            differences.append(f"{kind} {name}: in the manifest, not in this build's list")
        elif key not in wanted:
            differences.append(f"{kind} {name}: not in the manifest")
        elif found[key] != wanted[key]:
            differences.append(f"{kind} {name}: {found[key]}, the manifest has {wanted[key]}")
    counts = {kind: sum(1 for k, _ in wanted if k == kind) for kind in ("input", "setting", "tool", "result")}
    print("base_check: compared " + ", ".join(f"{count} {kind}s" for kind, count in counts.items())
          + f" with {args.manifest.name}")
    for line in differences:
        print(f"base_check: DIFFERS {line}")
    print(f"base_check: {'FAIL' if differences else 'PASS'} base layers "
          + ("differ from " if differences else "equal ") + args.manifest.name)
    sys.exit(1 if differences else 0)


main()
