#!/usr/bin/env python3
"""Tables in reStructuredText from scripts/timing_classes.tcl's results.

usage: classes_table.py RESULT.tsv [RESULT.tsv ...] [--corner SS] [--mode func] [--ports]

Without --ports: one row per group and class at the corner and mode given: endpoints below the
bound, total negative slack, the worst path's slack, cell stages and wire, and its slack with every
cell in SLVT. With --ports: setup at SS and hold at FF for each port interface, from the results of
both corners.
"""
import argparse
import csv
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("results", nargs="+")
parser.add_argument("--corner", default="SS")
parser.add_argument("--mode", default="func")
parser.add_argument("--ports", action="store_true")
arguments = parser.parse_args()

rows = []
for path in arguments.results:
    with open(path) as handle:
        rows.extend(csv.DictReader(handle, delimiter="\t"))
if not rows:
    sys.exit("classes table: no rows read")


def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(cells) for cells in body] + [rule])


def signed(value):
    return value if value in ("-", "nan") else f"{float(value):+.1f}"


if arguments.ports:
    found = {}
    for row in rows:
        if row["mode"] != arguments.mode or not row["group"].startswith(("inputs ", "outputs ")):
            continue
        found.setdefault(row["group"], {})[row["corner"]] = row
    body = []
    for group in sorted(found):
        by_corner = found[group]
        setup = by_corner.get("SS", {}).get("worst_ps", "-")
        hold = by_corner.get("FF", {}).get("hold_ps", "-")
        body.append([group, signed(setup), signed(hold)])
    print(table(["Ports", "Setup at SS, ps", "Hold at FF, ps"], body))
else:
    body = []
    for row in rows:
        if row["corner"] != arguments.corner or row["mode"] != arguments.mode:
            continue
        body.append([row["group"], row["endpoints_below"], f"{float(row['tns_ps']):.1f}", signed(row["worst_ps"]),
                     row["stages"], f"{float(row['wire_um']):.0f}", signed(row["slvt_ps"]), signed(row["hold_ps"])])
    if not body:
        sys.exit(f"classes table: no rows at {arguments.corner} in {arguments.mode}")
    print(table(["Group or class", "Below +10 ps", "TNS, ps", "Worst, ps", "Stages", "Wire, um",
                 "Worst in SLVT, ps", "Hold, ps"], body))
