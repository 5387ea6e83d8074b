"""Pieces shared by the scripts that write metal-only change files (eco/*/map.py).

Imported, not run. Connectivity and places of an OpenDB block, the kit's Liberty
functions, exhaustive truth tables over leaf nets, the free spare modules, the base's
hash, and the change file's text. Used by each change's map.py (eco/NAME/map.py,
tests/cases/eco_trial/map.py).
"""

import gzip
import hashlib
import math
import os
import re
import sys
from pathlib import Path

LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)")
USED_RECORD = Path(__file__).resolve().parent.parent / "eco" / "spares_used.txt"


def base_name(master):
    return master.split("_ASAP7")[0]


def liberty_functions(directory=LIBERTY_DIR):
    functions = {}
    files = sorted(Path(directory).glob("asap7sc7p5t_*_RVT_TT_*.lib*"))
    if not files:
        sys.exit(f"map: no ASAP7 Liberty files in {directory}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?(\w+)|\s*(function)\s*:\s*\"([^\"]*)\"", line)
                if not match:
                    continue
                key, value = (match.group(1), match.group(2)) if match.group(1) else (match.group(3), match.group(4))
                if key == "cell":
                    cell = base_name(value.strip())
                elif key == "pin":
                    pin = value.strip()
                elif cell and pin:
                    functions[(cell, pin)] = value.strip()
    return functions


def layout_digest(block):
    """SHA-256 of the DEF that OpenDB writes from the block.

    The .odb's bytes are no identity: two builds of release 1.2 from the same inputs
    (runs r16 and r17) gave the same cells, nets, guides and DEF, but pin access data in
    another order. The DEF holds the placement, connectivity and every wire.
    """
    import odb
    import tempfile
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "base.def")
        if not odb.write_def(block, path):
            sys.exit("map: OpenDB could not write the base's DEF")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    return digest.hexdigest()


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Design:
    """Connectivity and places of one database, with pin moves laid over it."""

    def __init__(self, block, functions):
        self.functions = functions
        self.dbu = block.getDbUnitsPerMicron()
        self.insts = {}
        self.places = {}
        for inst in block.getInsts():
            pins = {}
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pins[mterm.getName()] = (net.getName().replace("\\", "") if net else None, iterm.isOutputSignal())
            name = inst.getName().replace("\\", "")
            self.insts[name] = (inst.getMaster().getName(), pins)
            box = inst.getBBox()
            self.places[name] = ((box.xMin() + box.xMax()) / 2 / self.dbu, (box.yMin() + box.yMax()) / 2 / self.dbu)
        self.ports = {}
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net:
                self.ports[net.getName().replace("\\", "")] = bterm.getName()
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.insts.items():
            for pin, (net, output) in pins.items():
                if net is None:
                    continue
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register(self, prefix):
        """The one instance named prefix, or prefix$<yosys cell type>."""
        found = [name for name in self.insts if name == prefix or name.startswith(prefix + "$")]
        if len(found) != 1:
            sys.exit(f"map: {len(found)} instances named {prefix} in the database")
        return found[0]

    def net(self, inst, pin):
        if inst not in self.insts:
            sys.exit(f"map: no instance {inst} in the database")
        return self.insts[inst][1][pin][0]

    def connect(self, inst, pin, net):
        output = self.insts[inst][1][pin][1]
        self.insts[inst][1][pin] = (net, output)

    def combinational(self, inst):
        master = self.insts[inst][0]
        return not SEQUENTIAL.match(master) and (base_name(master), "Y") in self.functions

    def distance(self, point, net):
        places = [self.places[name] for name, _ in self.loads.get(net, [])]
        if net in self.driver:
            places.append(self.places[self.driver[net][0]])
        return min(math.dist(point, place) for place in places) if places else math.inf

    def evaluate(self, net, leaves, memo, depth=16):
        """Truth table of net over the leaf nets, or None when its cone leaves them."""
        if net in leaves:
            return leaves[net]
        if net in memo:
            return memo[net]
        memo[net] = None
        if net not in self.driver or depth == 0:
            return None
        inst, pin = self.driver[net]
        master, pins = self.insts[inst]
        function = self.functions.get((base_name(master), pin))
        if SEQUENTIAL.match(master) or function is None:
            return None
        full = leaves["#full"]
        values = {}
        for name in set(re.findall(r"[A-Za-z_]\w*", function)):
            value = self.evaluate(pins[name][0], leaves, memo, depth - 1) if name in pins else None
            if value is None:
                return None
            values[name] = value
        expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"v['{m.group(0)}']", function)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        memo[net] = eval(expression, {}, {"v": values}) & full
        return memo[net]

    def cone(self, net, depth=16):
        """Combinational cells in the fan-in of net, up to registers and ports."""
        cells = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                if item not in self.driver:
                    continue
                inst, _ = self.driver[item]
                if inst in cells or not self.combinational(inst):
                    continue
                cells.add(inst)
                following += [n for n, output in self.insts[inst][1].values() if not output and n is not None]
            frontier = following
        return cells

    def search(self, seeds, leaves, target, depth):
        """Nets within depth gates after the seeds whose function is the target."""
        found = []
        frontier = list(seeds)
        seen = set()
        memo = {}
        for _ in range(depth + 1):
            following = []
            for net in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                if self.evaluate(net, leaves, memo) == target:
                    found.append(net)
                for inst, _ in self.loads.get(net, []):
                    if self.combinational(inst):
                        following += [out for out, output in self.insts[inst][1].values() if output]
            frontier = following
        return found


