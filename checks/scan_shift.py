#!/usr/bin/env python3
"""Scan shift simulation of every chain of a top-level scan netlist in Icarus."""

import argparse
import os
import random
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from four_state import (ROOT, CheckError, Netlist, compile_and_run, model_files, net_key, port_connections,  # noqa: E402
                        write_stubs)

CHAINS = 9
BENCH = os.path.join(ROOT, "checks", "scan", "scan_shift_tb.v")
TRANSPARENT = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def read_chains(path):
    """Chain list as {chain: [instance, ...]} in position order, with each chain's clock."""
    if not os.path.isfile(path):
        raise CheckError(f"chain list {path} not found")
    entries = {}
    clocks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: unreadable line: {line}")
            chain, position, instance, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
            if chain >= CHAINS:
                raise CheckError(f"{path}:{number}: chain {chain} out of range")
            if (chain, position) in entries:
                raise CheckError(f"{path}:{number}: chain {chain} position {position} listed twice")
            entries[(chain, position)] = instance
            clocks.setdefault(chain, set()).add(clock)
    chains = {}
    for chain in range(CHAINS):
        positions = sorted(position for listed, position in entries if listed == chain)
        if not positions:
            raise CheckError(f"chain {chain} has no flops in {path}")
        if positions != list(range(len(positions))):
            raise CheckError(f"chain {chain} positions in {path} are not 0 to {len(positions) - 1}")
        chains[chain] = [entries[(chain, position)] for position in positions]
        if len(clocks[chain]) != 1:
            raise CheckError(f"chain {chain} mixes clocks {' '.join(sorted(clocks[chain]))}")
    return chains, {chain: clocks[chain].pop() for chain in clocks}


