#!/usr/bin/env python3
"""Two builds' pin tables and abstracts, compared: the outline, and every pin's edge, layer and shapes.

usage: compare_views.py OLD_VIEWS NEW_VIEWS

Each folder holds a build's hand-off views (gpmr_pins.csv and gpmr.lef). The LEF comparison reads the
macro's SIZE and, for every PIN, its direction, use and each PORT's LAYER and RECT lines; the
obstructions are left out, since they follow the routing inside the block. It prints one line per
item and fails on any difference.
"""
import csv
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
old_folder, new_folder = sys.argv[1:]
failed = 0


def judge(item, ok, text):
    global failed
    print(f"compare views: {'PASS' if ok else 'FAIL'} {item}: {text}")
    failed += 0 if ok else 1


def pins(folder):
    with open(os.path.join(folder, "gpmr_pins.csv")) as handle:
        return [tuple(row.items()) for row in csv.DictReader(handle)]


def abstract(folder):
    with open(os.path.join(folder, "gpmr.lef")) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(.+?)\s*;", text, re.M)
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        lines = [" ".join(line.split()) for line in body.splitlines()
                 if re.match(r"\s*(DIRECTION|USE|LAYER|RECT|POLYGON)\b", line)]
        found[name] = lines
    return (size.group(1) if size else None), found


old_pins, new_pins = pins(old_folder), pins(new_folder)
judge("pin table", old_pins == new_pins, f"{len(old_pins)} rows against {len(new_pins)}"
      + ("" if old_pins == new_pins else f", first difference at row "
         f"{next((i for i, (a, b) in enumerate(zip(old_pins, new_pins)) if a != b), min(len(old_pins), len(new_pins)))}"))
old_size, old_lef = abstract(old_folder)
new_size, new_lef = abstract(new_folder)
judge("abstract outline", old_size is not None and old_size == new_size, f"SIZE {old_size} against {new_size}")
differing = sorted(name for name in set(old_lef) | set(new_lef) if old_lef.get(name) != new_lef.get(name))
judge("abstract pins", bool(old_lef) and not differing,
      f"{len(old_lef)} pins against {len(new_lef)}, {len(differing)} differ" + (f": {differing[:5]}" if differing else ""))
print(f"compare views: {'FAIL' if failed else 'PASS'}, {failed} differences")
sys.exit(1 if failed else 0)
