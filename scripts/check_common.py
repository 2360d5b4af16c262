"""Project check helpers"""

import os
import pathlib
import re
import subprocess
import sys


class Failure(Exception):
    pass


class Check:
    def __init__(self, name, raising=False):
        self.name = name
        self.raising = raising

    def progress(self, text):
        print(f"{self.name}: {text}", flush=True)

    def passed(self, figure):
        print(f"PASS {self.name} {figure}", flush=True)
        sys.exit(0)

    def failed(self, reason):
        # A worker thread cannot end the check, so it raises the reason instead.
        if self.raising:
            raise Failure(reason)
        print(f"FAIL {self.name} {reason}", flush=True)
        sys.exit(1)

    def need(self, path, what):
        path = pathlib.Path(path)
        if not path.is_file():
            self.failed(f"{what} {path} is missing")
        return path

    def run(self, command, log, seconds, what=None, env=None):
        """Run a tool into a log, failing the check on a missing tool, a crash or a time-out."""
        what = what or command[0]
        log = pathlib.Path(log)
        log.parent.mkdir(parents=True, exist_ok=True)
        full_env = dict(os.environ, **(env or {}))
        try:
            with open(log, "w") as stream:
                done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds, env=full_env)
        except FileNotFoundError:
            self.failed(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            self.failed(f"{what} timed out after {seconds} s; see {log}")
        text = log.read_text(errors="replace")
        if done.returncode != 0:
            lines = [line for line in text.splitlines() if line.strip()]
            verdicts = [line.split(" ", 2)[-1] for line in lines if line.startswith("FAIL ")]
            errors = [line for line in lines if re.search(r"error|fatal", line, re.I)]
            self.failed(f"{what} stopped with exit code {done.returncode}: "
                        f"{(verdicts or errors or lines[-1:] or ['no output'])[0].strip()[:240]}; see {log}")
        return text


def setting(name, default):
    value = os.environ.get(name, "")
    return value if value else default


def threads():
    return setting("CHECK_THREADS", "2")


def output_folder(name):
    """The check's own folder under CHECK_DIR, which trials point elsewhere."""
    folder = pathlib.Path(setting("CHECK_DIR", "build/own")) / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def database(check, level):
    """The final database of a level, or the one that SLICE_DB or TOP_DB names."""
    key = {"qm_slice": "SLICE_DB", "qm_top": "TOP_DB"}[level]
    return check.need(setting(key, f"build/{level}/final.odb"), f"{level} database")


def levels(check):
    chosen = setting("LEVELS", "qm_slice qm_top").split()
    for level in chosen:
        if level not in ("qm_slice", "qm_top"):
            check.failed(f"unknown level {level} in LEVELS")
    return chosen


def figure_lines(text, name):
    """Values of every 'FIGURE name N' line, each line read in full or reported."""
    values = []
    for line in text.splitlines():
        if not line.startswith(f"FIGURE {name}"):
            continue
        found = re.fullmatch(rf"FIGURE {name} +(-?\d+)\s*", line)
        if not found:
            return None, line
        values.append(int(found.group(1)))
    return values, None


def bench_verdict(text):
    """The bench's last verdict line, or None."""
    verdicts = [line.strip() for line in text.splitlines() if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    return verdicts[-1] if verdicts else None


def kit_clock_gate(check, folder):
    """The kit's clock gate model for each Vt, extracted from its own file at run time."""
    source = pathlib.Path(setting("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    text = check.need(source, "kit cell model").read_text()
    primitive = re.search(r"^`ifdef _udp_def_altos_latch_\n.*?^`endif\n", text, re.M | re.S)
    module = re.search(r"^module ICGx1_ASAP7_75t_R .*?^endmodule\n", text, re.M | re.S)
    if not primitive or not module:
        check.failed(f"{source} has no ICGx1_ASAP7_75t_R model")
    models = [primitive.group(0)] + [module.group(0).replace("ICGx1_ASAP7_75t_R", f"ICGx1_ASAP7_75t_{vt}") for vt in ("L", "R", "SL")]
    path = pathlib.Path(folder) / "clock_gate.v"
    path.write_text("".join(models))
    return path


def cell_models(check, folder):
    """Functional models of every kit cell, from Liberty, with the clock gates that Liberty leaves out."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    lib_dir = pathlib.Path(setting("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    libraries = sorted(lib_dir.glob("asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*"))
    if len(libraries) < 15:
        check.failed(f"found only {len(libraries)} Liberty files of the kit in {lib_dir}")
    script = [f"read_liberty -ignore_miss_func -ignore_redef {library}" for library in libraries]
    script += [f"write_verilog -noattr {folder}/cells.v"]
    (folder / "cells.ys").write_text("\n".join(script) + "\n")
    check.run(["yosys", "-q", "-s", str(folder / "cells.ys")], folder / "cells.log", 600, "yosys")
    return [folder / "cells.v", kit_clock_gate(check, folder)]
