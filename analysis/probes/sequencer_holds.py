#!/usr/bin/env python3
"""Latency run with the sequencer hold probe bound in: python3 analysis/probes/sequencer_holds.py DESIGN_JSON OUT"""

import os
import sys

os.environ["DESIGN_JSON"] = sys.argv[1]
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))

import bench_probe  # noqa: E402

out = sys.argv[2]
os.makedirs(out, exist_ok=True)
binary, _ = bench_probe.build(out, "analysis/probes/sequencer_hold_probe.sv", 2)
logs = bench_probe.run_logs(binary, [("latency", ["+test=latency"])], out)
lines = [line for line in logs["latency"].splitlines() if line.startswith(("HOLD", "LATENCY", "BENCH"))]
print("\n".join(lines))
if "BENCH PASS" not in lines:
    sys.exit("the latency run did not pass")
