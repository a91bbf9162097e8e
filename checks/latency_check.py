#!/usr/bin/env python3
"""Realignment latency: every snippet's loop update at most LIMIT cycles after the port accepted its last sample."""

import argparse
import os
import re
import sys

from bench_probe import ROOT, bench_failed, build, run_logs

LINE = re.compile(r"^LATENCY carrier (\d+) (?:cycles (\d+)|(held)|(none))$")
RUNS = ["latency", "lengths", "workload", "realign"]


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
    if bench_failed(lines):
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
        binary, _ = build(args.out, "checks/latency/cid_latency_probe.sv", 4)
        logs = run_logs(binary, [(run, [f"+test={run}"]) for run in RUNS], args.out)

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
