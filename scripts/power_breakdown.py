"""Power breakdown of a routed layout from the inputs of a sign-off folder's power check.

Exit status 0 when the report is written, 1 when an input is missing or can't
be read, when the analysis fails, or when a total lies more than 1% from the
folder's power_mw.
"""

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
AGREEMENT = 0.01
TIMEOUT_S = 3600

UNITS = (
    ("encoded_store", "encoded store"),
    ("lookup", "lookup"),
    ("decoder", "decoder and lanes"),
    ("vertex_store", "vertex store"),
    ("assembly", "assembly"),
    ("ring_node", "ring node"),
)
CLOCK_TREE = "clock tree"
SPARES = "spares and fill"
OTHER = "other"
ROWS = [label for _, label in UNITS] + [CLOCK_TREE, SPARES, OTHER]
LOADS = ("register", "macro", "gate", "buffer")

HEADERS = {
    "cells.tsv": "instance cell kind internal_w switching_w leakage_w clock_internal_w",
    "sinks.tsv": "instance kind source leaf_driver gate clock_rate output_rate output_duty enable_duty",
    "gates.tsv": "gate cell enable_rate enable_duty clock_rate gated_rate",
    "clock_nets.tsv": "net driver driver_cell source level register_pins macro_pins gate_pins buffer_pins "
                      "register_cap_f macro_cap_f gate_cap_f buffer_cap_f pin_cap_f wire_cap_f wire_um",
}


class Failure(Exception):
    pass


def fail_unless(condition, message):
    if not condition:
        raise Failure(message)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    fail_unless(math.isfinite(value), f"{where}: '{text}' is not finite")
    return value


