#!/usr/bin/env python3
"""Flat timing across both levels"""

import concurrent.futures
import fnmatch
import pathlib
import re
import sys
import tomllib

from check_common import Check, Failure, output_folder, setting, threads

check = Check("flat_timing")
folder = output_folder("flat")
modes = setting("MODES", "func shift bist").split()
corners = setting("CORNERS", "SS FF").split()
macro_margin_ps = 40.0

# Find the signed-off netlists and parasitics of both levels
signoff = pathlib.Path(setting("SIGNOFF_DIR", "build/signoff"))
top_netlist = check.need(setting("TOP_NETLIST", signoff / "qm_top/layout/final.v"), "top netlist")
slice_netlist = check.need(setting("SLICE_NETLIST", signoff / "qm_slice/layout/final.v"), "slice netlist")
parasitics = setting("PARASITICS", "extracted")
spef = {}
for corner in corners:
    for level, key in (("qm_top", "TOP_SPEF"), ("qm_slice", "SLICE_SPEF")):
        if parasitics == "none":
            spef[level, corner] = "none"
            continue
        path = setting(key, str(signoff / level / "parasitics" / "{corner}.spef")).replace("{corner}", corner)
        spef[level, corner] = check.need(path, f"{level} {corner} parasitics")

# Take each slice budget from the slice's configuration: for each port, the
# first entry that matches and gives the key binds, as in sign-off.
configs = [tomllib.loads(check.need(path, "slice configuration").read_text()) for path in ("signoff/qm_slice.toml", "signoff/qm_slice.limits.toml")]
lines = []
for mode in modes:
    for config in configs:
        clocks = [entry for entry in config.get("timing", {}).get("clock", [])
                  if fnmatch.fnmatch("core_clk", entry["name"]) and mode in entry.get("modes", [mode])]
        if clocks:
            hold, setup = clocks[0]["uncertainty_ns"]
            lines.append(f"uncertainty {mode} {hold * 1e3:g} {setup * 1e3:g}")
            break
    else:
        check.failed(f"the slice configuration gives core_clk no uncertainty in {mode}")
    for config in configs:
        for entry in config.get("timing", {}).get("port", []):
            if mode not in entry.get("modes", [mode]):
                continue
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            for key, direction in (("input_ns", "input"), ("output_ns", "output")):
                if key in entry:
                    low, high = entry[key]
                    lines.extend(f"{direction} {mode} {name} {low * 1e3:g} {high * 1e3:g}" for name in names)
budgets = folder / "budgets.txt"
budgets.write_text("\n".join(lines) + "\n")
check.progress(f"{len(lines)} budget entries from the slice configuration in {budgets}")

# Run one timing session for each mode and corner, SESSIONS at a time
sdc_dir = setting("SDC_DIR", "constraints/qm_top")
worker = Check("flat_timing", raising=True)

# Stitch each corner's slice-side wires into the top's boundary nets, which
# OpenSTA would otherwise time on pin capacitances alone
stitched = {}
for corner in corners:
    if spef["qm_top", corner] == "none":
        stitched[corner] = "none"
        continue
    stitched[corner] = folder / f"stitched_{corner}.spef"
    check.run([sys.executable, "scripts/stitch_spef.py", str(spef["qm_top", corner]), str(spef["qm_slice", corner]),
                "qm_slice", str(stitched[corner])], folder / f"stitch_{corner}.log", 600,
               f"stitching the {corner} parasitics", {})
    check.progress((folder / f"stitch_{corner}.log").read_text().strip().splitlines()[-1])


def session(mode, corner):
    try:
        return mode, corner, attempt(mode, corner), None
    except Failure as failure:
        return mode, corner, None, str(failure)


def attempt(mode, corner):
    name = f"{mode}_{corner}"
    result = folder / f"{name}.txt"
    result.unlink(missing_ok=True)
    env = {"MODE": mode, "CORNER": corner, "RESULT": str(result), "BUDGETS": str(budgets),
           "TOP_NETLIST": str(top_netlist), "SLICE_NETLIST": str(slice_netlist),
           "TOP_SPEF": str(stitched[corner]), "SLICE_SPEF": str(spef["qm_slice", corner]),
           "SDC": f"{sdc_dir}/{mode}.sdc"}
    check.progress(f"timing {mode} at {corner}")
    worker.run(["sta", "-threads", threads(), "-no_init", "-exit", "scripts/flat_timing.tcl"],
              folder / f"{name}.log", int(setting("SESSION_SECONDS", "3600")), f"the {mode} {corner} session", env)
    if not result.is_file():
        worker.failed(f"the {mode} {corner} session wrote no result; see {folder / name}.log")
    return result.read_text()


