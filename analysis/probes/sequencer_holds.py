#!/usr/bin/env python3
"""Sequencer holds in the latency run, or with --traffic in runs of one carrier's snippets 24 cycles apart:
python3 analysis/probes/sequencer_holds.py DESIGN_JSON OUT [--traffic]"""

import argparse
import os
import re
import sys
from pathlib import Path

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("out")
parser.add_argument("--traffic", action="store_true", help="run the single-carrier traffic below instead")
args = parser.parse_args()
os.environ["DESIGN_JSON"] = args.design
sys.path.insert(0, os.path.join(ROOT, "checks"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bench_probe  # noqa: E402
import cid_model  # noqa: E402
import gen_cases  # noqa: E402

CARRIER = 3
GAP = 23

# Each traffic follows a lone 512-sample snippet that gives the carrier its reference, and its snippets'
# first samples are accepted 24 cycles after the previous snippet's last sample.
TRAFFIC = [("lone", [512]), ("chain_449_64_512", [449, 64, 512])]
TRAFFIC += [(f"eight_{length}", [length] * 8 + [512])
            for length in list(range(64, 141)) + [144, 160, 192, 256, 449]]


def traffic_case(name, lengths, lags, folder):
    run = gen_cases.Run(name, 505, lags)
    run.codes([CARRIER])
    # one integration a combine and a threshold of 1, so that every combine posts its event
    gen_cases.setup_carrier(run, CARRIER, 1, 1)
    run.snippet(CARRIER, 512)
    run.wait(cid_model.WIDE)
    run.snippet(CARRIER, lengths[0])
    for length in lengths[1:]:
        run.snippet(CARRIER, length, gap=GAP)
    run.settle()
    run.drain()
    run.save(folder)


def snippets_of(text):
    """Each snippet of the run in port order, with its first and last sample, start, event and LATENCY line."""
    snippets = []
    starts, events, latencies = [], [], []
    for line in text.splitlines():
        words = line.split()
        if line.startswith("SNIPPET first"):
            snippets.append({"first": int(words[3])})
        elif line.startswith("SNIPPET last"):
            snippets[-1].update(last=int(words[3]), length=int(words[5]))
        elif line.startswith("SNIPPET start"):
            starts.append(int(words[3]))
        elif line.startswith("SNIPPET event"):
            events.append(int(words[3]))
        elif line.startswith("LATENCY"):
            match = re.match(r"LATENCY carrier \d+ (?:cycles (\d+)(?: held \d+)?|none)$", line)
            if not match:
                raise RuntimeError(f"unreadable line: {line}")
            latencies.append(int(match.group(1)) if match.group(1) else None)
    if not len(snippets) == len(starts) == len(events) == len(latencies):
        raise RuntimeError(f"{len(snippets)} snippets, {len(starts)} starts, {len(events)} events and "
                           f"{len(latencies)} LATENCY lines")
    for snippet, start, event, latency in zip(snippets, starts, events, latencies):
        snippet.update(held=start - snippet["first"] - 2, event=event - snippet["last"], latency=latency)
    return snippets


os.makedirs(args.out, exist_ok=True)
binary, _ = bench_probe.build(args.out, "analysis/probes/sequencer_hold_probe.sv", 2,
                              flags=["checks/latency/cid_latency_probe.sv"])

if not args.traffic:
    logs = bench_probe.run_logs(binary, [("latency", ["+test=latency"])], args.out)
    lines = [line for line in logs["latency"].splitlines() if line.startswith(("HOLD", "LATENCY", "BENCH"))]
    print("\n".join(lines))
    if "BENCH PASS" not in lines:
        sys.exit("the latency run did not pass")
    sys.exit(0)

# Single-carrier traffic
lags = 32 if bench_probe.level_top() == "cid_top_l32" else cid_model.LAGS
folder = os.path.join(args.out, "cases")
os.makedirs(folder, exist_ok=True)
for name, lengths in TRAFFIC:
    traffic_case(name, lengths, lags, Path(folder))
logs = bench_probe.run_logs(binary, [(name, [f"+test={name}", f"+cases={folder}"]) for name, _ in TRAFFIC],
                            args.out)

failed = False
worst = (0, None)
print(f"{bench_probe.level_top()}, carrier {CARRIER}, snippets {GAP + 1} cycles apart after a lone 512-sample one")
print("traffic | snippets held | longest hold | worst latency | last snippet's event after its last sample")
for name, lengths in TRAFFIC:
    if "BENCH PASS" not in logs[name].splitlines():
        print(f"{name} | the bench run did not pass")
        failed = True
        continue
    snippets = snippets_of(logs[name])[1:]
    held = [snippet for snippet in snippets if snippet["held"]]
    longest = "none"
    if held:
        snippet = max(held, key=lambda snippet: snippet["held"])
        longest = f"{snippet['held']} (snippet {snippets.index(snippet) + 1}, {snippet['length']} samples)"
    figures = [snippet["latency"] for snippet in snippets if snippet["latency"] is not None]
    if figures and max(figures) > worst[0]:
        worst = (max(figures), name)
    print(f"{name} | {len(held)} of {len(snippets)} | {longest} | {max(figures) if figures else 'none'} | "
          f"{snippets[-1]['event']}")
print(f"worst latency {worst[0]} cycles, in {worst[1]}")
sys.exit(1 if failed else 0)