def read_table(path, header):
    fail_unless(os.path.isfile(path), f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().split("\n")
    fail_unless(lines[0] == header, f"{path}: the first line is not the expected header")
    if lines[-1] == "":
        lines.pop()
    width = header.count("\t") + 1
    rows = []
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        fail_unless(len(fields) == width, f"{path} line {index}: {len(fields)} fields, {width} expected")
        rows.append((f"{os.path.basename(path)} line {index}", fields))
    fail_unless(rows, f"{path} holds no rows")
    return rows


def locked_figures(limits_path):
    fail_unless(os.path.isfile(limits_path), f"{limits_path} is missing")
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    figures = limits.get("power", {}).get("macro_mw")
    fail_unless(isinstance(figures, dict) and figures, f"{limits_path} has no [power.macro_mw] table")
    return {name: float(value) for name, value in figures.items()}


# the check's own figures
def check_folder(power_dir, figures):
    report_path = os.path.join(power_dir, "report.json")
    fail_unless(os.path.isfile(report_path), f"{report_path} is missing")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        power_mw = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{report_path} gives no power_mw ({error})")

    table_path = os.path.join(power_dir, "power", "instances.tsv")
    rows = read_table(table_path, "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w")
    total_w = 0.0
    locked_mw = 0.0
    names = set()
    for where, (name, cell, *values) in rows:
        internal, switching, leakage, total = (number(value, where) for value in values)
        fail_unless(abs(internal + switching + leakage - total) <= 1e-6 * abs(total) + 1e-15,
                    f"{where}: the parts do not add up to the total")
        total_w += total
        names.add(name)
        if cell.startswith("fakeram"):
            fail_unless(cell in figures, f"{where}: macro {cell} has no locked figure")
            locked_mw += figures[cell]
    return {
        "report": report,
        "power_mw": power_mw,
        "table_mw": total_w * 1e3 + locked_mw,
        "locked_mw": locked_mw,
        "figures": figures,
        "instances": names,
        "table_path": table_path,
    }


def run_analysis(power_dir, data_dir, threads, log_path):
    for name in list(HEADERS) + ["signal_nets.tsv"]:
        if os.path.exists(os.path.join(data_dir, name)):
            os.remove(os.path.join(data_dir, name))
    environment = dict(os.environ, GLC_POWER_DIR=power_dir, GLC_BREAKDOWN_DATA=data_dir)
    command = ["openroad", "-no_splash", "-threads", str(threads), "-exit",
               os.path.join(ROOT, "scripts", "power_breakdown.tcl")]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except FileNotFoundError:
        raise Failure("openroad is not on the path")
    except subprocess.TimeoutExpired:
        raise Failure(f"the analysis ran past {TIMEOUT_S} s (log {log_path})")
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith("power_breakdown: FAIL") or line.startswith("Error"):
            print(line)
    fail_unless(status == 0, f"the analysis stopped with status {status} (log {log_path})")
    fail_unless("power_breakdown: data written" in text, f"the analysis did not finish (log {log_path})")


def load_data(data_dir):
    tables = {name: read_table(os.path.join(data_dir, name), header.replace(" ", "\t"))
              for name, header in HEADERS.items()}
    cells = {}
    for where, (name, cell, kind, internal, switching, leakage, clock_part) in tables["cells.tsv"]:
        fail_unless(kind in ("register", "macro", "gate", "clock", "logic", "fill"), f"{where}: unknown kind {kind}")
        cells[name] = {
            "cell": cell,
            "kind": kind,
            "internal": number(internal, where) * 1e3,
            "switching": number(switching, where) * 1e3,
            "leakage": number(leakage, where) * 1e3,
            "clock": number(clock_part, where) * 1e3 if clock_part else 0.0,
        }
    sinks = {}
    for where, (name, kind, source, _, gate, clock_rate, output_rate, _, enable_duty) in tables["sinks.tsv"]:
        sinks[name] = {"kind": kind, "source": source, "gate": gate,
                       "clock_rate": number(clock_rate, where), "output_rate": number(output_rate, where),
                       "enable": number(enable_duty, where) if enable_duty else None}
    gates = {}
    for where, (name, _, _, enable_duty, clock_rate, gated_rate) in tables["gates.tsv"]:
        gates[name] = {"enable": number(enable_duty, where),
                       "clock_rate": number(clock_rate, where), "gated_rate": number(gated_rate, where)}
    nets = []
    for where, fields in tables["clock_nets.tsv"]:
        values = [number(value, where) for value in fields[4:]]
        net = {"net": fields[0], "driver": fields[1], "cell": fields[2], "source": fields[3], "level": int(values[0])}
        for index, load in enumerate(LOADS):
            net[load + "_pins"] = int(values[1 + index])
            net[load + "_ff"] = values[5 + index] * 1e15
        net["pin_ff"], net["wire_ff"], net["wire_um"] = values[9] * 1e15, values[10] * 1e15, values[11]
        fail_unless(net["driver"].startswith("port:") or net["driver"] in cells,
                    f"{where}: driver {net['driver']} is not a cell")
        nets.append(net)
    return cells, sinks, gates, nets


def name_unit(name):
    for prefix, label in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "_"):
            return label
    return None


# cones as bit sets of the endpoints they reach
def cone_masks(nodes, neighbours, endpoint_bit):
    masks = {}
    for start in nodes:
        if start in masks:
            continue
        gathered = {start: 0}
        stack = [(start, iter(neighbours.get(start, ())))]
        while stack:
            node, pending = stack[-1]
            descended = False
            for other in pending:
                if other in endpoint_bit:
                    gathered[node] |= endpoint_bit[other]
                elif other in masks:
                    gathered[node] |= masks[other]
                elif other in nodes and other not in gathered:
                    gathered[other] = 0
                    stack.append((other, iter(neighbours.get(other, ()))))
                    descended = True
                    break
            if not descended:
                stack.pop()
                masks[node] = gathered.pop(node)
                if stack:
                    gathered[stack[-1][0]] |= masks[node]
    return masks


def majority(mask, unit_masks):
    best = max(((mask & unit_mask).bit_count(), -order, label)
               for order, (label, unit_mask) in enumerate(unit_masks.items()))
    return best[2] if best[0] > 0 else None


