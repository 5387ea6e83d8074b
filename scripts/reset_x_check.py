#!/usr/bin/env python3
"""Four-state reset check of glc in Icarus, on the RTL and optionally on a netlist.

Exit status 0 means that no control output was X or Z once the reset had acted.
"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PASS_LINE = "RESET X CHECK PASS"


def cell_models(netlist_text, out_dir, start=None):
    """Kit cell models for every threshold flavour the netlist uses.

    The platform ships behavioural models of the RVT cells only. The LVT and
    SLVT cells share their function, so their models are written from the RVT
    files with the cell names changed. With a start of 0 or 1 every flop and
    latch primitive begins at that value instead of X.
    """
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = Path(flow_home) / "platforms" / "asap7"
    model_dir = None
    for candidate in (platform / "work_around_yosys", platform / "verilog" / "stdcell"):
        if candidate.is_dir() and list(candidate.glob("*RVT*.v")):
            model_dir = candidate
            break
    if model_dir is None:
        raise RuntimeError(f"no ASAP7 cell models under {platform}")

    # dff.v repeats the flops of the sequential file for Verilator, which has no UDPs
    sources = sorted(path for path in model_dir.glob("*.v") if path.name != "dff.v")
    flavours = sorted(set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", netlist_text)) | {"R"})
    models = []
    for flavour in flavours:
        for source in sources:
            if flavour == "R" and start is None:
                models.append(source)
                continue
            text = source.read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            if start is not None:
                text = re.sub(r"(primitive (?!\w*_err\b)\w+ \(q,.*?)(\n\s*table)", rf"\1\n\tinitial q = 1'b{start};\2", text,
                              flags=re.S)
            target = out_dir / f"{source.stem}_{flavour}{'' if start is None else '_start' + start}.v"
            target.write_text(text)
            models.append(target)
    return models


def simulate(name, sources, out_dir, plusargs, timeout):
    binary = out_dir / f"{name}.vvp"
    compile_command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(binary), "-s", "reset_x_tb"]
    compile_command += [str(source) for source in sources]
    started = time.monotonic()
    result = subprocess.run(compile_command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    (out_dir / f"{name}.compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        print(f"{name}: iverilog failed, see {out_dir / (name + '.compile.log')}")
        print("\n".join((result.stdout + result.stderr).splitlines()[-10:]))
        return False
    compiled = time.monotonic()

    result = subprocess.run(["vvp", "-n", str(binary)] + plusargs, cwd=ROOT, capture_output=True, text=True,
                            timeout=timeout)
    log = result.stdout + result.stderr
    (out_dir / f"{name}.log").write_text(log)
    finished = time.monotonic()
    for line in log.splitlines():
        if line.startswith(("X ", "note:", "RESET X CHECK")):
            print(f"{name}: {line}")
    passed = result.returncode == 0 and any(line.strip() == PASS_LINE for line in log.splitlines())
    print(f"{name}: {'pass' if passed else 'FAIL'} (compile {compiled - started:.1f} s, simulation {finished - compiled:.1f} s)")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, help="gate-level netlist of glc to check as well")
    parser.add_argument("--root", type=Path, default=ROOT, help="checkout whose rtl/, sram/ and sim/ are simulated")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "reset_x", help="folder for builds and logs")
    parser.add_argument("--idle-cycles", type=int, default=400, help="core cycles checked after the release")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each tool run")
    args = parser.parse_args()

    root = args.root.resolve()
    testbench = ROOT / "tests" / "reset_x_tb.sv"
    args.out.mkdir(parents=True, exist_ok=True)
    plusargs = [f"+idle_cycles={args.idle_cycles}"]
    passed = True

    try:
        rtl = sorted((root / "rtl").glob("*.sv")) + sorted((root / "sram").glob("*.sv")) + sorted((root / "sim").glob("*.sv"))
        if not any(path.name == "glc.sv" for path in rtl):
            raise RuntimeError(f"no rtl/glc.sv under {root}")
        passed &= simulate("rtl", [testbench] + rtl, args.out, plusargs, args.timeout)

        if args.netlist is not None:
            if not args.netlist.is_file():
                raise RuntimeError(f"netlist {args.netlist} not found")
            netlist_text = args.netlist.read_text()
            models = cell_models(netlist_text, args.out)
            macros = sorted((root / "sram").glob("*.sv"))
            netlist_passed = simulate("netlist", [testbench, args.netlist.resolve()] + macros + models, args.out,
                                      plusargs, args.timeout)

            # Gate models spread X through reconvergent logic that the RTL resolves. Known starts
            # show whether the unknown comes from that or from a real dependence on power-up state.
            if not netlist_passed:
                known = []
                for start in ("0", "1"):
                    models = cell_models(netlist_text, args.out, start)
                    known.append(simulate(f"netlist_start{start}", [testbench, args.netlist.resolve()] + macros + models,
                                          args.out, plusargs, args.timeout))
                if all(known):
                    print("netlist: from all-0 and all-1 starts every control output is known, so the X comes through "
                          "gate logic that the RTL resolves, from registers without reset")
                else:
                    print("netlist: a control output stays unknown from a known start as well")
            passed &= netlist_passed
    except (RuntimeError, OSError, subprocess.SubprocessError) as error:
        print(f"reset X check could not run: {error}")
        return 1

    print("reset X check " + ("passed" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