def number(text, mode, corner, line):
    try:
        return float(text)
    except ValueError:
        check.failed(f"cannot read the {mode} {corner} result line {line!r}")


with concurrent.futures.ThreadPoolExecutor(max_workers=int(setting("SESSIONS", "2"))) as pool:
    outcomes = list(pool.map(lambda pair: session(*pair), [(mode, corner) for mode in modes for corner in corners]))

# Read every result line
for mode, corner, text, failure in outcomes:
    if failure:
        check.failed(failure)
misses = []
worst = {}
budget_worst = {}
macro_worst = None
for mode, corner, text, _ in outcomes:
    for line in text.splitlines():
        fields = line.split() or [""]
        if fields[0] == "WORST" and len(fields) == 4:
            slack = number(fields[2], mode, corner, line)
            check.progress(f"{mode} {corner} {fields[1]}: worst slack {slack:.1f} ps at {fields[3]}")
            worst[mode, corner, fields[1]] = slack
            if slack < 0:
                misses.append(f"{mode} {corner} {fields[1]} {slack:.1f} ps at {fields[3]}")
        elif fields[0] == "MEAN" and len(fields) == 3:
            check.progress(f"{mode} {corner} {fields[1]}: mean register clock arrival {fields[2]} ps")
        elif fields[0] == "BUDGET" and len(fields) == 5:
            margin = number(fields[3], mode, corner, line)
            key = (mode, corner, fields[2])
            if key not in budget_worst or margin < budget_worst[key][0]:
                budget_worst[key] = (margin, f"{fields[1]}/{fields[4]}")
            if margin < 0:
                misses.append(f"{fields[1]}/{fields[4]} misses its {mode} {corner} {fields[2]} budget by {-margin:.1f} ps")
        elif fields[0] == "JUDGED" and len(fields) == 3:
            if number(fields[2], mode, corner, line) == 0:
                check.failed(f"no budgeted pin of {fields[1]} was timed in {mode} {corner}")
        elif fields[0] == "MACRO" and len(fields) == 4:
            for slack in (number(field, mode, corner, line) for field in fields[2:]):
                if macro_worst is None or slack < macro_worst[0]:
                    macro_worst = (slack, fields[1])
                if slack < macro_margin_ps:
                    misses.append(f"macro {fields[1]} has {slack:.1f} ps, under {macro_margin_ps} ps")
        else:
            check.failed(f"cannot read the {mode} {corner} result line {line!r}")
for mode, corner, _, _ in outcomes:
    if (mode, corner, "hold") not in worst:
        check.failed(f"the {mode} {corner} result gives no worst slack; see {folder}/{mode}_{corner}.txt")
for (mode, corner, kind), (margin, pin) in sorted(budget_worst.items()):
    check.progress(f"{mode} {corner} slice {kind} budgets: least margin {margin:.1f} ps at {pin}")
if "func" in modes and "SS" in corners:
    if macro_worst is None:
        check.failed("no macro path was timed in func at SS")
    check.progress(f"macro paths in every slice copy: worst {macro_worst[0]:.1f} ps at {macro_worst[1]}")

# Judge
setup = min((value for (mode, corner, kind), value in worst.items() if kind == "setup"), default=None)
hold = min(value for (mode, corner, kind), value in worst.items() if kind == "hold")
budget = min((margin for margin, _ in budget_worst.values()), default=None)
figure = (f"{', '.join(modes)} at {' and '.join(corners)}: setup {'not timed' if setup is None else f'{setup:.1f} ps'}, "
          f"hold {hold:.1f} ps, least budget margin {'none' if budget is None else f'{budget:.1f} ps'}")
if misses:
    check.failed(f"{len(misses)} misses, first: {misses[0]} ({figure})")
if parasitics == "none" or setting("IDEAL_CLOCKS", "0") != "0":
    check.failed(f"ran without extracted parasitics or with ideal clocks, so it is only a trial ({figure})")
check.passed(figure)
