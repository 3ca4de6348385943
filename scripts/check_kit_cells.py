#!/usr/bin/env python3
import glob
import json
import os
import re
import sys

if len(sys.argv) < 3:
    print("usage: check_kit_cells.py DESIGN_JSON WRAPPER_FILE...")
    sys.exit(2)
design_path = sys.argv[1]
wrappers = set(sys.argv[2:])

# kit cell and macro names
lef_files = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef"))
kit_cells = set()
for lef in lef_files:
    with open(lef) as file:
        kit_cells.update(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), re.M))
if len(kit_cells) < 100:
    print(f"[ERROR LINT] {len(kit_cells)} kit cells read from {len(lef_files)} LEF files")
    sys.exit(1)

# RTL files of the design, named from the project's root
files = json.load(open(design_path))["files"]
if not files:
    print(f"[ERROR LINT] {design_path} names no RTL file")
    sys.exit(1)

misplaced = 0
for name in files:
    with open(name) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    for number, line in enumerate(text.split("\n"), 1):
        line = line.split("//")[0]
        for word in re.findall(r"\b\w+\b", line):
            if word in kit_cells and os.path.basename(name) not in wrappers:
                print(f"[ERROR LINT] {name}:{number}: kit cell {word} outside the wrapper files")
                misplaced += 1

print(f"[INFO LINT] {len(files)} RTL files of {design_path}: {misplaced} kit cells outside "
      f"the wrapper files ({', '.join(sorted(wrappers))})")
sys.exit(1 if misplaced else 0)
