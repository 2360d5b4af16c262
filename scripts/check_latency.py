#!/usr/bin/env python3
"""Dequeue latency bound for every slice"""

import heapq
import json
import pathlib
import re

from check_common import Check, bench_verdict, figure_lines, output_folder, setting

check = Check("latency")
bound = 9
lanes = 8
folder = output_folder("latency")
flow_home = setting("FLOW_HOME", "/opt/orfs/flow")
lib_dir = f"{flow_home}/platforms/asap7/lib/NLDM"

# Read the bench figure, unless WORKLOAD_LOG=none asks for the netlists alone
workload = setting("WORKLOAD_LOG", "build/signoff/qm_top/bench/run.test=workload.log")
measured = None
if workload == "none":
    check.progress("no bench log read, so only the netlists are judged")
else:
    log = check.need(workload, "bench log of +test=workload")
    text = log.read_text(errors="replace")
    verdict = bench_verdict(text)
    if verdict != "BENCH PASS":
        check.failed(f"the workload run did not pass ({verdict or 'no verdict'})")
    values, bad = figure_lines(text, "dequeue_latency_max")
    if bad:
        check.failed(f"cannot read the line {bad!r}")
    if len(values) != 1:
        check.failed(f"the workload run printed FIGURE dequeue_latency_max {len(values)} times, not once")
    measured = values[0]
    check.progress(f"the bench measured at most {measured} cycles from deq_valid to ptr_valid ({log})")

# Read both netlists with the cells and macros as black boxes
slice_netlist = check.need(setting("SLICE_NETLIST", "build/signoff/qm_slice/layout/final.v"), "slice netlist")
top_netlist = check.need(setting("TOP_NETLIST", "build/signoff/qm_top/layout/final.v"), "top netlist")
libraries = sorted(str(path) for path in pathlib.Path(lib_dir).glob("asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*"))
libraries += [f"{lib_dir}/fakeram7_256x32.lib", f"{lib_dir}/fakeregfile_128x64.lib"]
for library in libraries:
    check.need(library, "Liberty file")
script = [f"read_liberty -lib -ignore_redef {library}" for library in libraries]
script += [f"read_verilog -sv {slice_netlist}", f"read_verilog -sv {top_netlist}",
           "hierarchy -check -top qm_top", f"write_json {folder}/netlist.json"]
(folder / "read.ys").write_text("\n".join(script) + "\n")
check.progress(f"reading {slice_netlist} and {top_netlist}")
check.run(["yosys", "-q", "-s", str(folder / "read.ys")], folder / "yosys.log", 1200, "yosys")
modules = json.loads((folder / "netlist.json").read_text())["modules"]
for name in ("qm_top", "qm_slice"):
    if name not in modules:
        check.failed(f"the netlists hold no module {name}")

# A register's clock and scan pins carry no data, so no path is followed
# through them.
clock_pins = {"CLK", "clk", "rclk", "wclk", "SI", "SE"}


def is_sequential(kind):
    return bool(re.match(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_|fake(ram|regfile)", kind))


def is_clock_gate(kind):
    return kind.startswith("ICG")


class Graph:
    """Bits of one module, with the cells that read and drive them."""

    def __init__(self, name):
        self.module = modules[name]
        self.loads = {}
        for cell_name, cell in self.module["cells"].items():
            directions = cell.get("port_directions") or self.directions(cell["type"])
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "input":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.loads.setdefault(bit, []).append((cell_name, pin, index))

    @staticmethod
    def directions(kind):
        if kind not in modules:
            check.failed(f"no module or cell named {kind}")
        return {pin: port["direction"] for pin, port in modules[kind]["ports"].items()}

    def port_bits(self, port):
        return self.module["ports"][port]["bits"]

    def depths(self, sources):
        """Fewest registers from any source bit to every bit it reaches."""
        best = {bit: 0 for bit in sources}
        queue = [(0, bit) for bit in sources]
        while queue:
            depth, bit = heapq.heappop(queue)
            if depth > best.get(bit, 1 << 30):
                continue
            for cell_name, pin, index in self.loads.get(bit, []):
                cell = self.module["cells"][cell_name]
                kind = cell["type"]
                if is_clock_gate(kind):
                    continue
                directions = cell.get("port_directions") or self.directions(kind)
                if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                    steps = inner_depths(kind, pin, index)
                elif is_sequential(kind) and pin in clock_pins:
                    continue
                else:
                    weight = 1 if is_sequential(kind) else 0
                    steps = {(out, position): weight for out, direction in directions.items() if direction == "output"
                             for position in range(len(cell["connections"].get(out, [])))}
                for (out, position), step in steps.items():
                    target = cell["connections"].get(out, [])[position:position + 1]
                    if target and isinstance(target[0], int) and depth + step < best.get(target[0], 1 << 30):
                        best[target[0]] = depth + step
                        heapq.heappush(queue, (depth + step, target[0]))
        return best


graphs = {}
inner = {}


def inner_depths(kind, port, index):
    """Fewest registers from one input bit of a submodule to each of its output bits."""
    key = (kind, port, index)
    if key not in inner:
        graph = graphs.setdefault(kind, Graph(kind))
        reached = graph.depths([graph.port_bits(port)[index]])
        inner[key] = {(out, position): reached[bit] for out, spec in graph.module["ports"].items()
                      if spec["direction"] == "output" for position, bit in enumerate(spec["bits"]) if bit in reached}
    return inner[key]


# Trace each lane from its west pin to its east pin
top = graphs.setdefault("qm_top", Graph("qm_top"))
cells = top.module["cells"]
latencies = {}
for lane in range(lanes):
    source = top.port_bits("deq_valid")[lane]
    reached = top.depths([source])
    target = top.port_bits("ptr_valid")[lane]
    if target not in reached:
        check.failed(f"lane {lane}: no path from deq_valid[{lane}] to ptr_valid[{lane}]")
    instance = f"u_slice_{lane}"
    if instance not in cells or cells[instance]["type"] != "qm_slice":
        check.failed(f"the top has no slice instance {instance}")
    inside = inner_depths("qm_slice", "deq_valid", 0).get(("ptr_valid", 0))
    entry = reached.get(cells[instance]["connections"]["deq_valid"][0])
    # The response leaves its last register one edge before the receiver
    # captures it, so the latency is the register count plus one.
    latencies[lane] = reached[target] + 1
    check.progress(f"lane {lane}: {reached[target]} registers from deq_valid[{lane}] to ptr_valid[{lane}], "
                   f"{entry} before {instance} and {inside} inside it, so {latencies[lane]} cycles")

# Judge the bound, the lanes against each other and the bench against the netlist
worst = max(latencies.values())
if worst > bound:
    check.failed(f"lane {max(latencies, key=latencies.get)} takes {worst} cycles, over {bound}")
if len(set(latencies.values())) != 1:
    check.failed(f"lanes differ: {', '.join(f'{lane} {cycles}' for lane, cycles in latencies.items())}")
if measured is None:
    check.passed(f"{worst} cycles on every lane (at most {bound}), bench not read")
if measured > bound:
    check.failed(f"the bench measured {measured} cycles, over {bound}")
if measured != worst:
    check.failed(f"the bench measured {measured} cycles, but the netlists give {worst}")
check.passed(f"{worst} cycles on every lane (at most {bound}), bench {measured}")