def attribute(cells, data_dir):
    units = {}
    logic = {name for name, cell in cells.items() if cell["kind"] == "logic"}
    unnamed = set()
    for name, cell in cells.items():
        if cell["kind"] in ("clock", "gate"):
            units[name] = CLOCK_TREE
        elif cell["kind"] == "fill" or name.startswith("spare_"):
            units[name] = SPARES
        elif name_unit(name):
            units[name] = name_unit(name)
        elif cell["kind"] in ("register", "macro"):
            units[name] = OTHER
        else:
            unnamed.add(name)

    endpoint_units = {name: name_unit(name) or OTHER for name, cell in cells.items()
                      if cell["kind"] in ("register", "macro", "gate") and not name.startswith("spare_")}
    endpoint_bit = {name: 1 << index for index, name in enumerate(sorted(endpoint_units))}
    unit_masks = collections.OrderedDict((label, 0) for label in ROWS)
    for name, label in endpoint_units.items():
        unit_masks[label] |= endpoint_bit[name]

    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    path = os.path.join(data_dir, "signal_nets.tsv")
    fail_unless(os.path.isfile(path), f"{path} is missing")
    with open(path) as handle:
        for index, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            fail_unless(len(fields) == 2, f"{path} line {index}: {len(fields)} fields, 2 expected")
            loads = fields[1].split()
            for driver in fields[0].split():
                fanout[driver].extend(loads)
                for load in loads:
                    fanin[load].append(driver)

    forward = cone_masks(logic, fanout, endpoint_bit)
    backward = cone_masks(logic, fanin, endpoint_bit)
    rules = collections.Counter()
    for name in unnamed:
        label = majority(forward[name], unit_masks)
        if label:
            rules["fan-out"] += 1
        else:
            label = majority(backward[name], unit_masks)
            rules["fan-in" if label else "neither"] += 1
        units[name] = label or OTHER
    return units, rules


