#!/usr/bin/env python3
"""Sign-off's surviving mutants of the realignment queue and the correlator: no bench run lets them act."""

import argparse
import os
import re
import sys

from bench_probe import bench_failed, build, checks_folder, level_top, run_logs

MUTANTS = ["queue_mutant", "block_mutant", "carrier_mutant"]
DIRECTED = ["+test=short_snippets", "+test=realign_backlog"]
MARGIN = re.compile(r"^SURVIVOR block_mutant (\d+) tokens after a block, the nearest (\d+) cycles after it ended$")
DEPTH = re.compile(r"^SURVIVOR queue_mutant (\d+) tokens more than the design queued, deepest queue (\d+) of (\d+)$")
BACKLOG_DEPTH = 4
REFILLS = re.compile(r"^SURVIVOR carrier_mutant (\d+) refills at a boundary compared$")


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
    if bench_failed(lines):
        failures.append(f"{name}: the bench run did not pass")
    return figures, failures


def main():
    parser = argparse.ArgumentParser()
    top = level_top()
    parser.add_argument("--out", default=checks_folder("survivors"))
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
        binary, runs = build(args.out, "checks/survivors/cid_survivor_probes.sv", 2, args.rtl)
        chosen = args.runs or runs + [run for run in DIRECTED if run not in runs]
        logs = run_logs(binary, [(run.replace("+", "").replace(" ", ","), run.split()) for run in chosen], args.out)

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
    print(f"{top}: SURVIVORS FAIL" if failed else f"{top}: SURVIVORS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
