#!/usr/bin/env python3
"""Realignment latency: every snippet's loop update at most LIMIT cycles after the port accepted its last sample."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LINE = re.compile(r"^LATENCY carrier (\d+) (?:cycles (\d+)|(held)|(none))$")
RUNS = ["latency", "lengths", "workload", "realign"]


def build(out):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = design["files"] + design["bench"]["files"]
    sources += ["checks/models/sky130_fd_sc_hd__sdlclkp_4.v", "checks/latency/cid_latency_probe.sv"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", "4", "--top-module", "cid_tb",
               "-Mdir", out] + sources
    subprocess.run(command, cwd=ROOT, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return os.path.join(out, "Vcid_tb")


def judge(text, limit, name):
    # Every LATENCY line must parse, the run must pass, and at least one snippet must be measured.
    worst = None
    measured = 0
    held = 0
    without = 0
    failures = []
    for line in text.splitlines():
        if not line.startswith("LATENCY"):
            continue
        match = LINE.match(line.strip())
        if not match:
            failures.append(f"{name}: unreadable line: {line.strip()}")
            continue
        if match.group(3):
            held += 1
            continue
        if match.group(4):
            without += 1
            continue
        cycles = int(match.group(2))
        measured += 1
        worst = cycles if worst is None else max(worst, cycles)
        if cycles > limit:
            failures.append(f"{name}: carrier {match.group(1)} updated {cycles} cycles after its last sample")
    lines = [line.strip() for line in text.splitlines()]
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        failures.append(f"{name}: the bench run did not pass")
    if measured == 0:
        failures.append(f"{name}: no snippet was measured")
    return worst, measured, held, without, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, default=21)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "latency"))
    parser.add_argument("--log", help="judge this saved run log instead of simulating")
    args = parser.parse_args()

    logs = {}
    if args.log:
        with open(args.log) as handle:
            logs[os.path.basename(args.log)] = handle.read()
    else:
        os.makedirs(args.out, exist_ok=True)
        binary = build(args.out)
        for run in RUNS:
            result = subprocess.run([binary, f"+test={run}", "+period_ns=12.5"], cwd=ROOT,
                                    capture_output=True, text=True, timeout=600)
            logs[run] = result.stdout
            with open(os.path.join(args.out, f"{run}.log"), "w") as handle:
                handle.write(result.stdout + result.stderr)

    failed = False
    for name, text in logs.items():
        worst, measured, held, without, failures = judge(text, args.limit, name)
        print(f"{name}: {measured} snippets measured, worst {worst} cycles, limit {args.limit}; "
              f"{held} held by the sequencer, {without} without an update")
        for failure in failures:
            print(f"FAIL {failure}")
            failed = True
    print("LATENCY FAIL" if failed else "LATENCY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
