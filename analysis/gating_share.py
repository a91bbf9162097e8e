#!/usr/bin/env python3
"""Registers behind a clock gate and free ones, with their power in sign-off's workload."""

import argparse
import collections
import csv
import sys

import units


def gated_registers(design, clock_ports):
    # Walk each clock from its port, through buffers and inverters, and note whether a clock gate was passed
    state = {}
    nets = [(design.ports[port][1], False) for port in clock_ports]
    seen = set()
    while nets:
        net, gated = nets.pop()
        if (net, gated) in seen:
            continue
        seen.add((net, gated))
        for name, pin in design.loads[net]:
            kind = design.kind[name]
            if kind == "registers" and pin in ("CLK", "GATE", "GATE_N"):
                state[name] = state.get(name, False) or gated
            elif kind == "buffers and inverters" or (kind == "clock gates" and pin == "CLK"):
                for _, output in design.outputs[name]:
                    nets.append((output, gated or kind == "clock gates"))
    return state


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-dump", required=True, help="cell_dump.tcl table of the signed-off database")
    parser.add_argument("--instances", required=True, help="sign-off's per-instance power (power/instances.tsv)")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = units.Design(args.layout_dump)
    for port in args.clock:
        if port not in design.ports:
            sys.exit(f"FAIL: no clock port {port} in {args.layout_dump}")
    state = gated_registers(design, args.clock)
    registers = [name for name, kind in design.kind.items() if kind == "registers"]
    unclocked = [name for name in registers if name not in state]
    if unclocked:
        sys.exit(f"FAIL: {len(unclocked)} registers reached from no clock port, first {unclocked[0]}")

    power = {}
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[units.plain(row["instance"])] = float(row["total_w"])
    missing = [name for name in registers if name not in power]
    if missing:
        sys.exit(f"FAIL: {len(missing)} registers without a power row, first {missing[0]}")

    count = collections.Counter()
    milliwatts = collections.Counter()
    for name in registers:
        group = "behind a clock gate" if state[name] else "free-running"
        count[group] += 1
        milliwatts[group] += power[name] * 1e3
    with open(args.out, "w") as out:
        out.write(f"{'Registers':<22}{'Count':>8}{'mW':>10}\n")
        for group in ("behind a clock gate", "free-running"):
            out.write(f"{group:<22}{count[group]:>8}{milliwatts[group]:>10.2f}\n")
        out.write(f"{'total':<22}{sum(count.values()):>8}{sum(milliwatts.values()):>10.2f}\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
