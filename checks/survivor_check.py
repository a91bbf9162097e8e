#!/usr/bin/env python3
"""Sign-off's surviving mutants of the realignment queue and the correlator: no bench run lets them act."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MUTANTS = ["queue_mutant", "block_mutant", "carrier_mutant"]
DIRECTED = ["+test=short_snippets", "+test=realign_backlog"]
MARGIN = re.compile(r"^SURVIVOR block_mutant (\d+) tokens after a block, the nearest (\d+) cycles after it ended$")
DEPTH = re.compile(r"^SURVIVOR queue_mutant (\d+) tokens more than the design queued, deepest queue (\d+) of (\d+)$")
BACKLOG_DEPTH = 4
REFILLS = re.compile(r"^SURVIVOR carrier_mutant (\d+) refills at a boundary compared$")


def build(out, rtl):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = design["files"]
    if rtl:
        files = [os.path.join(rtl, os.path.relpath(name, "rtl")) for name in files]
    sources = files + design["bench"]["files"]
    sources += ["checks/models/sky130_fd_sc_hd__sdlclkp_4.v", "checks/survivors/cid_survivor_probes.sv"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-j", "2", "--top-module", "cid_tb", "-Mdir", out] + sources
    subprocess.run(command, cwd=ROOT, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return os.path.join(out, "Vcid_tb"), design["bench"]["plusargs"]


def judge(text, name):
    lines = [line.strip() for line in text.splitlines()]
    failures = []
    figures = {}
    for line in lines:
        if line.startswith("SURVIVOR") and " differs " in line:
            failures.append(f"{name}: {line[len('SURVIVOR '):]}")
        match = MARGIN.match(line)
        if match:
            figures["blocks"] = int(match.group(1))
            figures["margin"] = int(match.group(2))
        match = DEPTH.match(line)
        if match:
            figures["extra"] = int(match.group(1))
            figures["depth"] = int(match.group(2))
        match = REFILLS.match(line)
        if match:
            figures["refills"] = int(match.group(1))
    for mutant in MUTANTS:
        if f"SURVIVOR {mutant} same" not in lines and not any(mutant in failure for failure in failures):
            failures.append(f"{name}: no verdict for {mutant}")
    # The backlog run must reach the cases it is there for
    if name == "test=realign_backlog":
        if figures.get("depth", 0) < BACKLOG_DEPTH:
            failures.append(f"{name}: the queue held {figures.get('depth', 0)} tokens, not {BACKLOG_DEPTH}")
        if figures.get("extra", 0) == 0:
            failures.append(f"{name}: no segment of a snippet without a reference met a queued token")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        failures.append(f"{name}: the bench run did not pass")
    return figures, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "survivors"))
    parser.add_argument("--log", help="judge this saved run log instead of simulating")
    parser.add_argument("--rtl", help="a copy of rtl/ to build in its place")
    parser.add_argument("--runs", nargs="+", help="run only these plusargs entries, as +test=NAME")
    args = parser.parse_args()

    logs = {}
    if args.log:
        with open(args.log) as handle:
            logs[os.path.basename(args.log)] = handle.read()
    else:
        os.makedirs(args.out, exist_ok=True)
        binary, runs = build(args.out, args.rtl)
        for run in args.runs or runs + DIRECTED:
            name = run.replace("+", "").replace(" ", ",")
            result = subprocess.run([binary] + run.split() + ["+period_ns=12.5"], cwd=ROOT,
                                    capture_output=True, text=True, timeout=600)
            logs[name] = result.stdout
            with open(os.path.join(args.out, f"{name}.log"), "w") as handle:
                handle.write(result.stdout + result.stderr)

    failed = False
    margins = []
    for name, text in logs.items():
        figures, failures = judge(text, name)
        margin = figures.get("margin")
        if margin is not None:
            margins.append(margin)
        print(f"{name}: queue {figures.get('extra', '?')} extra tokens, deepest {figures.get('depth', '?')}; "
              f"{figures.get('blocks', 0)} tokens after a block, nearest {margin if margin is not None else '-'} "
              f"cycles after it; {figures.get('refills', '?')} boundary refills")
        for failure in failures:
            print(f"FAIL {failure}")
            failed = True
    if margins:
        print(f"nearest token after a block, over all runs: {min(margins)} cycles")
    print("SURVIVORS FAIL" if failed else "SURVIVORS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
