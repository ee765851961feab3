#!/usr/bin/env python3
"""The two grades' configurations against each other and against their limits.

One database serves both grades, so the two sign-off configurations and design descriptions may
differ only in the grade: the limits file each includes, the core and control periods of the
design description, the CORE_PERIOD_PS of each mode, and the 1.2 GHz grade's goal on power_mw
(at most 100 mW at its period). This reads the files and fails on any
other difference, or where a configuration's period is not its limits' period.

usage: check_grades.py [--root DIR]
"""
import argparse
import json
import os
import sys
import tomllib

GRADES = {"gpmr": "signoff/gpmr.toml", "gpmr_1200": "signoff/gpmr_1200.toml"}

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--root", default=".")
arguments = parser.parse_args()
failed = []
passed = 0


def judge(item, ok, text):
    global passed
    print(f"grades: {'PASS' if ok else 'FAIL'} {item}: {text}")
    if ok:
        passed += 1
    else:
        failed.append(item)


def load_toml(path):
    with open(os.path.join(arguments.root, path), "rb") as handle:
        return tomllib.load(handle)


configs = {}
limits = {}
designs = {}
for level, path in GRADES.items():
    config = load_toml(path)
    configs[level] = config
    includes = config.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    limit_files = [name for name in includes if name.endswith(".limits.toml")]
    judge(f"{level}/limits", limit_files == [f"signoff/{level}.limits.toml"], f"includes {limit_files}")
    limits[level] = load_toml(limit_files[0]) if limit_files else {}
    with open(os.path.join(arguments.root, config["design"])) as handle:
        designs[level] = json.load(handle)

# everything but the grade is shared
base, fast = configs["gpmr"], configs["gpmr_1200"]
shared_keys = sorted((set(base) | set(fast)) - {"include", "design", "mode", "goal"})
judge("configurations/shared", all(base.get(key) == fast.get(key) for key in shared_keys),
      f"keys outside the grade alike: {', '.join(shared_keys) or 'none'}")
# the power target is the 1.2 GHz grade's alone, judged at its period
POWER_GOAL = [{"figure": "power_mw", "max": 100}]
judge("configurations/goals", base.get("goal") is None and fast.get("goal") == POWER_GOAL,
      f"gpmr has {base.get('goal')}, gpmr_1200 has {fast.get('goal')}; the 1.2 GHz grade alone carries {POWER_GOAL}")
others = [name for name in base.get("include", []) if not name.endswith(".limits.toml")]
judge("configurations/block", others == [name for name in fast.get("include", []) if not name.endswith(".limits.toml")],
      f"both include {others}")


def strip_modes(config):
    return [{key: value for key, value in mode.items() if key != "vars"} for mode in config.get("mode", [])]


judge("configurations/modes", strip_modes(base) == strip_modes(fast), f"modes {[m['name'] for m in base.get('mode', [])]}")


def clock_periods(design):
    return {clock["port"]: (clock["period_ns"], clock["target_ns"]) for clock in design["clocks"]}


def without_clocks(design):
    return {key: value for key, value in design.items() if key != "clocks"}


judge("designs/shared", without_clocks(designs["gpmr"]) == without_clocks(designs["gpmr_1200"]),
      "the design descriptions alike but for their clocks")

for level in GRADES:
    clocks = {entry["name"]: entry["period_ns"] for entry in limits[level].get("timing", {}).get("clock", [])
              if entry.get("modes", ["func"]) == ["func"]}
    core_ns = clocks.get("*")
    control_ns = clocks.get("ctl_clk")
    periods = clock_periods(designs[level])
    judge(f"{level}/design_clocks",
          core_ns is not None and control_ns is not None
          and periods.get("clk") == (core_ns, core_ns) and periods.get("ctl_clk") == (control_ns, control_ns),
          f"clk {periods.get('clk')}, ctl_clk {periods.get('ctl_clk')} against limits {core_ns} and {control_ns} ns")
    for mode in configs[level].get("mode", []):
        value = mode.get("vars", {}).get("CORE_PERIOD_PS")
        ok = value is not None and core_ns is not None and abs(float(value) - 1000.0 * core_ns) < 1e-6
        judge(f"{level}/{mode['name']}/CORE_PERIOD_PS", ok, f"{value} ps against the limits' {core_ns} ns")
    max_delay = limits[level].get("timing", {}).get("max_delay_ns")
    judge(f"{level}/reset_bound", max_delay is not None and core_ns is not None and abs(max_delay - core_ns) < 1e-9,
          f"the limits' max_delay_ns {max_delay} is the core period {core_ns}, which the constraints use as the reset bound")

print(f"grades check: {passed} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
