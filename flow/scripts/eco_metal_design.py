"""design.json of an ECO: the base's, with its RTL taken from the patched copy.

Run with: python3 flow/scripts/eco_metal_design.py ROOT COPY OUT
COPY holds the patched copies of rtl/ and tb/. Every RTL file is read from the copy,
and files that the patch adds go in ahead of the top file (the list's last entry).
A bench file is read from the copy only when tb.patch changed it, so that an
unchanged bench stays the checkout's own. A listed file that a patch deletes stops
the script.
"""

import filecmp
import json
import os
import sys

root, copy, out = sys.argv[1:4]
with open(os.path.join(root, "design.json")) as handle:
    design = json.load(handle)
relative = os.path.relpath(copy, root)


def moved(name):
    path = os.path.join(relative, name)
    if not os.path.isfile(os.path.join(root, path)):
        sys.exit(f"eco_metal_design: {name} is not in the patched copy {relative}")
    return path


files = [moved(name) if name.startswith("rtl/") else name for name in design["files"]]
listed = set(files)
added = sorted(os.path.join(relative, "rtl", name) for name in os.listdir(os.path.join(copy, "rtl"))
               if name.endswith(".sv") and os.path.join(relative, "rtl", name) not in listed)
design["files"] = files[:-1] + added + files[-1:]

bench = []
for name in design["bench"]["files"]:
    if name.startswith("tb/") and not filecmp.cmp(os.path.join(root, name), os.path.join(root, moved(name)),
                                                  shallow=False):
        name = moved(name)
    bench.append(name)
changed = [name for name in bench if name.startswith(relative)]
design["bench"]["files"] = bench

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_metal_design: {out} with {len(files)} RTL files from {relative}"
      + (f", {len(added)} added by the patch" if added else "")
      + f", {len(changed)} bench files changed by tb.patch")
