#!/usr/bin/env python3
"""Point a patched copy's design files at the copy's own files.

The sign-off reads a design file's paths from the project's root, so a configuration that reads the copy's
design.json would otherwise take the RTL, bench and model of the repository, not the patched ones. The design
files are design.json unless others are named, relative to the copy.
"""
import json
import os
import sys

if len(sys.argv) < 2 or sys.argv[1] in ("-h", "--help"):
    print("usage: eco/design_paths.py COPY_DIR [DESIGN_FILE ...]")
    sys.exit(0 if len(sys.argv) == 2 else 2)
copy = os.path.abspath(sys.argv[1])
names = sys.argv[2:] or ["design.json"]


def local(name):
    if os.path.isabs(name):
        return name
    if not os.path.exists(os.path.join(copy, name)):
        sys.exit(f"eco/design_paths.py: {name} is not in {copy}")
    return os.path.join(copy, name)


for name in names:
    path = os.path.join(copy, name)
    design = json.load(open(path))
    for key in ("files", "inc"):
        design[key] = [local(item) for item in design.get(key, [])]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [local(item) for item in design["bench"].get(key, [])]
    design["model"] = local(design["model"])
    with open(path, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"eco/design_paths.py: {path} names the copy's files")
