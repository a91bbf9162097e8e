#!/usr/bin/env python3
"""Approved cell list: derive it from the slow Liberty, or hold a netlist or database to it."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

PREFIX = "sky130_fd_sc_hd__"
CLOCK_TREE_CELLS = {"clkbuf_2", "clkbuf_4", "clkbuf_8", "clkinv_2", "clkinv_4", "clkinv_8"}
CLOCK_GATES = {"dlclkp", "sdlclkp"}
PHYSICAL_KEEP = re.compile(r"^(tap[a-z0-9]*_[0-9]+|fill_[0-9]+|decap_[0-9]+|diode_2)$")


def read_liberty(path):
    # Pins are counted only where they stand directly in the cell, because a scan flop's test_cell group repeats them.
    cells = {}
    name = None
    depth = 0
    pin_depth = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if match:
                name = match.group(1)
                cells[name] = {"inputs": 0, "latch": False}
                cell_depth = depth
            elif name is not None:
                if re.match(r'\s*pin\s*\(', line) and depth == cell_depth + 1:
                    pin_depth = depth
                elif pin_depth is not None and depth == pin_depth + 1 and re.match(r'\s*direction\s*:\s*"?input"?', line):
                    cells[name]["inputs"] += 1
                elif depth == cell_depth + 1 and re.match(r"\s*(latch\s*\(|clock_gating_integrated_cell)", line):
                    cells[name]["latch"] = True
            depth += line.count("{") - line.count("}")
            if pin_depth is not None and depth <= pin_depth:
                pin_depth = None
    return cells


def read_lef_macros(path):
    with open(path) as lef:
        return re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M)


def ban_reason(short, cell):
    base = re.sub(r"_[0-9]+$", "", short)
    if short.endswith("_0"):
        return "drive 0"
    if short.startswith("lpflow_"):
        return "low-power-flow cell"
    if base == "mux4":
        return "four-input multiplexer"
    if cell["inputs"] >= 5:
        return f"{cell['inputs']} signal inputs"
    if cell["latch"] and base not in CLOCK_GATES:
        return "latch"
    if short.startswith("clk") and short not in CLOCK_TREE_CELLS:
        return "clock cell outside clkbuf and clkinv at drive 2 to 8"
    # An enable flop's scan twin (sedfxtp) has five inputs, so an edfxtp could never join a chain.
    if base in ("edfxtp", "edfxbp"):
        return "enable flop without an approved scan twin"
    # The probe cells bring their output up to met5, which carries only the power grid.
    if base in ("probe_p", "probec_p"):
        return "output pin on met5"
    return None


def write_lists(args):
    cells = read_liberty(args.liberty)
    approved = []
    banned = []
    for name, cell in sorted(cells.items()):
        short = name[len(PREFIX):] if name.startswith(PREFIX) else name
        reason = ban_reason(short, cell)
        if reason:
            banned.append((name, reason))
        else:
            approved.append(name)

    # Physical cells without timing
    for name in read_lef_macros(args.lef):
        short = name[len(PREFIX):]
        if name in cells:
            continue
        if PHYSICAL_KEEP.match(short):
            approved.append(name)
        else:
            banned.append((name, "physical cell outside tap, fill, decap and diode"))

    approved.extend(args.macro)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "approved.txt"), "w") as out:
        out.write("\n".join(sorted(approved)) + "\n")
    with open(os.path.join(args.out, "banned.txt"), "w") as out:
        for name, reason in sorted(banned):
            out.write(f"{name}\t{reason}\n")
    print(f"approved cells: {len(approved)}, banned cells: {len(banned)}")


def netlist_masters(path):
    counts = collections.Counter()
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = set(re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", text, re.M))
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter", "localparam", "supply0", "supply1"}
    for master in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?\\?[^\s(]+\s*\(", text, re.M | re.S):
        if master not in keywords and master not in modules:
            counts[master] += 1
    return counts


def database_masters(path):
    script = (
        f"read_db {{{path}}}\n"
        "foreach inst [[ord::get_db_block] getInsts] { puts \"MASTER [[$inst getMaster] getName]\" }\n"
        "exit\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True)
    finally:
        os.unlink(handle.name)
    if result.returncode != 0:
        sys.exit(f"openroad could not read {path}:\n{result.stderr}")
    return collections.Counter(line.split()[1] for line in result.stdout.splitlines() if line.startswith("MASTER "))


def check(args):
    with open(args.approved) as listing:
        approved = {line.split()[0] for line in listing if line.strip()}
    if not approved:
        sys.exit("approved list is empty")
    counts = database_masters(args.design) if args.design.endswith(".odb") else netlist_masters(args.design)
    if not counts:
        sys.exit(f"no instances found in {args.design}")
    outside = {master: count for master, count in counts.items() if master not in approved}
    total = sum(counts.values())
    for master, count in sorted(outside.items()):
        print(f"outside the approved list: {master} x{count}")
    print(f"{args.design}: {total} instances, {sum(outside.values())} outside the approved list")
    return 1 if outside else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lists = commands.add_parser("lists", help="write approved.txt and banned.txt")
    lists.add_argument("--liberty", required=True)
    lists.add_argument("--lef", required=True)
    lists.add_argument("--macro", action="append", default=[], help="macro master that the design may use")
    lists.add_argument("--out", required=True)
    checking = commands.add_parser("check", help="count instances outside the approved list")
    checking.add_argument("--approved", required=True)
    checking.add_argument("design", help="Verilog netlist or .odb")
    args = parser.parse_args()
    if args.command == "lists":
        write_lists(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