def table(headers, rows):
    text = [[str(item) for item in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    return ["  ".join(item.ljust(widths[0]) if column == 0 else item.rjust(widths[column])
                      for column, item in enumerate(row)).rstrip() for row in text]


def mw(value):
    return f"{value:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%"


def dynamic(cell):
    return cell["internal"] + cell["switching"]


def register_group(name):
    return re.sub(r"\[\d+\]$", "", name.split("$")[0])


def has_enable(name):
    return re.search(r"\$_[A-Z]*FF[A-Z]*E_", name) is not None


# the name that the clock tree script gives a gate's clones
def clock_name(name):
    return name.replace("[", "_").replace("]", "").replace(".", "_").replace("/", "_")


def total_section(check, total):
    power_mw = check["power_mw"]
    rows = [
        ["power_mw of report.json", mw(power_mw), ""],
        ["instances.tsv and locked figures", mw(check["table_mw"]),
         f"{100.0 * (check['table_mw'] - power_mw) / power_mw:+.4f}%"],
        ["this analysis and locked figures", mw(total), f"{100.0 * (total - power_mw) / power_mw:+.4f}%"],
    ]
    return ["total"] + table(["figure", "mW", "off"], rows) + \
        [f"Both must lie within {100 * AGREEMENT:.0f}% of power_mw.", ""]


def class_section(check, cells, total):
    classes = collections.OrderedDict((label, [0.0, 0.0, 0.0]) for label in (
        "clock network, buffers and their nets", "clock network, clock gates and their nets",
        "register clock pins", "register internal and data", "combinational logic", "standard-cell leakage",
        "macros, locked figures", "macros, Liberty clock pin", "macros, other pins", "macros, leakage"))

    def add(label, internal=0.0, switching=0.0, other=0.0):
        classes[label][0] += internal
        classes[label][1] += switching
        classes[label][2] += other

    for cell in cells.values():
        kind = cell["kind"]
        if kind == "macro":
            add("macros, Liberty clock pin", cell["clock"])
            add("macros, other pins", cell["internal"] - cell["clock"], cell["switching"])
            add("macros, leakage", other=cell["leakage"])
            continue
        add("standard-cell leakage", other=cell["leakage"])
        if kind == "clock":
            add("clock network, buffers and their nets", cell["internal"], cell["switching"])
        elif kind == "gate":
            add("clock network, clock gates and their nets", cell["internal"], cell["switching"])
        elif kind == "register":
            add("register clock pins", cell["clock"])
            add("register internal and data", cell["internal"] - cell["clock"], cell["switching"])
        else:
            add("combinational logic", cell["internal"], cell["switching"])
    add("macros, locked figures", other=check["locked_mw"])
    class_sum = sum(sum(entry) for entry in classes.values())
    fail_unless(abs(class_sum - total) <= 1e-6 * total, f"the classes add up to {class_sum} mW, not {total} mW")

    rows = [[label, mw(i), mw(s), mw(o), mw(i + s + o), share(i + s + o, total)]
            for label, (i, s, o) in classes.items()]
    rows.append(["total"] + [mw(sum(entry[column] for entry in classes.values())) for column in range(3)] +
                [mw(total), "100.0%"])
    macros = sum(sum(entry) for label, entry in classes.items() if label.startswith("macros"))
    macro_cells = collections.Counter(cell["cell"] for cell in cells.values() if cell["kind"] == "macro")
    return ["by class (mW)"] + \
        table(["class", "internal", "switching", "leakage or fixed", "total", "share"], rows) + [
        f"standard cells {mw(total - macros)} mW, macros {mw(macros)} mW",
        "locked figures: " + ", ".join(f"{count} {name} at {check['figures'][name]} mW"
                                       for name, count in sorted(macro_cells.items())),
        "Register clock pins are the registers' internal power found again with every pin but the clock held still.",
        "The macros' Liberty clock pin is found the same way.",
        ""]


def macro_section(check, cells, sinks):
    rows = []
    totals = [0.0, 0.0, 0.0]
    for name in sorted(name for name, cell in cells.items() if cell["kind"] == "macro"):
        cell = cells[name]
        enable = sinks[name]["enable"]
        idle = cell["clock"] * (1.0 - enable) if enable is not None else 0.0
        locked = check["figures"][cell["cell"]]
        rows.append([name, cell["cell"], f"{enable:.3f}" if enable is not None else "-", mw(cell["clock"]), mw(idle),
                     mw(locked)])
        totals = [totals[0] + cell["clock"], totals[1] + idle, totals[2] + locked]
    rows.append(["total", "", ""] + [mw(value) for value in totals])
    return ["macros (the Liberty clock pin charge comes on every clock edge whatever ce_in, and idle is that power",
            "on the cycles with ce_in low)"] + \
        table(["macro", "cell", "ce_in duty", "Liberty clock pin mW", "idle mW", "locked mW"], rows) + [""]


def unit_section(check, cells, units, rules, total):
    rows = collections.OrderedDict((label, [0.0] * 6) for label in ROWS)
    counts = collections.OrderedDict((label, collections.Counter()) for label in ROWS)
    for name, cell in cells.items():
        entry = rows[units[name]]
        kind = cell["kind"]
        counts[units[name]][kind] += 1
        if kind == "register":
            entry[0] += cell["clock"]
            entry[1] += dynamic(cell) - cell["clock"]
        elif kind == "macro":
            entry[4] += dynamic(cell) + check["figures"][cell["cell"]]
        elif kind in ("clock", "gate"):
            entry[3] += dynamic(cell)
        else:
            entry[2] += dynamic(cell)
        entry[5] += cell["leakage"]
    lines = [[label, counts[label]["register"], counts[label]["logic"] + counts[label]["clock"] + counts[label]["gate"],
              counts[label]["macro"]] + [mw(value) for value in entry] + [mw(sum(entry)), share(sum(entry), total)]
             for label, entry in rows.items()]
    return ["by unit (mW, a macro's column holds its Liberty power and its locked figure)"] + \
        table(["unit", "registers", "cells", "macros", "reg clock pins", "reg other", "logic", "clock",
               "macros", "leakage", "total", "share"], lines) + [
        "Registers, macros and clock gates take the unit of their name, and clock gates and their clones are counted",
        "in the clock tree. Any other cell whose name has no unit takes the unit that holds most of the registers,",
        "macros and clock gates in its output's fan-out cone, else most of those in its fan-in cone, else other.",
        "Cones end at registers, macros, clock gates and ports. Spare cells, fill and taps go by name.",
        f"cells placed by fan-out cone {rules['fan-out']}, by fan-in cone {rules['fan-in']}, "
        f"by neither {rules['neither']}",
        ""]


def gate_rows(cells, sinks, gates):
    originals = {clock_name(name): name for name in gates if "_clone_" not in name}
    owner = {name: originals.get(name.rsplit("_clone_", 1)[0], name) if "_clone_" in name else name
             for name in gates}
    behind = collections.defaultdict(list)
    for name, sink in sinks.items():
        if sink["kind"] == "register" and sink["gate"]:
            fail_unless(sink["gate"] in owner, f"register {name} sits behind {sink['gate']}, which is no clock gate")
            behind[owner[sink["gate"]]].append(name)
    rows = collections.OrderedDict()
    for name in sorted(set(owner.values())):
        copies = [gate for gate, base in owner.items() if base == name]
        gate = gates[name]
        rows[name.removesuffix(".gate_cell")] = {
            "clones": len(copies) - 1,
            "registers": len(behind.get(name, [])),
            "enable": gate["enable"],
            "pulses": gate["gated_rate"] / gate["clock_rate"] if gate["clock_rate"] else 0.0,
            "gate_mw": sum(dynamic(cells[copy]) for copy in copies),
            "pins_mw": sum(cells[member]["clock"] for member in behind.get(name, [])),
        }
    return rows


def gating_section(cells, sinks, per_gate):
    registers = {name: sink for name, sink in sinks.items() if sink["kind"] == "register"}
    clocked = [name for name, sink in registers.items() if sink["source"]]
    rows = []
    for source in sorted({registers[name]["source"] for name in clocked}):
        domain = [name for name in clocked if registers[name]["source"] == source]
        gated = [name for name in domain if registers[name]["gate"]]
        free = [name for name in domain if not registers[name]["gate"]]
        rows.append([source, len(domain), len(gated), len(free), mw(sum(cells[name]["clock"] for name in gated)),
                     mw(sum(cells[name]["clock"] for name in free))])
    unclocked = [name for name in registers if not registers[name]["source"]]
    rows.append(["none", len(unclocked), "", "", "", ""])
    lines = ["clock gating"] + table(["clock", "registers", "behind a gate", "free", "gated clock pins mW",
                                      "free clock pins mW"], rows)
    lines.append(f"{sum(name.startswith('spare_') for name in unclocked)} of the registers without a clock "
                 f"are spare flops")
    lines.append("")

    families = collections.OrderedDict()
    for name, row in per_gate.items():
        families.setdefault(re.sub(r"\[\d+\]", "[*]", name), []).append(row)
    rows = []
    ranked = sorted(families.items(), key=lambda item: -sum(row["gate_mw"] + row["pins_mw"] for row in item[1]))
    for family, members in ranked:
        enables = [row["enable"] for row in members]
        rows.append([family, len(members), sum(row["clones"] for row in members),
                     sum(row["registers"] for row in members), f"{sum(enables) / len(enables):.3f}",
                     f"{min(enables):.3f}-{max(enables):.3f}",
                     f"{sum(row['pulses'] for row in members) / len(members):.3f}",
                     mw(sum(row["gate_mw"] for row in members)), mw(sum(row["pins_mw"] for row in members))])
    lines.append("clock gates by family (a gate counts once with its clones, enabled is the duty of ENA, and pulses")
    lines.append("is the gated clock's toggle rate over its clock's)")
    lines += table(["gate", "gates", "clones", "registers", "enabled mean", "range", "pulses mean",
                    "gate cells mW", "register clock pins mW"], rows)
    lines.append("")

    groups = collections.defaultdict(list)
    for name in clocked:
        if not registers[name]["gate"]:
            groups[(registers[name]["source"], register_group(name))].append(name)
    summary = []
    for (source, group), members in groups.items():
        changes = sum(registers[name]["output_rate"] / (registers[name]["clock_rate"] / 2) for name in members
                      if registers[name]["clock_rate"] > 0) / len(members)
        pins = sum(cells[name]["clock"] for name in members)
        summary.append((pins * max(0.0, 1.0 - changes), pins, changes, group, source, members))
    summary.sort(key=lambda item: (-item[0], item[3]))
    rows = [[group, source, len(members), f"{sum(has_enable(name) for name in members)}/{len(members)}", mw(pins),
             f"{changes:.3f}", mw(idle)] for idle, pins, changes, group, source, members in summary[:20]]
    lines.append("free registers by clock pin power on cycles that change nothing (a group is a name without its bit")
    lines.append("index, RTL enable counts the registers that synthesis built with an enable, changes is the output's")
    lines.append("toggle rate over the clock's cycle rate, averaged, and idle is the clock pin power times one less")
    lines.append("that share)")
    lines += table(["group", "clock", "registers", "RTL enable", "clock pins mW", "changes per cycle",
                    "idle mW"], rows)
    lines.append(f"{len(groups)} groups of {sum(len(item[5]) for item in summary)} free registers, "
                 f"{sum(len(item[5]) for item in summary[:20])} of them in the rows above")
    lines.append("")
    return lines


def tree_section(cells, gates, nets):
    lines = ["leaf drivers (cells driving register or macro clock pins)"]
    by_cell = collections.defaultdict(list)
    for net in nets:
        if net["register_pins"] + net["macro_pins"] > 0:
            by_cell[(net["source"], net["cell"])].append(net)
    rows = []
    for (source, cell), members in sorted(by_cell.items(), key=lambda item: (item[0][0], -len(item[1]), item[0][1])):
        count = len(members)
        rows.append([cell, source, count, f"{sum(n['register_pins'] + n['macro_pins'] for n in members) / count:.1f}",
                     f"{sum(n['pin_ff'] + n['wire_ff'] for n in members) / count:.2f}",
                     f"{sum(n['wire_ff'] for n in members) / count:.2f}",
                     f"{sum(n['wire_um'] for n in members) / count:.1f}",
                     mw(sum(dynamic(cells[n['driver']]) for n in members))])
    lines += table(["cell", "clock", "count", "mean sinks", "mean load fF", "mean wire fF", "mean wire um",
                    "power mW"], rows)
    lines.append("")

    lines.append("clock nets by level from the port (drivers' power holds their nets' switching)")
    levels = collections.defaultdict(list)
    for net in nets:
        levels[(net["source"], net["level"])].append(net)
    rows = []
    for (source, level), members in sorted(levels.items()):
        drivers = collections.Counter(net["cell"].replace("_ASAP7_75t", "") for net in members)
        names = ", ".join(f"{count} {cell}" for cell, count in drivers.most_common(4))
        rows.append([source, level, len(members), names, f"{sum(n['wire_um'] for n in members):.1f}",
                     f"{sum(n['wire_ff'] for n in members):.1f}", f"{sum(n['pin_ff'] for n in members):.1f}",
                     mw(sum(dynamic(cells[n['driver']]) for n in members if n["driver"] in cells))])
    rows.append(["total", "", len(nets), "", f"{sum(n['wire_um'] for n in nets):.1f}",
                 f"{sum(n['wire_ff'] for n in nets):.1f}", f"{sum(n['pin_ff'] for n in nets):.1f}",
                 mw(sum(dynamic(cells[n['driver']]) for n in nets if n["driver"] in cells))])
    lines += table(["clock", "level", "nets", "drivers", "wire um", "wire fF", "pin fF", "drivers mW"], rows)
    lines.append("Wire length is the routed length in the database and capacitance is the timer's from the "
                 "extracted parasitics.")
    lines.append("")

    # switching of each net shared out by capacitance
    charged = collections.OrderedDict((label, [0.0, 0.0]) for label in ("wire",) + LOADS)
    for net in nets:
        load = net["pin_ff"] + net["wire_ff"]
        switching = cells[net["driver"]]["switching"] if net["driver"] in cells else 0.0
        for label in charged:
            part = net[label + "_ff"]
            charged[label][0] += part
            charged[label][1] += switching * part / load if load > 0 else 0.0
    names = {"wire": "wire", "register": "register clock pins", "macro": "macro clock pins",
             "gate": "clock gate clock pins", "buffer": "buffer inputs"}
    rows = [[names[label], f"{cap:.1f}", mw(power)] for label, (cap, power) in charged.items()]
    rows.append(["total", f"{sum(c for c, _ in charged.values()):.1f}", mw(sum(p for _, p in charged.values()))])
    lines.append("clock nets' switching by what it charges (each net's share by capacitance)")
    lines += table(["load", "capacitance fF", "switching mW"], rows)
    clones = [name for name in gates if "_clone_" in name]
    lines.append(f"clock gates {len(gates)}: {len(gates) - len(clones)} in the netlist and {len(clones)} clones "
                 f"(names with _clone_)")
    lines.append("")
    return lines


def gate_list_section(per_gate):
    rows = [[name, row["clones"], row["registers"], f"{row['enable']:.3f}", f"{row['pulses']:.3f}",
             mw(row["gate_mw"]), mw(row["pins_mw"])] for name, row in per_gate.items()]
    return ["clock gates one by one"] + table(["gate", "clones", "registers", "enabled", "pulses", "gate cells mW",
                                               "register clock pins mW"], rows)


def build_report(power_dir, limits_path, check, cells, sinks, gates, nets, units, rules):
    total = sum(dynamic(cell) + cell["leakage"] for cell in cells.values()) + check["locked_mw"]
    report = check["report"]
    items = {item.get("name"): item.get("text", "") for item in
             report.get("checks", {}).get("power", {}).get("items", [])}
    lines = [
        f"power breakdown of {power_dir}",
        f"configuration {report.get('name', '?')}, verdict {report.get('verdict', '?')}, "
        f"power check {items.get('total', '?')}",
        f"workload {report.get('figures', {}).get('workload_ns', '?')} ns, locked macro figures of "
        f"{os.path.relpath(limits_path, ROOT)}",
        "",
    ]
    per_gate = gate_rows(cells, sinks, gates)
    lines += total_section(check, total)
    lines += class_section(check, cells, total)
    lines += macro_section(check, cells, sinks)
    lines += unit_section(check, cells, units, rules, total)
    lines += gating_section(cells, sinks, per_gate)
    lines += tree_section(cells, gates, nets)
    lines += gate_list_section(per_gate)
    return lines, total


def main():
    parser = argparse.ArgumentParser(description="power breakdown from a sign-off folder's power check")
    parser.add_argument("--power-dir", required=True, help="sign-off folder holding report.json and power/")
    parser.add_argument("--out", required=True, help="folder for the report and the analysis data")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "glc.limits.toml"))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    power_dir = os.path.abspath(arguments.power_dir)
    out_dir = os.path.abspath(arguments.out)
    report_path = os.path.join(out_dir, "breakdown.rpt")
    try:
        os.makedirs(out_dir, exist_ok=True)
        if os.path.exists(report_path):
            os.remove(report_path)
        fail_unless(os.path.isdir(power_dir), f"{power_dir} is no folder")
        check = check_folder(power_dir, locked_figures(arguments.limits))
        offset = (check["table_mw"] - check["power_mw"]) / check["power_mw"]
        print(f"power_breakdown: power_mw {check['power_mw']:.4f} mW, instances.tsv and locked figures "
              f"{check['table_mw']:.4f} mW ({100 * offset:+.4f}%)")
        fail_unless(abs(offset) <= AGREEMENT,
                    f"{check['table_path']} and the locked figures give {check['table_mw']:.4f} mW, "
                    f"{100 * offset:+.2f}% from power_mw {check['power_mw']:.4f} mW (limit {100 * AGREEMENT:.0f}%)")

        data_dir = os.path.join(out_dir, "data")
        os.makedirs(data_dir, exist_ok=True)
        run_analysis(power_dir, data_dir, arguments.threads, os.path.join(out_dir, "breakdown.log"))
        cells, sinks, gates, nets = load_data(data_dir)
        missing = sorted(check["instances"] ^ set(cells))
        if missing:
            raise Failure(f"{len(missing)} instances are in only one of instances.tsv and this analysis "
                          f"(first {missing[0]})")
        units, rules = attribute(cells, data_dir)
        lines, total = build_report(power_dir, arguments.limits, check, cells, sinks, gates, nets, units, rules)
        offset = (total - check["power_mw"]) / check["power_mw"]
        fail_unless(abs(offset) <= AGREEMENT,
                    f"this analysis gives {total:.4f} mW, {100 * offset:+.2f}% from power_mw "
                    f"{check['power_mw']:.4f} mW (limit {100 * AGREEMENT:.0f}%)")
    except Failure as failure:
        print(f"power_breakdown: FAIL {failure}")
        return 1
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power_breakdown: {total:.4f} mW ({100 * offset:+.4f}% from power_mw), report {report_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
