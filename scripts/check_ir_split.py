#!/usr/bin/env python3
"""IR drop split between the levels"""

import json
import re
import tomllib

from check_common import Check, setting

check = Check("ir_split")

# Each level's sign-off judges its own drop against its own share. What no
# level sees is the sum: a slice's drop adds to the top's drop at the slice's
# pins, so both shares and both measured drops must fit in the 3% of each rail.
total_max = 3.0

# Read each level's share from its locked limits
shares = {}
for level in ("qm_slice", "qm_top"):
    path = check.need(f"signoff/{level}.limits.toml", f"{level} limits")
    share = tomllib.loads(path.read_text()).get("limits", {}).get("ir_drop_pct")
    if share is None:
        check.failed(f"{path} sets no ir_drop_pct")
    shares[level] = float(share)
check.progress(f"shares: slice {shares['qm_slice']}%, top {shares['qm_top']}%")
if sum(shares.values()) > total_max:
    check.failed(f"the shares add up to {sum(shares.values()):g}%, over {total_max}%")

# Read each rail's drop from the ir check of each level's report
drops = {}
for level in shares:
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
    if ir.get("status") not in ("pass", "fail", "open"):
        check.failed(f"the ir check of {level} did not run ({ir.get('status')}: {'; '.join(ir.get('notes', []))[:200]})")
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
        check.progress(f"{level} {rail}: {drop:.3f}% (its own share {shares[level]}%)")
    drops[level] = rails

# Judge each rail's sum
misses = []
figures = []
for rail in sorted(set(drops["qm_slice"]) | set(drops["qm_top"])):
    for level in shares:
        if rail not in drops[level]:
            check.failed(f"{level} reports no drop on {rail}")
    total = drops["qm_slice"][rail] + drops["qm_top"][rail]
    check.progress(f"{rail}: slice and top together {total:.3f}% (at most {total_max}%)")
    if total > total_max:
        misses.append(f"{rail} {drops['qm_slice'][rail]:.2f}% + {drops['qm_top'][rail]:.2f}% = {total:.2f}%, over {total_max}%")
    figures.append(f"{rail} {drops['qm_slice'][rail]:.2f}% + {drops['qm_top'][rail]:.2f}% = {total:.2f}%")

if misses:
    check.failed(", ".join(misses))
check.passed(", ".join(figures))
