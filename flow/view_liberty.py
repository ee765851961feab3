"""Late and early timing models of one corner from OpenSTA's nominal model and the block's own arcs.

Usage: view_liberty.py NOMINAL_LIB ARCS_TSV LATE_LIB EARLY_LIB

ARCS_TSV holds, for each input, the setup and hold margin of each clock with the block's derates,
and for each output the clock-to-output delay without them: as OpenSTA's tables hold it (nominal),
the latest at the largest clock transition (max) and the earliest (min), from flow/views.tcl.
Both models take the derated checks, and each moves OpenSTA's tables by its own delay less the
nominal one.
"""
import re
import sys

nominal_path, arcs_path, late_path, early_path = sys.argv[1:5]

arcs = {}
with open(arcs_path) as handle:
    for line in handle:
        port, kind, clock, edge, value = line.rstrip("\n").split("\t")
        arcs[(port, kind, clock, edge)] = float(value)
checked_ports = {port for port, kind, _, _ in arcs if kind in ("setup", "hold")}

with open(nominal_path) as handle:
    lines = handle.read().split("\n")

late = []
early = []
pin = related = timing_type = table = None
replaced = 0
moved = 0
used = set()
kept = set()
failures = []

for line in lines:
    late_line = early_line = line
    stripped = line.strip()

    match = re.match(r'library \((\w+)\) \{', stripped)
    if match:
        early_line = line.replace(match.group(1), match.group(1) + "_early")
    match = re.match(r'pin\("([^"]+)"\) \{', stripped)
    if match:
        pin = match.group(1)
    if stripped == "timing() {":
        related = timing_type = table = None
    match = re.match(r'related_pin : "([^"]+)";', stripped)
    if match:
        related = match.group(1)
    match = re.match(r'timing_type : (\w+);', stripped)
    if match:
        timing_type = match.group(1)
    match = re.match(r'(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(', stripped)
    if match:
        table = match.group(1)

    match = re.match(r'values\("([^"]+)"\);', stripped)
    if match and table:
        edge = "rise" if table.startswith(("rise", "cell_rise")) else "fall"

        # derated check, the same in both models
        if timing_type in ("setup_rising", "hold_rising") and pin in checked_ports:
            key = (pin, timing_type.split("_")[0], related, edge)
            if key not in arcs:
                failures.append(f"no {key[1]} margin for {pin} {edge} at {related}")
            else:
                used.add(key)
                replaced += 1
                value = f'{arcs[key]:.5f}'
                late_line = early_line = line.replace(match.group(1), value)

        # latest and earliest clock-to-output delays
        elif timing_type == "rising_edge" and table.startswith("cell_"):
            keys = [(pin, kind, related, edge) for kind in ("nominal", "max", "min")]
            if any(key not in arcs for key in keys):
                failures.append(f"no clock-to-output delays for {pin} {edge} from {related}")
            else:
                used.update(keys)
                moved += 1
                nominal, latest, earliest = (arcs[key] for key in keys)
                values = [float(value) for value in match.group(1).split(",")]
                late_line = line.replace(match.group(1), ",".join(f"{value + latest - nominal:.5f}" for value in values))
                early_line = line.replace(match.group(1), ",".join(f"{value + earliest - nominal:.5f}" for value in values))

        elif timing_type in ("setup_rising", "hold_rising"):
            kept.add(pin)

        elif timing_type not in ("setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path",
                                 "max_clock_tree_path"):
            failures.append(f"timing type {timing_type} of {pin} is not handled")

    late.append(late_line)
    early.append(early_line)

for key in sorted(key for key in arcs if key not in used):
    failures.append(f"arc {' '.join(key)} has no place in the model")
if failures:
    for failure in failures[:20]:
        print(f"view_liberty: {failure}")
    sys.exit(f"view_liberty: FAIL, {len(failures)} arcs could not be written")

for path, text in ((late_path, late), (early_path, early)):
    with open(path, "w") as handle:
        handle.write("\n".join(text))
if kept:
    print(f"view_liberty: checks of {', '.join(sorted(kept))} kept as OpenSTA wrote them, without the derates")
print(f"view_liberty: {replaced} check values from the block's derated timing, "
      f"{moved} clock-to-output tables moved to the latest and earliest delays")
