"""design.json of an ECO: the base's, with its RTL files taken from the patched copy.

Run with: python3 flow/scripts/eco_metal_design.py ROOT RTL_COPY OUT
Files that the patch adds to rtl/ go in ahead of the top file (the list's last
entry); a listed file that the patch deletes stops the script.
"""

import json
import os
import sys

root, copy, out = sys.argv[1:4]
with open(os.path.join(root, "design.json")) as handle:
    design = json.load(handle)
relative = os.path.relpath(copy, root)

files = []
for name in design["files"]:
    if not name.startswith("rtl/"):
        files.append(name)
        continue
    moved = os.path.join(relative, name[len("rtl/"):])
    if not os.path.isfile(os.path.join(root, moved)):
        sys.exit(f"eco_metal_design: {name} is not in the patched copy {relative}")
    files.append(moved)
listed = set(files)
added = sorted(os.path.join(relative, name) for name in os.listdir(copy)
               if name.endswith(".sv") and os.path.join(relative, name) not in listed)
design["files"] = files[:-1] + added + files[-1:]

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_metal_design: {out} with {len(files)} files from {relative}" +
      (f", {len(added)} added by the patch" if added else ""))
