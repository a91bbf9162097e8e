"""The top-level bench built with Verilator beside a probe, and its runs' logs."""

import json
import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# The level's design description: design.json for cid_top, designs/NAME.json for a derivative
DESIGN_JSON = os.environ.get("DESIGN_JSON", "design.json")


def description():
    with open(os.path.join(ROOT, DESIGN_JSON)) as handle:
        return json.load(handle)


def level_top():
    return description()["top"]


def checks_folder(name):
    """An own check's output folder: build/checks/NAME for cid_top, build/checks/LEVEL/NAME for a derivative."""
    top = level_top()
    return os.path.join(ROOT, "build", "checks", *([] if top == "cid_top" else [top]), name)


def build(out, probe, jobs, rtl=None, flags=()):
    """probe may be None for the bench alone; flags go to Verilator as they are."""
    design = description()
    defines = design.get("defines") or []
    defines += [name for name in design["bench"].get("defines") or [] if name not in defines]
    flags = [f"-D{name}" for name in defines] + list(flags)
    files = design["files"]
    if rtl:
        files = [os.path.join(rtl, os.path.relpath(name, "rtl")) for name in files]
    sources = files + design["bench"]["files"]
    sources += ["checks/models/sky130_fd_sc_hd__sdlclkp_4.v"] + ([probe] if probe else [])
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-j", str(jobs), "--top-module", "cid_tb", "-Mdir", out] + list(flags) + sources
    subprocess.run(command, cwd=ROOT, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return os.path.join(out, "Vcid_tb"), design["bench"]["plusargs"]


def run_logs(binary, runs, out):
    """Runs each (name, plusargs) at the core clock's period and returns the standard output by name."""
    logs = {}
    for name, plusargs in runs:
        result = subprocess.run([binary] + plusargs + ["+period_ns=12.5"], cwd=ROOT,
                                capture_output=True, text=True, timeout=600)
        logs[name] = result.stdout
        with open(os.path.join(out, f"{name}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
    return logs


def bench_failed(lines):
    return "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines)
