#!/usr/bin/env python3
"""Realignment latency: every snippet's loop update at most LIMIT cycles after the port accepted its last sample."""

import argparse
import os
import re
import sys

from bench_probe import ROOT, bench_failed, build, checks_folder, description, level_top, run_logs

LINE = re.compile(r"^LATENCY carrier (\d+) (?:cycles (\d+)|(held)|(none))$")
RUNS = ["latency", "lengths", "workload", "realign"]

# The case in which a carrier's next snippet of 64 samples starts 24 cycles after a 449-sample one, the longest
# chain across snippets (two dump sets, then the combine's peak-lag write)
CHAIN = (449, 64)
CHAIN_GAP = 23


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


def case_snippets(path):
    """Snippets of a case file as the probe reports them: (carrier, length, gap before the first sample, and the
    length of the carrier's previous snippet if that one ended on the command just before, else None)."""
    snippets = []
    open_snippet = None
    previous_end = None
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")][1:]
    for index, word in enumerate(words):
        op, gap, payload = word >> 72, (word >> 56) & 0xFFFF, word & (2 ** 56 - 1)
        if op != 0x01:
            continue
        first, last, carrier = (payload >> 44) & 1, (payload >> 45) & 1, (payload >> 40) & 15
        if first:
            follows = None
            if previous_end and previous_end[0] == index - 1 and previous_end[2] == carrier:
                follows = previous_end[1]
            open_snippet = [carrier, 0, gap, follows]
        elif open_snippet is None:
            continue
        open_snippet[1] += 1
        if last or open_snippet[1] == 512:
            snippets.append(tuple(open_snippet))
            previous_end = (index, open_snippet[1], open_snippet[0])
            open_snippet = None
    return snippets


def judge_chains(text, snippets):
    """Each LATENCY line paired with its snippet, carrier by carrier, and the chain snippets' figures."""
    results = {carrier: [] for carrier in range(16)}
    for line in text.splitlines():
        match = LINE.match(line.strip())
        if match:
            results[int(match.group(1))].append(match.group(2) or match.group(3) or match.group(4))
    failures = []
    figures = []
    taken = {carrier: 0 for carrier in range(16)}
    for carrier, length, gap, follows in snippets:
        if taken[carrier] >= len(results[carrier]):
            failures.append(f"carrier {carrier}: {length}-sample snippet has no LATENCY line")
            return figures, failures
        result = results[carrier][taken[carrier]]
        taken[carrier] += 1
        if (follows, length) == CHAIN and gap == CHAIN_GAP:
            figures.append((carrier, result))
    if any(taken[carrier] != len(results[carrier]) for carrier in range(16)):
        failures.append("more LATENCY lines than snippets in the case")
    measured = [result for _, result in figures if result.isdigit()]
    if not measured:
        failures.append(f"no {CHAIN[1]}-sample snippet {CHAIN_GAP + 1} cycles after a {CHAIN[0]}-sample one "
                        "of its carrier was measured")
    return figures, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, default=21)
    top = level_top()
    parser.add_argument("--out", default=checks_folder("latency"))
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

    # The chain case, snippet by snippet
    if "latency" in logs and not args.log:
        cases = description()["bench"]["data"][0]
        figures, failures = judge_chains(logs["latency"], case_snippets(os.path.join(ROOT, cases, "latency.cmd.hex")))
        for carrier, result in figures:
            figure = f"{result} cycles" if result.isdigit() else result
            print(f"latency: carrier {carrier}, {CHAIN[1]} samples {CHAIN_GAP + 1} cycles after {CHAIN[0]}: {figure}")
        for failure in failures:
            print(f"FAIL latency: {failure}")
            failed = True
    print(f"{top}: LATENCY FAIL" if failed else f"{top}: LATENCY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
