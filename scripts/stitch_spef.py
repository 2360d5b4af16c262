#!/usr/bin/env python3
"""Stitch the slice parasitics into the top's across the slice boundary.

OpenSTA times a net that crosses a hierarchy boundary on the parasitic
network of its highest net, the top's. The top's extraction ends each such
net at the slice pin, and holds neither the slice-side wire nor the driver or
loads inside the slice, so a flat session that reads the two extractions
side by side times every boundary net on pin capacitances alone. This script
writes a copy of the top's parasitics in which each net that reaches a slice
pin carries the slice-side network of that port as well: the slice's port
node becomes the top's node on the slice pin, and every slice name gets the
instance's path.

Usage: stitch_spef.py TOP_SPEF SLICE_SPEF SLICE_MASTER OUTPUT
Prints the count of stitched pins; fails on a slice pin whose port net the
slice's extraction does not hold, or on a line that it cannot read.
"""

import re
import sys

SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC")


class Failure(Exception):
    pass


def read_header_and_map(lines):
    """Return the header lines, the name map and the index after them."""
    header, names = [], {}
    index = 0
    while index < len(lines) and not lines[index].startswith("*NAME_MAP"):
        header.append(lines[index])
        index += 1
    if index == len(lines):
        raise Failure("no *NAME_MAP section")
    index += 1
    while index < len(lines):
        line = lines[index]
        if line.startswith("*") and not line.startswith("*NAME_MAP"):
            fields = line.split()
            if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                names[fields[0]] = fields[1]
                index += 1
                continue
            break
        if line.strip():
            break
        index += 1
    return header, names, index


def port_nets(path):
    """Map each port of the slice to the lines of the net that carries it."""
    with open(path) as channel:
        lines = channel.read().split("\n")
    _, names, index = read_header_and_map(lines)
    ports = {}
    declared = set()
    while index < len(lines):
        if lines[index].startswith("*PORTS"):
            index += 1
            while index < len(lines) and lines[index].strip() and not lines[index].startswith("*D_NET"):
                declared.add(lines[index].split()[0])
                index += 1
            continue
        line = lines[index]
        if line.startswith("*D_NET"):
            end = index
            while not lines[end].startswith("*END"):
                end += 1
                if end == len(lines):
                    raise Failure(f"{path}: net at line {index + 1} has no *END")
            block = lines[index:end]
            for entry in block:
                if entry.startswith("*P "):
                    ports[entry.split()[1]] = block
            index = end
        index += 1
    if not declared:
        raise Failure(f"{path} has no *PORTS section")
    return names, ports, declared


def expand(token, names):
    """Resolve the name map in one node or pin name."""
    if ":" in token:
        head, tail = token.rsplit(":", 1)
    else:
        head, tail = token, None
    if head.startswith("*"):
        if head not in names:
            raise Failure(f"name {head} is not in the name map")
        head = names[head]
    return head if tail is None else f"{head}:{tail}"


def slice_part(block, instance, port, top_pin, names, declared):
    """The slice-side CONN, CAP and RES lines of one port, in top names."""
    def node(token):
        if token == port:
            return top_pin
        if ":" not in token:
            # A bare name is a port node, here of another port by coupling
            if token not in declared:
                raise Failure(f"node {token} of the slice net on {port} is neither a port nor a subnode")
            return f"{instance}:{token}"
        return f"{instance}/{expand(token, names)}"

    conn, caps, ress = [], [], []
    section = None
    total = 0.0
    for line in block[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in SECTIONS:
            section = fields[0]
            continue
        if section == "*CONN":
            if fields[0] == "*P":
                continue
            if fields[0] != "*I":
                raise Failure(f"unread connection line: {line}")
            conn.append(" ".join(["*I", node(fields[1])] + fields[2:]))
        elif section == "*CAP":
            if len(fields) == 3:
                caps.append((node(fields[1]), fields[2]))
                total += float(fields[2])
            elif len(fields) == 4:
                caps.append((node(fields[1]), node(fields[2]), fields[3]))
                total += float(fields[3])
            else:
                raise Failure(f"unread capacitance line: {line}")
        elif section == "*RES":
            if len(fields) != 4:
                raise Failure(f"unread resistance line: {line}")
            ress.append((node(fields[1]), node(fields[2]), fields[3]))
        elif section == "*INDUC":
            continue
        else:
            raise Failure(f"unread line in a slice net: {line}")
    return conn, caps, ress, total


def stitch(top_path, slice_path, master, output):
    slice_names, ports, declared = port_nets(slice_path)
    unwired = set()
    with open(top_path) as channel:
        lines = channel.read().split("\n")
    _, top_names, _ = read_header_and_map(lines)
    stitched = 0
    out = open(output, "w")
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.startswith("*D_NET"):
            out.write(line + "\n")
            index += 1
            continue
        end = index
        while not lines[end].startswith("*END"):
            end += 1
            if end == len(lines):
                raise Failure(f"{top_path}: net at line {index + 1} has no *END")
        block = lines[index:end]
        index = end + 1
        # Find the slice pins on this net
        pins = []
        for entry in block:
            fields = entry.split()
            if fields[:1] == ["*I"] and "*D" in fields and fields[fields.index("*D") + 1] == master:
                instance_token, port = fields[1].rsplit(":", 1)
                pins.append((fields[1], expand(instance_token, top_names), port))
        if not pins:
            out.write("\n".join(block) + "\n*END\n")
            continue
        conn, caps, ress = [], [], []
        added = 0.0
        for top_pin, instance, port in pins:
            if port not in ports:
                # A port that no wire inside the slice reaches has no net in
                # the slice's extraction and nothing to add
                if port not in declared:
                    raise Failure(f"the slice's extraction has no port {port}")
                unwired.add(port)
                continue
            part = slice_part(ports[port], instance, port, top_pin, slice_names, declared)
            conn += part[0]
            caps += part[1]
            ress += part[2]
            added += part[3]
            stitched += 1
        # Write the top's net with the slice parts added to each section
        head = block[0].split()
        out.write(f"{head[0]} {head[1]} {float(head[2]) + added:g}\n")
        section = None
        counts = {"*CAP": 0, "*RES": 0}
        body = {"*CONN": [], "*CAP": [], "*RES": []}
        for entry in block[1:]:
            fields = entry.split()
            if not fields:
                continue
            if fields[0] in SECTIONS:
                section = fields[0]
                continue
            if section == "*CONN":
                body["*CONN"].append(entry)
            elif section in ("*CAP", "*RES"):
                counts[section] = max(counts[section], int(fields[0]))
                body[section].append(entry)
            elif section == "*INDUC":
                continue
            else:
                raise Failure(f"unread line in a top net: {entry}")
        body["*CONN"] += conn
        number = counts["*CAP"]
        for cap in caps:
            number += 1
            body["*CAP"].append(f"{number} " + " ".join(cap))
        number = counts["*RES"]
        for res in ress:
            number += 1
            body["*RES"].append(f"{number} " + " ".join(res))
        for section in ("*CONN", "*CAP", "*RES"):
            out.write(section + "\n")
            out.write("".join(entry + "\n" for entry in body[section]))
        out.write("*END\n")
    out.close()
    if stitched == 0:
        raise Failure(f"no net of {top_path} reaches a {master} pin")
    return stitched, sorted(unwired)


def main():
    if len(sys.argv) != 5:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        count, unwired = stitch(*sys.argv[1:])
    except (Failure, OSError, ValueError) as failure:
        print(f"stitch_spef: {failure}", file=sys.stderr)
        return 1
    print(f"stitched {count} slice pins; ports with no wire inside the slice: {' '.join(unwired) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
