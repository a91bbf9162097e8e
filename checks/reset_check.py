#!/usr/bin/env python3
"""No stream transfer at a clk edge at which the ingress or the event queue is in reset."""

import argparse
import os
import re
import sys

from bench_probe import bench_failed, build, checks_folder, level_top, run_logs

PROBE = "checks/reset/cid_reset_probe.sv"
RUN = "+test=reset_sweep"
SUMMARY = re.compile(r"^RESET_PROBE resets (\d+), third edge with a sample (\d+), with an event (\d+); "
                     r"taken in reset: samples (\d+), events (\d+)$")
TAKEN = re.compile(r"^RESET_PROBE (sample|event) taken at cycle \d+, clk edge \d+ after rst_n fell, "
                   r"with the (ingress|event queue) in reset$")


def judge(text, name):
    lines = [line.strip() for line in text.splitlines()]
    failures = []
    figures = None
    for line in lines:
        if not line.startswith("RESET_PROBE"):
            continue
        match = SUMMARY.match(line)
        if match:
            figures = [int(group) for group in match.groups()]
        elif TAKEN.match(line):
            failures.append(f"{name}: {line[len('RESET_PROBE '):]}")
        else:
            failures.append(f"{name}: unreadable line: {line}")
    if figures is None:
        failures.append(f"{name}: the probe printed no counts")
    else:
        resets, samples_met, events_met, samples_in_reset, events_in_reset = figures
        if samples_in_reset or events_in_reset:
            failures.append(f"{name}: {samples_in_reset} samples taken with the ingress in reset, "
                            f"{events_in_reset} events with the event queue in reset")
        # A run in which no reset met a transfer has not tried the ports
        if samples_met == 0:
            failures.append(f"{name}: no core reset met a sample at its third clk edge")
        if events_met == 0:
            failures.append(f"{name}: no core reset met an event at its third clk edge")
    if bench_failed(lines):
        failures.append(f"{name}: the bench run did not pass")
        failures += [f"{name}: {line}" for line in lines if line.startswith("BENCH FAIL at")]
    return figures, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=checks_folder("reset_transfers"))
    parser.add_argument("--log", help="judge this saved run log instead of simulating")
    parser.add_argument("--rtl", help="a copy of rtl/ to build in its place")
    args = parser.parse_args()
    top = level_top()

    if args.log:
        with open(args.log) as handle:
            logs = {os.path.basename(args.log): handle.read()}
    else:
        os.makedirs(args.out, exist_ok=True)
        binary, runs = build(args.out, PROBE, 2, args.rtl)
        if RUN not in runs:
            print(f"FAIL {RUN} is not among the bench runs of {top}")
            print(f"{top}: RESET TRANSFERS FAIL")
            return 1
        logs = run_logs(binary, [(RUN.lstrip("+"), [RUN])], args.out)

    failed = False
    for name, text in logs.items():
        figures, failures = judge(text, name)
        if figures:
            print(f"{name}: {figures[0]} core resets; at the third clk edge after rst_n fell, a sample taken in "
                  f"{figures[1]} and an event in {figures[2]}; taken with the unit in reset: {figures[3]} samples, "
                  f"{figures[4]} events")
        for failure in failures:
            print(f"FAIL {failure}")
            failed = True
    print(f"{top}: RESET TRANSFERS FAIL" if failed else f"{top}: RESET TRANSFERS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