def trace_chains(netlist):
    """Each chain as the netlist connects it, from scan_in through SCD and Q pins to scan_out."""
    loads = {}
    forward = {}
    for name, instance in netlist.instances.items():
        for pin, value in instance["pins"].items():
            if value:
                loads.setdefault(net_key(value), []).append((name, pin))
        if TRANSPARENT.search(instance["cell"]) and "A" in instance["pins"] and "X" in instance["pins"]:
            forward.setdefault(net_key(instance["pins"]["A"]), []).append(net_key(instance["pins"]["X"]))
    for left, right in netlist.assigns.items():
        forward.setdefault(right, []).append(left)

    def reach(net):
        seen = {net}
        pending = [net]
        while pending:
            for following in forward.get(pending.pop(), []):
                if following not in seen:
                    seen.add(following)
                    pending.append(following)
        return seen

    traced = {}
    problems = {}
    for chain in range(CHAINS):
        order = []
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            nets = reach(net)
            sinks = sorted({name for each in nets for name, pin in loads.get(each, []) if pin == "SCD"})
            if len(sinks) > 1:
                problems[chain] = f"{net} reaches {len(sinks)} SCD pins ({' '.join(sinks[:3])})"
                break
            if not sinks:
                if f"scan_out[{chain}]" not in nets:
                    problems[chain] = f"{net} reaches neither an SCD pin nor scan_out[{chain}]"
                break
            flop = sinks[0]
            if flop in visited:
                problems[chain] = f"the chain loops at {flop}"
                break
            visited.add(flop)
            order.append(flop)
            net = net_key(netlist.instances[flop]["pins"].get("Q", ""))
        traced[chain] = order
    return traced, problems


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def write_cells(chains, period, path):
    """Chain states read through hierarchical references, only when the testbench asks for them."""
    longest = max(len(cells) for cells in chains.values())
    lines = [f"  localparam LONGEST = {longest};", f"  localparam PERIOD = {period};", ""]
    for chain, cells in chains.items():
        lines.append(f"  reg [{len(cells) - 1}:0] chain_state_{chain};")
    lines += ["", "  task show_state(input integer phase);", "    begin"]
    for chain, cells in chains.items():
        for position, cell in enumerate(cells):
            lines.append(f"      chain_state_{chain}[{position}] = dut.{verilog_name(cell)}.Q;")
        lines.append(f'      $display("STATE %0d {chain} %b", phase, chain_state_{chain});')
    lines += ["    end", "  endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def load_words(chains, patterns, longest, invert):
    """scan_in per shift cycle, so that after `longest` shifts position p of chain n holds pattern n bit p."""
    words = []
    for cycle in range(longest):
        word = 0
        for chain, pattern in patterns.items():
            position = longest - 1 - cycle
            if position < len(chains[chain]):
                word |= (pattern[position] ^ invert) << chain
        words.append(word)
    return words


def expected_out(pattern, length, cycle):
    """scan_out before unload shift `cycle`: the loaded bits from the far end, then the zeros that pad the
    complement of a chain shorter than the longest."""
    return pattern[length - 1 - cycle] if cycle < length else 0


def judge(text, chains, patterns, longest):
    states = {}
    outputs = {}
    done = False
    unreadable = []
    for line in text.splitlines():
        fields = line.split()
        if not fields or re.match(r"^\S+:\d+: \$finish called at", line):
            continue
        if fields[0] == "STATE" and len(fields) == 4:
            states[(int(fields[1]), int(fields[2]))] = fields[3][::-1]
        elif fields[0] == "OUT" and len(fields) == 4 and len(fields[3]) == CHAINS:
            outputs[(int(fields[1]), int(fields[2]))] = fields[3][::-1]
        elif fields[0] == "DONE":
            done = True
        else:
            unreadable.append(line.strip())

    summary = {}
    failures = [f"unreadable line: {line}" for line in unreadable[:5]]
    if not done:
        failures.append("the simulation did not reach its end")
    for chain, cells in chains.items():
        length = len(cells)
        pattern = patterns[chain]
        checked = mismatched = unknown = 0
        first = None
        for phase, invert in ((1, 0), (2, 1)):
            state = states.get((phase, chain))
            if state is None or len(state) != length:
                failures.append(f"chain {chain}: no state of the right width after load {phase}")
                continue
            for position, bit in enumerate(state):
                checked += 1
                if bit not in "01":
                    unknown += 1
                elif int(bit) != pattern[position] ^ invert:
                    mismatched += 1
                else:
                    continue
                first = first or f"{cells[position]} (position {position}) holds {bit} after load {phase}"
        for cycle in range(longest):
            observed = outputs.get((1, cycle))
            if observed is None:
                failures.append(f"chain {chain}: scan_out missing at unload cycle {cycle}")
                break
            bit = observed[chain]
            checked += 1
            if bit not in "01":
                unknown += 1
            elif int(bit) != expected_out(pattern, length, cycle):
                mismatched += 1
            else:
                continue
            first = first or f"scan_out[{chain}] is {bit} at unload cycle {cycle}"
        summary[chain] = (length, checked, mismatched, unknown)
        if mismatched or unknown:
            failures.append(f"chain {chain}: {mismatched} mismatches, {unknown} unknown bits, first: {first}")
    return failures, summary


def swap_positions(chains, patterns, chain, path, source):
    """Copy of the chain list with two neighbours of one chain swapped, at the first pair whose bits differ."""
    pattern = patterns[chain]
    position = next(index for index in range(len(pattern) - 1) if pattern[index] != pattern[index + 1])
    first, second = chains[chain][position], chains[chain][position + 1]
    with open(source) as handle:
        lines = handle.read().splitlines()
    changed = []
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == str(chain) and fields[1] in (str(position), str(position + 1)):
            fields[2] = second if fields[1] == str(position) else first
            line = " ".join(fields)
        changed.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(changed) + "\n")
    return f"chain {chain} positions {position} and {position + 1} swapped ({first}, {second})"


def bypass_flop(netlist, chains, chain, position, path):
    """Copy of the netlist in which the SCD of one flop takes the net of its predecessor's SCD."""
    cells = chains[chain]
    target = netlist.instances[cells[position]]
    source = netlist.instances[cells[position - 1]]["pins"]["SCD"]
    start, end = target["span"]
    connection = f".SCD({source} )" if source.startswith("\\") else f".SCD({source})"
    pins, count = re.subn(r"\.SCD\s*\(\s*" + re.escape(target["pins"]["SCD"]) + r"\s*\)", lambda _: connection,
                          netlist.text[start:end])
    if count != 1:
        raise CheckError(f"could not reconnect SCD of {cells[position]}")
    with open(path, "w") as handle:
        handle.write(netlist.text[:start] + pins + netlist.text[end:])
    return f"SCD of {cells[position]} (chain {chain} position {position}) now bypasses {cells[position - 1]}"


