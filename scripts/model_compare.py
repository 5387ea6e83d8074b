"""Compare the port figures of the timing model with the block's own timing.

Run with: python3 scripts/model_compare.py --figures DIR [--corners slow fast] [--report FILE]
DIR holds block_signoff_CORNER.txt, block_characterized_CORNER.txt and
model_CORNER.txt from scripts/model_check.tcl. Exit status 0 when the table is
made, 1 when the model lacks a figure that the block has, 2 when an input is
missing or has a line that cannot be read.
"""

import argparse
import os
import re
import sys

VIEWS = ("signoff", "characterized", "model")
CHECKS = ("setup", "hold", "clock_to_output", "output_hold")

# worst figure of a group: the latest constraint or arrival, the earliest for output hold
WORST = {"setup": max, "hold": max, "clock_to_output": max, "output_hold": min}

LINE = re.compile(r"^(?:view (\S+) (\S+)|clock (\S+) ([-0-9.]+)|load ([-0-9.]+)|"
                  r"figure (\S+) (setup|hold|clock_to_output|output_hold) (\S+) ([-0-9.]+)|end (\d+))$")

GROUPS = (
    ("req", r"^req_"), ("tri", r"^tri_"), ("fill", r"^fill_"), ("miss", r"^miss_"),
    ("ring", r"^ring_"), ("scan", r"^(scan_|test_mode)"), ("reset", r"^core_rst_n$"),
)


class InputError(Exception):
    pass


def group_of(port):
    for name, pattern in GROUPS:
        if re.search(pattern, port):
            return name
    raise InputError(f"port {port} belongs to no interface group")


def read_figures(path, view, corner):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    figures = {}
    ended = None
    header = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            line = text.rstrip("\n")
            match = LINE.match(line)
            if match is None:
                raise InputError(f"{path} line {number} cannot be read: {line!r}")
            if ended is not None:
                raise InputError(f"{path} line {number} follows the end line")
            if match.group(1):
                header = (match.group(1), match.group(2))
            elif match.group(6):
                key = (match.group(6), match.group(7))
                if key in figures:
                    raise InputError(f"{path} line {number} repeats {key[0]} {key[1]}")
                figures[key] = (match.group(8), float(match.group(9)))
            elif match.group(10):
                ended = int(match.group(10))
    if header != (view, corner):
        raise InputError(f"{path} is not the {view} view at {corner} (header {header})")
    if ended is None:
        raise InputError(f"{path} has no end line, the session stopped early")
    if ended != len(figures):
        raise InputError(f"{path} ends with {ended} figures but holds {len(figures)}")
    if not figures:
        raise InputError(f"{path} holds no figures")
    return figures


def compare(directory, corner):
    tables = {view: read_figures(os.path.join(directory, f"{'model' if view == 'model' else 'block_' + view}_{corner}.txt"),
                                 view, corner) for view in VIEWS}
    block = tables["signoff"]
    missing = sorted(key for key in block if key not in tables["model"] or key not in tables["characterized"])
    extra = sorted(key for key in tables["model"] if key not in block)
    rows = []
    for group, _ in GROUPS:
        for check in CHECKS:
            keys = [key for key in block if key[1] == check and group_of(key[0]) == group and key not in missing]
            if not keys:
                continue
            worst = {view: WORST[check](tables[view][key][1] for key in keys) for view in VIEWS}
            spread = max(keys, key=lambda k: abs(tables["model"][k][1] - tables["characterized"][k][1]))
            rows.append((corner, group, check, len(keys), worst["signoff"], worst["characterized"], worst["model"],
                         worst["model"] - worst["signoff"],
                         tables["model"][spread][1] - tables["characterized"][spread][1], spread[0]))
    return rows, missing, extra


def main():
    parser = argparse.ArgumentParser(description="timing model against the block")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--report")
    arguments = parser.parse_args()
    rows = []
    missing = []
    extra = []
    try:
        for corner in arguments.corners:
            corner_rows, corner_missing, corner_extra = compare(arguments.figures, corner)
            rows += corner_rows
            missing += [(corner, key) for key in corner_missing]
            extra += [(corner, key) for key in corner_extra]
    except InputError as error:
        print(f"model_compare: ERROR {error}", file=sys.stderr)
        return 2

    head = ("corner", "ports", "check", "n", "sign-off", "as written", "model", "model-signoff", "largest port diff")
    lines = ["figures in ps: setup and hold are constraints at the pin against the clock edge at the clock port,",
             "clock_to_output and output_hold the latest and earliest output arrival after that edge (4 fF load);",
             "sign-off is the block as sign-off times it, as written the block as the model is written",
             "(no driving cells, no derates), model the Liberty model in a wrapper",
             "",
             f"{head[0]:7s} {head[1]:6s} {head[2]:16s} {head[3]:>4s} {head[4]:>9s} {head[5]:>10s} {head[6]:>9s} "
             f"{head[7]:>13s}  {head[8]}"]
    for corner, group, check, count, signoff, written, model, difference, spread, port in rows:
        lines.append(f"{corner:7s} {group:6s} {check:16s} {count:4d} {signoff:9.1f} {written:10.1f} {model:9.1f} "
                     f"{difference:13.1f}  {spread:+.1f} at {port}")
    for corner, (port, check) in missing:
        lines.append(f"missing in the model: {corner} {port} {check}")
    for corner, (port, check) in extra[:20]:
        lines.append(f"only in the model: {corner} {port} {check}")
    if len(extra) > 20:
        lines.append(f"only in the model: {len(extra) - 20} more")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(text)
    if missing:
        print(f"model_compare: FAIL the model lacks {len(missing)} figures of the block")
        return 1
    print(f"model_compare: {len(rows)} rows at {', '.join(arguments.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
