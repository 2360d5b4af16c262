#!/usr/bin/env python3
"""IR drop split between the levels"""

import json
import re

from check_common import Check, setting

check = Check("ir_split")

# The 3% of each rail is shared out, since a slice's own drop adds to the top's.
shares = {"qm_slice": 1.0, "qm_top": 2.0}
total_max = 3.0

drops = {}
for level, share in shares.items():
    path = check.need(setting(f"{level.upper()}_REPORT", f"build/signoff/{level}/report.json"), f"{level} sign-off report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        check.failed(f"{path} is no JSON report: {error}")
    if report.get("top") != level:
        check.failed(f"{path} is the report of {report.get('top')}, not {level}")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        check.failed(f"{path} has no ir check; run signoff with the layout group")
    if ir.get("status") not in ("pass", "fail"):
        check.failed(f"the ir check of {level} did not run ({ir.get('status')}: {'; '.join(ir.get('notes', []))[:200]})")

    # Read each rail's drop from its item
    rails = {}
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        found = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if not found:
            check.failed(f"cannot read the drop of {level} {item['name']}: {item.get('text')!r}")
        rails[item["name"][5:]] = float(found.group(1))
    if not rails:
        check.failed(f"the ir check of {level} reports no rail")
    for rail, drop in sorted(rails.items()):
        check.progress(f"{level} {rail}: {drop:.3f}% (share {share}%)")
    drops[level] = rails

# Judge each rail at each level and summed
misses = []
figures = []
rails = sorted(set(drops["qm_slice"]) | set(drops["qm_top"]))
for rail in rails:
    for level, share in shares.items():
        if rail not in drops[level]:
            check.failed(f"{level} reports no drop on {rail}")
        if drops[level][rail] > share:
            misses.append(f"{level} {rail} {drops[level][rail]:.2f}% over its {share}%")
    total = drops["qm_slice"][rail] + drops["qm_top"][rail]
    check.progress(f"{rail}: slice and top together {total:.3f}% (at most {total_max}%)")
    if total > total_max:
        misses.append(f"{rail} {total:.2f}% in all, over {total_max}%")
    figures.append(f"{rail} {drops['qm_slice'][rail]:.2f}% + {drops['qm_top'][rail]:.2f}% = {total:.2f}%")

if misses:
    check.failed(", ".join(misses))
check.passed(", ".join(figures))