def truth_tables(names):
    """Exhaustive patterns, bit j of leaf i being bit i of j."""
    size = 1 << len(names)
    full = (1 << size) - 1
    leaves = {"#full": full}
    for position, name in enumerate(names):
        half = 1 << position
        unit = ((1 << half) - 1) << half
        leaves[name] = unit * (full // ((1 << (2 * half)) - 1))
    return leaves


def nearest(design, candidates, point, what):
    if not candidates:
        sys.exit(f"map: no net in the database carries {what}")
    return min(candidates, key=lambda net: (design.distance(point, net), net))


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def recorded_used(record=USED_RECORD, change=None):
    """Spares that released changes other than change took (eco/spares_used.txt)."""
    used = set()
    if not Path(record).exists():
        return used
    for line in Path(record).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] != change:
            used.add(words[1])
    return used


def free_modules(design, kinds, exclude=frozenset()):
    """Modules whose cells of the given kinds are all free: inputs on the tie, outputs open."""
    modules = {}
    for name in design.insts:
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if match:
            modules.setdefault(int(match.group(1)), {})[match.group(2)] = name
    free = {}
    for number, cells in modules.items():
        tie = design.insts[cells["tie"]][1].get("L", (None, True))[0] if "tie" in cells else None
        usable = all(kind in cells and cells[kind] not in exclude for kind in kinds)
        for kind in kinds:
            if not usable:
                break
            for net, output in design.insts[cells[kind]][1].values():
                if (output and net is not None) or (not output and net != tie):
                    usable = False
        if usable:
            free[number] = design.places[cells["dff"]] if "dff" in cells else centroid(
                [design.places[cell] for cell in cells.values()])
    return free


def change_text(header, base_hash, spares, new_nets, connections, ties=()):
    """The change file: header comments, base hash, spares, nets, grouped connections, ties.

    A connection is (instance, pin, net) or (instance, pin, net, old net).
    """
    lines = [f"# {line}" for line in header] + ["", f"base {base_hash}", ""]
    lines += [f"spare {name}" for name in spares] + [""]
    lines += [f"net {name:34s} # {meaning}" for name, meaning in new_nets.items()]
    for title, group in connections:
        lines += ["", f"# {title}"]
        for inst, pin, net, *old in group:
            name = inst if inst.startswith("spare_") else escape(inst)
            # a pin of a base cell names the net it leaves, which the stage checks
            lines.append(f"connect {name} {pin} {net}" + (f" from {old[0]}" if old else ""))
    if ties:
        lines += ["", "# inputs that the change leaves on the module's tie net, low"]
        lines += [f"tie {inst} {pin}" for inst, pin in ties]
    return "\n".join(lines) + "\n"
