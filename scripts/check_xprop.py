#!/usr/bin/env python3
"""Four-state simulation after reset"""

import json
import pathlib

from check_common import Check, cell_models, kit_clock_gate, output_folder, setting

check = Check("xprop")
source = setting("XPROP_SOURCE", "rtl")
folder = output_folder(f"xprop/{source}")
macro_models = [check.need(f"rtl/memory/{name}.sv", "macro model") for name in ("fakeram7_256x32", "fakeregfile_128x64")]
bench = check.need("scripts/xprop_tb.sv", "bench")

# Icarus rejects variable indexes into the multi-dimensional arrays of
# several slice units, so Yosys elaborates the RTL first and Icarus runs the
# elaborated Verilog. The elaborated muxes pass an unknown select on as X,
# which is stricter than the if statements of the RTL.
if source == "rtl":
    design = json.loads(check.need("design.json", "design description").read_text())
    files = [str(check.need(path, "RTL file")) for path in design["files"]]
    lib_dir = pathlib.Path(setting("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    sequential = check.need(lib_dir / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "Liberty file")
    script = [f"read_liberty -lib {sequential}",
              "read_slang --top qm_top --ignore-assertions --keep-hierarchy --blackboxed-module fakeram7_256x32 "
              f"--blackboxed-module fakeregfile_128x64 {' '.join(map(str, macro_models))} {' '.join(files)}",
              "hierarchy -check -top qm_top", "proc", "bwmuxmap", "opt_clean", f"write_verilog -noattr {folder}/design.v"]
    (folder / "elaborate.ys").write_text("\n".join(script) + "\n")
    check.progress(f"elaborating {len(files)} RTL files with Yosys")
    check.run(["yosys", "-s", str(folder / "elaborate.ys")], folder / "yosys.log", 900, "yosys")
    sources = [folder / "design.v", kit_clock_gate(check, folder)]
elif source == "netlist":
    netlists = [check.need(setting("SLICE_SYNTH", "build/qm_slice/synth.v"), "slice netlist"),
                check.need(setting("TOP_SYNTH", "build/qm_top/synth.v"), "top netlist")]
    check.progress(f"simulating {' and '.join(map(str, netlists))} on cell models from Liberty")
    sources = netlists + cell_models(check, folder / "cells")
else:
    check.failed(f"XPROP_SOURCE must be rtl or netlist, not {source}")

# Build and run the bench
check.progress("compiling with Icarus")
check.run(["iverilog", "-g2012", "-o", str(folder / "xprop.vvp"), "-s", "qm_xprop_tb",
           str(bench), *map(str, macro_models), *map(str, sources)], folder / "iverilog.log", 3600, "iverilog")
check.progress("running")
output = check.run(["vvp", "-n", str(folder / "xprop.vvp")], folder / "vvp.log", int(setting("XPROP_SECONDS", "1200")), "vvp")
for line in output.splitlines():
    if line.startswith(("cycle ", "bench: ")):
        check.progress(line.removeprefix("bench: "))
verdicts = [line for line in output.splitlines() if line.startswith("XPROP ")]
if not verdicts:
    check.failed(f"the bench printed no verdict; see {folder}/vvp.log")
if not verdicts[-1].startswith("XPROP PASS"):
    first = [line for line in output.splitlines() if " is unknown " in line][:1]
    check.failed(verdicts[-1][len("XPROP FAIL "):] + (f", first at {first[0]}" if first else ""))
check.passed(f"no unknown control output on {source} ({verdicts[-1][len('XPROP PASS '):]})")
