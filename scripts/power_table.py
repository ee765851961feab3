#!/usr/bin/env python3
"""Macro and group power tables in reStructuredText from sign-off output folders.

usage: power_table.py FOLDER [AFTER] [--projection] [--cases DIR] [--limits FILE]
"""
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

MACROS = ([f"g_window_bank[{index}]" for index in range(16)] + [f"g_template_store[{index}]" for index in range(2)]
          + [f"g_edge_cost[{index}]" for index in range(4)] + ["u_result_store", "u_candidate_store"])
GROUPS = [("SRAMs", "macro_power_mw"), ("clock tree", "clock_power_mw"), ("registers", "sequential_power_mw"),
          ("logic", "combinational_power_mw")]


def fail(message):
    sys.exit(f"power table: {message}")


def opened(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(cells) for cells in body] + [rule]) + "\n"


def activity(path):
    found = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for number, text in enumerate(opened(path).splitlines(), 1):
        if text.startswith("foreach "):
            break
        match = pattern.fullmatch(text)
        if not match:
            fail(f"{path}:{number}: cannot parse: {text}")
        found[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    return found


def clock_energy(path, cell):
    """Energy per clock-pin edge in pJ (Liberty capacitance in pF times voltage in V squared)."""
    text = opened(path)
    if not re.search(r"cell\s*\(\s*" + re.escape(cell) + r"\s*\)", text):
        fail(f"{path} holds no cell {cell}")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or 'voltage_unit : "1V"' not in text:
        fail(f"{path}: units other than pF and V")
    block = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not block:
        fail(f"{path}: no pin clk")

    # a when condition would tie the clock energy to ce_in
    if "when" in block[1]:
        fail(f"{path}: the clk pin's internal power has a when condition")
    energies = []
    for edge in ("rise_power", "fall_power"):
        values = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", block[1], re.S)
        if not values:
            fail(f"{path}: no {edge} on pin clk")
        numbers = {float(value) for value in values[1].split(",")}
        if len(numbers) != 1:
            fail(f"{path}: the clk pin's {edge} depends on slew, {sorted(numbers)}")
        energies.append(numbers.pop())
    return sum(energies) / 2


def read_folder(folder, limits):
    folder = Path(folder)
    report = json.loads(opened(folder / "report.json"))
    figures = report["figures"]
    for key in ["power_mw", "leakage_power_mw", "workload_ns", "period_ns", "bench_lanes"] + [key for name, key in GROUPS]:
        if key not in figures:
            fail(f"{folder / 'report.json'} has no figure {key}")
    limits_path = Path(limits) if limits else ROOT / "signoff" / f"{report['name']}.limits.toml"
    added = tomllib.loads(opened(limits_path)).get("power", {}).get("macro_mw", {})

    toggles = activity(folder / "activity" / "activity.tcl")
    if "clk" not in toggles:
        fail(f"{folder / 'activity' / 'activity.tcl'} has no activity for clk")
    core_rate = toggles["clk"][0]

    rows = csv.DictReader(opened(folder / "power" / "instances.tsv").splitlines(), delimiter="\t")
    instances = {row["instance"]: row for row in rows}
    libraries = sorted((folder / "power").glob("macro*.lib"))
    if not libraries:
        fail(f"{folder / 'power'} holds no macro*.lib")

    macros = {}
    energy = {}
    for name in MACROS:
        instance = f"{name}.u_sram.u_macro" if name.startswith("g_") else f"{name}.u_macro"
        if instance not in instances:
            fail(f"{folder / 'power' / 'instances.tsv'} has no {instance}")
        row = instances[instance]
        cell = row["cell"]
        if cell not in energy:
            holders = [path for path in libraries if re.search(r"cell\s*\(\s*" + re.escape(cell) + r"\s*\)", path.read_text())]
            if len(holders) != 1:
                fail(f"{len(holders)} of {folder / 'power'}/macro*.lib hold {cell}")
            energy[cell] = clock_energy(holders[0], cell)
        if cell not in added:
            fail(f"{limits_path} gives no [power] macro_mw for {cell}")
        for pin in ("clk", "ce_in"):
            if f"{instance}.{pin}" not in toggles:
                fail(f"{folder / 'activity' / 'activity.tcl'} has no activity for {instance}.{pin}")
        clock_rate = toggles[f"{instance}.clk"][0]
        clock_mw = energy[cell] * clock_rate * 1e-9
        total_mw = 1e3 * float(row["total_w"])
        if clock_mw > 1e3 * float(row["internal_w"]) + 1e-6:
            fail(f"{instance}: clock-pin power {clock_mw:.4f} mW exceeds the instance's internal power")
        macros[name] = {"cell": cell, "clock": clock_mw, "rest": total_mw - clock_mw, "added": added[cell],
                        "duty": toggles[f"{instance}.ce_in"][1], "rate": clock_rate / core_rate,
                        "edge_pj": energy[cell]}

    # the sign-off tool adds each macro's figure from the limits to its instance power
    counted = sum(macro["clock"] + macro["rest"] + macro["added"] for macro in macros.values())
    if abs(counted - figures["macro_power_mw"]) > 0.05:
        fail(f"instances and per-macro figures give {counted:.2f} mW, report.json's macro_power_mw "
             f"{figures['macro_power_mw']:.2f} mW")
    return {"name": report["name"], "figures": figures, "macros": macros}


def macro_table(run):
    body = [[name, macro["cell"], f"{macro['clock']:.3f}", f"{macro['rest']:.3f}", f"{macro['added']:.1f}",
             f"{macro['duty']:.3f}", f"{macro['rate']:.3f}"] for name, macro in run["macros"].items()]
    macros = run["macros"].values()
    body.append(["all 24", "", f"{sum(macro['clock'] for macro in macros):.2f}",
                 f"{sum(macro['rest'] for macro in macros):.2f}", f"{sum(macro['added'] for macro in macros):.1f}",
                 "", ""])
    return table(["Macro", "Cell", "Clock pin, mW", "Rest, mW", "Added, mW", "Access duty", "Clock pin rate"], body)


def macro_comparison(before, after):
    body = []
    for name in MACROS:
        first, second = before["macros"][name], after["macros"][name]
        body.append([name, f"{first['duty']:.3f}", f"{second['duty']:.3f}", f"{first['clock']:.3f}",
                     f"{second['clock']:.3f}", f"{first['rest']:.3f}", f"{second['rest']:.3f}", f"{second['rate']:.3f}"])
    body.append(["all 24", "", "", f"{sum(macro['clock'] for macro in before['macros'].values()):.2f}",
                 f"{sum(macro['clock'] for macro in after['macros'].values()):.2f}",
                 f"{sum(macro['rest'] for macro in before['macros'].values()):.2f}",
                 f"{sum(macro['rest'] for macro in after['macros'].values()):.2f}", ""])
    return table(["Macro", "Duty before", "Duty after", "Clock pin before, mW", "Clock pin after, mW",
                  "Rest before, mW", "Rest after, mW", "Clock pin rate after"], body)


def group_table(runs):
    body = [[name] + [f"{run['figures'][key]:.2f}" for run in runs] for name, key in GROUPS]
    body.append(["block"] + [f"{run['figures']['power_mw']:.2f}" for run in runs])
    body.append(["leakage, within the groups"] + [f"{run['figures']['leakage_power_mw']:.2f}" for run in runs])
    labels = ["before, ", "after, "] if len(runs) == 2 and runs[0]["name"] == runs[1]["name"] else ["", ""]
    header = ["Group"] + [f"{label}{run['name']}, {1e3 * run['figures']['period_ns']:.0f} ps, mW"
                          for label, run in zip(labels, runs)]
    return table(header, body)


def window_accesses(cases, lanes):
    """Window reads of the case by sample shift, and its window-bank writes, one a word."""
    import gpmr_model as model

    lines = opened(Path(cases) / "cand.hex").splitlines()
    words = [int(text, 16) for text in lines if text.strip() and not text.startswith("//")]
    units = []
    position = 0
    while position < len(words):
        unit = model.decode_header(words[position], units[-1].seq if units else None)
        unit.motions = words[position + 1:position + 1 + unit.count]
        if len(unit.motions) != unit.count:
            fail(f"{cases}/cand.hex ends inside a unit")
        units.append(unit)
        position += unit.count + 1

    # four line pairs for every present candidate of every group of LANES positions
    reads = [0] * 8
    writes = 0
    for unit in units:
        for edge in unit.edges():
            writes += unit.count * 5 * 2 * model.line_beats(unit.length(edge))
            for base in range(0, unit.length(edge), lanes):
                for motion in unit.motions:
                    reads[(model.alignment(unit, edge, motion) + base) % 8] += 4
    return units, reads, writes


def mix_table(units):
    mix = {}
    for unit in units:
        edges = " and ".join({0: "top", 1: "left"}[edge] for edge in unit.edges()) or "none"
        key = (f"{unit.width}x{unit.height}", unit.count, edges)
        mix[key] = mix.get(key, 0) + 1
    body = [[size, count, edges, number] for (size, count, edges), number in sorted(mix.items())]
    return table(["Unit size", "Candidates", "Edges", "Units"], body)


def read_table(reads, banks_before, banks_after, writes, measured):
    body = [[shift, reads[shift], banks_before[shift], banks_after[shift]] for shift in range(8)]
    total = sum(reads)
    body.append(["all", total, f"{sum(r * b for r, b in zip(reads, banks_before)) / total:.3f}",
                 f"{sum(r * b for r, b in zip(reads, banks_after)) / total:.3f}"])
    body.append(["bank-cycles with writes", "", sum(r * b for r, b in zip(reads, banks_before)) + writes,
                 sum(r * b for r, b in zip(reads, banks_after)) + writes])
    body.append(["bank-cycles in the activity", "", f"{measured:.0f}", ""])
    return table(["Shift s mod 8", "Reads", "Banks, release 2.0 decode", "Banks, new decode"], body)


def projection_table(run, decode_saving):
    body = []
    for name, macro in run["macros"].items():
        body.append([name, f"{macro['clock']:.3f}", f"{macro['duty']:.3f}", f"{macro['clock'] * macro['duty']:.3f}"])
    now = sum(macro["clock"] for macro in run["macros"].values())
    gated = sum(macro["clock"] * macro["duty"] for macro in run["macros"].values())
    body.append(["all 24", f"{now:.2f}", "", f"{gated:.2f}"])
    total = run["figures"]["power_mw"]
    body.append(["block", f"{total:.2f}", "", f"{total - now + gated:.2f}"])
    if decode_saving is not None:
        body.append(["window banks, new read decode", "", "", f"-{decode_saving:.2f}"])
        body.append(["block, new read decode", "", "", f"{total - now + gated - decode_saving:.2f}"])
    return table(["Macro", "Clock pin now, mW", "Access duty", "Clock pin gated, mW"], body)


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("folder")
parser.add_argument("after", nargs="?")
parser.add_argument("--projection", action="store_true")
parser.add_argument("--cases")
parser.add_argument("--limits")
arguments = parser.parse_args()

runs = [read_folder(arguments.folder, arguments.limits)]
if arguments.after:
    runs.append(read_folder(arguments.after, arguments.limits))

if len(runs) == 1:
    print(macro_table(runs[0]))
else:
    print(macro_comparison(*runs))
print(group_table(runs))

saving = None
if arguments.cases:
    run = runs[0]
    lanes = int(run["figures"]["bench_lanes"])
    units, reads, writes = window_accesses(arguments.cases, lanes)
    span = (lanes + 15) // 8
    banks_before = [2 * span] * 8
    banks_after = [2 * min(span, (shift + lanes) // 8 + 1) for shift in range(8)]
    cycles = run["figures"]["workload_ns"] / run["figures"]["period_ns"]
    measured = cycles * sum(macro["duty"] for name, macro in run["macros"].items() if name.startswith("g_window_bank"))
    print(mix_table(units))
    print(read_table(reads, banks_before, banks_after, writes, measured))

    # the decode saving applies only to an activity taken with release 2.0's decode
    before = sum(r * b for r, b in zip(reads, banks_before)) + writes
    after = sum(r * b for r, b in zip(reads, banks_after)) + writes
    if abs(measured - before) < 0.005 * before:
        saving = 2 * run["macros"]["g_window_bank[0]"]["edge_pj"] * (before - after) / run["figures"]["workload_ns"]
    elif abs(measured - after) < 0.005 * after:
        saving = 0.0
    else:
        fail(f"the window banks' activity gives {measured:.0f} bank-cycles, the case {before} with release 2.0's "
             f"decode and {after} with the new one")
if arguments.projection:
    print(projection_table(runs[0], saving))
