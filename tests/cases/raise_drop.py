#!/usr/bin/env python3
"""Deliberate test bug: a higher drop in a sign-off report"""

import json
import sys

# Rewrite every rail's drop in the ir check of a report, in place.
path, drop = sys.argv[1], float(sys.argv[2])
report = json.load(open(path))
for item in report["checks"]["ir"]["items"]:
    if item["name"].startswith("drop/"):
        item["text"] = f"{drop:.5g} % " + item["text"].split(" ", 2)[-1]
json.dump(report, open(path, "w"), indent=1)
print(f"raise_drop: every rail of {path} set to {drop}%")
