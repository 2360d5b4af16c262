#!/usr/bin/env python3
"""Deliberate test bug: long wires to one slice"""

import re
import sys

# Scale the resistance and capacitance of every top net that reaches a pin of
# one slice instance, in place, as if that slice stood far from its station.
path, instance, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(path).read()
names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.index("*D_NET")], re.M))
aliases = {instance} | {key for key, name in names.items() if name == instance}
sections = re.split(r"(?=^\*D_NET )", text, flags=re.M)
stretched = 0
for number, section in enumerate(sections):
    pins = re.findall(r"^\*I (\S+):\S+ ", section, re.M)
    if not any(pin in aliases for pin in pins):
        continue
    lines = []
    part = ""
    for line in section.split("\n"):
        if line.startswith("*"):
            part = line.split()[0]
        fields = line.split()
        if part in ("*RES", "*CAP") and len(fields) in (3, 4) and fields[0].isdigit():
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            line = " ".join(fields)
        elif line.startswith("*D_NET"):
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            line = " ".join(fields)
        lines.append(line)
    sections[number] = "\n".join(lines)
    stretched += 1
open(path, "w").write("".join(sections))
print(f"stretch_slice_wires: {stretched} nets of {instance} scaled by {factor:g} in {path}")
