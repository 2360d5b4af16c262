#!/usr/bin/env python3
"""Scan chain list and shift simulation"""

import pathlib
import re

from check_common import Check, cell_models, database, levels, output_folder, setting, threads

check = Check("scan")
folder = output_folder("scan")
balance = 0.10
own_chains = {"qm_slice": 8, "qm_top": 4}
slice_chains_at_top = 64


def read_chains(path):
    """Chains of a chain list: index, in and out port, flop count, lockups and inversions."""
    chains = []
    for line in check.need(path, "chain list").read_text().splitlines():
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 7:
                check.failed(f"cannot read the line {line!r} of {path}")
            chains.append({"in": fields[2], "out": fields[3], "length": int(fields[4]),
                           "lockups": int(fields[5]), "inversions": int(fields[6])})
    return chains


def ports(netlist, module):
    """Direction and width of each port of a module in a written netlist."""
    text = netlist.read_text()
    body = re.search(rf"^module {module}\b.*?^endmodule", text, re.M | re.S)
    if not body:
        check.failed(f"{netlist} holds no module {module}")
    found = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body.group(0), re.M):
        found[name] = (direction, int(msb) + 1 if msb else 1)
    return found


def shift_bench(level, netlist, chains):
    """A bench that shifts a pseudo-random stream through every chain and checks each output."""
    cycles = max(chain["length"] for chain in chains) + 64
    lines = ["`timescale 1ns/1ps", "", "module qm_scan_tb;", ""]
    connections = []
    for name, (direction, width) in sorted(ports(netlist, level).items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            start = {"test_mode": "1", "scan_enable": "1"}.get(name, "0")
            lines.append(f"    reg {vector}{name} = {start};")
        else:
            lines.append(f"    wire {vector}{name};")
        connections.append(f".{name}({name})")
    clocks = [name for name in ("core_clk", "fabric_clk") if name in ports(netlist, level)]
    lines += ["", "    // Shift clocks at 100 MHz, in phase"]
    lines += [f"    always #5 {clock} = ~{clock};" for clock in clocks]
    lines += ["", f"    {level} dut ({', '.join(connections)});", "",
              "    integer cycle = 0;", "    integer errors = 0;", "    reg [31:0] lfsr [0:%d];" % (len(chains) - 1)]
    lines += [f"    reg [{chain['length'] + 1}:0] history_{index} = 0;" for index, chain in enumerate(chains)]
    lines += ["", "    initial begin"]
    lines += [f"        lfsr[{index}] = 32'h{0x1234567 * (index + 1) & 0xffffffff or 1:08x};" for index in range(len(chains))]
    lines += ["    end", "", "    // Check each output, then apply the next bit to each input",
              "    always @(negedge core_clk) begin", "        cycle = cycle + 1;"]
    for index, chain in enumerate(chains):
        length, invert = chain["length"], chain["inversions"] % 2
        lines += [f"        if (cycle > {length} && {chain['out']} !== (history_{index}[{length - 1}] ^ 1'b{invert})) begin",
                  "            errors = errors + 1;",
                  f"            if (errors <= 10) $display(\"cycle %0d: {chain['out']} is %b, expected %b\", cycle, {chain['out']}, "
                  f"history_{index}[{length - 1}] ^ 1'b{invert});",
                  "        end",
                  f"        {chain['in']} = lfsr[{index}][0];",
                  f"        history_{index} = {{history_{index}[{length}:0], lfsr[{index}][0]}};",
                  f"        lfsr[{index}] = {{lfsr[{index}][30:0], lfsr[{index}][31] ^ lfsr[{index}][21] ^ lfsr[{index}][1] ^ lfsr[{index}][0]}};"]
    lines += [f"        if (cycle == {cycles}) begin",
              f"            if (errors == 0) $display(\"SCAN PASS {len(chains)} chains over %0d cycles\", cycle);",
              "            else $display(\"SCAN FAIL %0d wrong bits\", errors);",
              "            $finish;", "        end", "    end", "", "endmodule", ""]
    bench = folder / f"{level}_tb.v"
    bench.write_text("\n".join(lines))
    return bench, cycles


figures = []
models = None
for level in levels(check):
    path = database(check, level)

    # Trace the chains in the database and write the chain list
    check.progress(f"tracing the chains of {path}")
    output = check.run(["openroad", "-threads", threads(), "-no_init", "-exit", "scripts/scan_chains.tcl"], folder / f"{level}_trace.log", 900,
                       "the chain trace", {"DATABASE": str(path), "OUT_DIR": str(folder)})
    for line in output.splitlines():
        if line.startswith("scan: "):
            check.progress(line.removeprefix("scan: "))
    chains = read_chains(folder / f"{level}.chains")

    # Judge the chain count and balance of the level's own chains
    own = [chain for chain in chains if not chain["in"].startswith("slice_")]
    passing = [chain for chain in chains if chain["in"].startswith("slice_")]
    wanted_through = slice_chains_at_top if level == "qm_top" else 0
    if len(own) != own_chains[level] or len(passing) != wanted_through:
        check.failed(f"{level} has {len(own)} chains of its own and {len(passing)} through slices, "
                     f"not {own_chains[level]} and {wanted_through}")
    longest = max(chain["length"] for chain in own)
    shortest = min(chain["length"] for chain in own)
    if shortest < (1 - balance) * longest:
        check.failed(f"{level} chains range from {shortest} to {longest} flops, more than {balance:.0%} below the longest")

    # Shift through every chain on the level's netlist
    netlists = [folder / f"{level}.v"]
    if level == "qm_top":
        netlists.append(check.need(folder / "qm_slice.v", "slice netlist from the slice's trace"))
        if "qm_slice" not in levels(check):
            check.progress(f"using the slice netlist and chain list of an earlier run in {folder}")
    models = models or cell_models(check, folder / "cells")
    bench, cycles = shift_bench(level, netlists[0], chains)
    check.progress(f"shifting {cycles} cycles through {len(chains)} chains of {level}")
    macro_models = [check.need(f"rtl/memory/{name}.sv", "macro model") for name in ("fakeram7_256x32", "fakeregfile_128x64")]
    program = folder / f"{level}.vvp"
    check.run(["iverilog", "-g2012", "-o", str(program), "-s", "qm_scan_tb", str(bench), *map(str, netlists),
               *map(str, models), *map(str, macro_models)], folder / f"{level}_iverilog.log", 3600, "iverilog")
    output = check.run(["vvp", "-n", str(program)], folder / f"{level}_vvp.log", int(setting("SCAN_SECONDS", "7200")), "vvp")
    for line in output.splitlines()[:10]:
        if line.startswith("cycle "):
            check.progress(line)
    verdicts = [line for line in output.splitlines() if line.startswith("SCAN ")]
    if not verdicts:
        check.failed(f"the shift bench of {level} printed no verdict; see {folder}/{level}_vvp.log")
    if not verdicts[-1].startswith("SCAN PASS"):
        check.failed(f"{level}: {verdicts[-1][len('SCAN FAIL '):]}")
    check.progress(f"{level}: {verdicts[-1][len('SCAN PASS '):]}")
    figures.append(f"{level} {len(chains)} chains of {shortest} to {longest} flops")

check.passed(f"{', '.join(figures)}, every chain shifts; chain lists in {folder}")
