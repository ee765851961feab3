"""View check: the test top timed with the block flat and by its Liberty views, interface by interface.

Usage: view_check.py --views DIR --out DIR [--liberty DIR] [--corners SS TT FF]

For every interface, direction and check, the views may read at most 5 ps more slack than the flat
timing and at most 30 ps less. --liberty takes the Liberty views from another folder than the
netlist and SPEF.
"""
import argparse
import csv
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

OPTIMISM = 5.0
PESSIMISM = 30.0

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--liberty")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
arguments = parser.parse_args()
here = os.path.dirname(os.path.abspath(__file__))
os.makedirs(arguments.out, exist_ok=True)

# test top and its flat parasitics
top = os.path.join(arguments.out, "gpmr_view_top.v")
spef = os.path.join(arguments.out, "gpmr_view_top.spef")
subprocess.run([sys.executable, os.path.join(here, "view_top.py"), os.path.join(arguments.views, "gpmr_pins.csv"),
                top, os.path.join(arguments.views, "gpmr.spef"), spef], check=True)


def timing(job):
    corner, kind = job
    result = os.path.join(arguments.out, f"{corner}_{kind}.tsv")
    log = os.path.join(arguments.out, f"{corner}_{kind}.log")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, CORNER=corner, TIMING=kind, TOP=top, SPEF=spef, RESULT=result,
                       VIEWS=arguments.liberty if kind == "view" and arguments.liberty else arguments.views)
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-exit", os.path.join(here, "view_check.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status or not os.path.exists(result):
        return job, None, f"sta ended with status {status}, see {log}"
    with open(result) as handle:
        rows = {tuple(fields[:3]): fields[3:] for fields in (line.rstrip("\n").split("\t") for line in handle)}
    return job, rows, None


jobs = [(corner, kind) for corner in arguments.corners for kind in ("flat", "view")]
with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
    results = {job: (rows, error) for job, rows, error in pool.map(timing, jobs)}

failures = []
table = []
for corner in arguments.corners:
    flat, flat_error = results[(corner, "flat")]
    view, view_error = results[(corner, "view")]
    for error in (flat_error, view_error):
        if error:
            failures.append(f"{corner}: {error}")
    if flat_error or view_error:
        continue
    if set(flat) != set(view):
        failures.append(f"{corner}: the two timings report different checks")
        continue
    print(f"\n{corner}: slack in ps, views less flat")
    print(f"{'interface':<10} {'direction':<10} {'check':<6} {'flat':>9} {'views':>9} {'diff':>7}  worst path, flat")
    for key in flat:
        interface, direction, check = key
        if flat[key][0] == "none" or view[key][0] == "none":
            status = "no path" if flat[key][0] == view[key][0] else "FAIL"
            print(f"{interface:<10} {direction:<10} {check:<6} {flat[key][0]:>9} {view[key][0]:>9} {'':>7}  {status}")
            if status == "FAIL":
                failures.append(f"{corner} {' '.join(key)}: a path in one timing only")
            table.append([corner, *key, flat[key][0], view[key][0], "", status])
            continue
        flat_slack, view_slack = float(flat[key][0]), float(view[key][0])
        difference = view_slack - flat_slack
        inside = -PESSIMISM <= difference <= OPTIMISM
        path = f"{flat[key][1]} -> {flat[key][2]}"
        print(f"{interface:<10} {direction:<10} {check:<6} {flat_slack:9.1f} {view_slack:9.1f} {difference:7.1f}  "
              f"{path}{'' if inside else '  FAIL'}")
        table.append([corner, *key, f"{flat_slack:.1f}", f"{view_slack:.1f}", f"{difference:.1f}",
                      "pass" if inside else "FAIL"])
        if not inside:
            failures.append(f"{corner} {' '.join(key)}: views {difference:+.1f} ps against flat")

with open(os.path.join(arguments.out, "view_check.csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["corner", "interface", "direction", "check", "flat_ps", "views_ps", "difference_ps", "result"])
    writer.writerows(table)

print()
for failure in failures:
    print(f"view check: {failure}")
if failures or not table:
    sys.exit(f"view check: FAIL, {len(failures)} pairs outside -{PESSIMISM:.0f} to +{OPTIMISM:.0f} ps or not timed")
print(f"view check: PASS, {len(table)} pairs at {' '.join(arguments.corners)} within -{PESSIMISM:.0f} to "
      f"+{OPTIMISM:.0f} ps of flat timing")