def run(args, netlist, chains, patterns):
    os.makedirs(args.out, exist_ok=True)
    report = [f"netlist {args.netlist}, chain list {args.chains}, seed {args.seed}, shift period {args.period} ns"]
    failures = []

    missing = [(chain, cell) for chain, cells in chains.items() for cell in cells
               if cell not in netlist.instances or "SCD" not in netlist.instances[cell]["pins"]]
    if missing:
        failures.append(f"{len(missing)} listed instances are not scan flops in the netlist, for example "
                        + ", ".join(f"{cell} (chain {chain})" for chain, cell in missing[:3]))
    traced, problems = trace_chains(netlist)
    for chain in range(CHAINS):
        if chain in problems:
            failures.append(f"chain {chain} in the netlist: {problems[chain]}")
        if len(traced[chain]) != len(chains[chain]):
            failures.append(f"chain {chain}: {len(traced[chain])} flops in the netlist, {len(chains[chain])} in the list")
        elif traced[chain] != chains[chain]:
            position = next(index for index, (a, b) in enumerate(zip(traced[chain], chains[chain])) if a != b)
            failures.append(f"chain {chain}: the list disagrees with the netlist from position {position} "
                            f"({chains[chain][position]} listed, {traced[chain][position]} connected)")
    matched = sum(1 for chain in range(CHAINS) if chain not in problems and traced[chain] == chains[chain])
    report.append(f"netlist trace from scan_in through SCD and Q to scan_out: {matched} of {CHAINS} chains as listed")
    if missing:
        return failures, report, {}

    files = model_files()
    stubs = os.path.join(args.out, "physical_stubs.v")
    write_stubs(netlist, files, stubs)
    declarations, connections = port_connections(netlist, {"scan_en": 1, "evt_ready": 1})
    with open(os.path.join(args.out, "scan_shift_ports.vh"), "w") as handle:
        handle.write("\n".join(declarations) + f"\n\n  {args.top} dut (\n" + ",\n".join(connections) + "\n  );\n\n")
    write_cells(chains, args.period, os.path.join(args.out, "scan_shift_cells.vh"))

    longest = max(len(cells) for cells in chains.values())
    for name, invert in (("load_true.hex", 0), ("load_complement.hex", 1)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(f"{word:03x}" for word in load_words(chains, patterns, longest, invert)) + "\n")
    bench = os.path.join(args.out, "scan_shift_tb.v")
    shutil.copyfile(BENCH, bench)

    sources = ["-I", args.out, bench, args.netlist, stubs] + [item for path in files for item in ("-l", path)]
    text, compile_seconds, run_seconds = compile_and_run(sources, "scan_shift_tb", args.out, args.compile_timeout,
                                                         args.run_timeout)
    sim_failures, summary = judge(text, chains, patterns, longest)
    report.append(f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s, {2 * longest} shift cycles")
    return failures + sim_failures, report, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default=os.environ.get("LEVEL") or "cid_top", help="top module of the netlist")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=int, default=40)
    parser.add_argument("--compile-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=3600)
    parser.add_argument("--swap", type=int, metavar="CHAIN", help="write a chain list with two positions swapped")
    parser.add_argument("--bypass", metavar="CHAIN:POSITION", help="write a netlist with one SCD reconnected")
    parser.add_argument("--write", metavar="FILE", help="where --swap or --bypass writes its copy")
    args = parser.parse_args()

    try:
        chains, clocks = read_chains(args.chains)
        generator = random.Random(args.seed)
        patterns = {chain: [generator.getrandbits(1) for _ in cells] for chain, cells in chains.items()}
        if args.swap is not None or args.bypass:
            if not args.write:
                parser.error("--swap and --bypass need --write")
            if args.swap is not None:
                print(swap_positions(chains, patterns, args.swap, args.write, args.chains))
            else:
                chain, position = (int(value) for value in args.bypass.split(":"))
                print(bypass_flop(Netlist(args.netlist, args.top), chains, chain, position, args.write))
            return 0
        netlist = Netlist(args.netlist, args.top)
        failures, report, summary = run(args, netlist, chains, patterns)
    except CheckError as error:
        failures, report, summary, clocks = [str(error)], [], {}, {}

    lines = list(report)
    if summary:
        lines.append("Bits checked per chain: every flop's Q after the load and after the complement, and scan_out at "
                     "every unload cycle.")
        lines.append("chain  clock     length  bits checked  mismatches  unknown")
        for chain, (length, checked, mismatched, unknown) in summary.items():
            lines.append(f"{chain:5d}  {clocks.get(chain, '?'):8s}  {length:6d}  {checked:12d}  {mismatched:10d}  {unknown:7d}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("SCAN-SHIFT FAIL" if failures else "SCAN-SHIFT PASS")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_shift.log"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
