#!/usr/bin/env python3
"""Memory BIST cycle count and results"""

import re

from check_common import Check, bench_verdict, figure_lines, setting

check = Check("bist")
cycles_max = 20000
macros = 48

path = check.need(setting("BIST_LOG", "build/signoff/qm_top/bench/run.test=bist.log"), "bench log of +test=bist")
text = path.read_text(errors="replace")
check.progress(f"reading {path}")

# The run itself must pass
verdict = bench_verdict(text)
if verdict != "BENCH PASS":
    check.failed(f"the bist run did not pass ({verdict or 'no verdict'})")

# Read the cycle count
values, bad = figure_lines(text, "bist_cycles")
if bad:
    check.failed(f"cannot read the line {bad!r}")
if len(values) != 1:
    check.failed(f"the run printed FIGURE bist_cycles {len(values)} times, not once")
cycles = values[0]
check.progress(f"march took {cycles} core cycles (at most {cycles_max})")

# Read one result for each macro, as read back over AHB-Lite
results = {}
for line in text.splitlines():
    if not line.startswith("BIST macro"):
        continue
    found = re.fullmatch(r"BIST macro (\d+) (pass|fail)\s*", line)
    if not found:
        check.failed(f"cannot read the line {line!r}")
    index = int(found.group(1))
    if index >= macros or index in results:
        check.failed(f"macro {index} is out of range or reported twice")
    results[index] = found.group(2)
missing = [index for index in range(macros) if index not in results]
if missing:
    check.failed(f"no result for {len(missing)} of {macros} macros (first {missing[0]})")
failed = [index for index, result in sorted(results.items()) if result != "pass"]
for slice_index in range(macros // 6):
    row = " ".join(results[6 * slice_index + macro] for macro in range(6))
    check.progress(f"slice {slice_index}: link banks 0 to 3, head and tail table: {row}")
roles = ["link bank 0", "link bank 1", "link bank 2", "link bank 3", "head table", "tail table"]
named = [f"{index} (slice {index // 6}, {roles[index % 6]})" for index in failed]

if cycles <= 0 or cycles > cycles_max:
    check.failed(f"the march took {cycles} cycles, not 1 to {cycles_max}")
if len(failed) == 1:
    check.failed(f"macro {named[0]} failed")
if failed:
    check.failed(f"{len(failed)} macros failed: {', '.join(named[:4])}{' and more' if len(failed) > 4 else ''}")
check.passed(f"{cycles} cycles, {macros} of {macros} macros pass")
