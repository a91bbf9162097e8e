#!/usr/bin/env python3
"""Tables of the integration notes, read from a sign-off report of cid_top and its scan chain list."""

import argparse
import collections
import json
import re
import sys
import textwrap

CORNERS = [("ss_100C_1v60", "ss"), ("tt_025C_1v80", "tt"), ("ff_n40C_1v95", "ff")]
CLOCKS = ["clk", "ring_clk", "pt_clk"]
MODES = ["func", "shift"]
SHIFT_NS = 40.0
NUMBER = r"(-?[\d.]+(?:e[-+]?\d+)?)"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join([*lines, rule])


def items(report, check):
    return {item["name"]: item for item in report["checks"][check]["items"]}


def insertion(report):
    figures = report["figures"]
    rows = []
    for clock in CLOCKS:
        modes = {}
        for mode in MODES:
            values = [figures.get(f"clock_arrival_{clock}_{mode}_{corner}_ns") for corner, _ in CORNERS]
            if any(value is not None for value in values):
                modes.setdefault(tuple("--" if value is None else f"{value:.3f}" for value in values), []).append(mode)
        rows += [[f"``{clock}``", ", ".join(names), *cells] for cells, names in modes.items()]
    if not rows:
        sys.exit("the report has no clock arrival figures")
    return table(["Clock", "Mode", *(f"{short} (ns)" for _, short in CORNERS)], rows)


def port_skew(report):
    found = items(report, "clocks")
    rows = []
    for clock in CLOCKS:
        for mode in MODES:
            cells, limit, count = [], None, None
            for corner, _ in CORNERS:
                item = found.get(f"port_skew/{mode}/{corner}/{clock}")
                if item is None:
                    cells.append("--")
                    continue
                match = re.match(NUMBER + r" ns \(at most " + NUMBER + r"\), .*; (\d+) of (\d+) port registers over", item["text"])
                if not match:
                    sys.exit(f"cannot read the item {item['name']}: {item['text']}")
                limit, count = float(match[2]), int(match[4])
                cells.append(f"{float(match[1]):.3f}" + (f" ({match[3]} over)" if float(match[1]) > limit else ""))
            if limit is not None:
                rows.append([f"``{clock}``", mode, count, f"{limit:g}", *cells])
    if not rows:
        sys.exit("the report has no port skew items")
    return table(["Clock", "Mode", "Port registers", "Limit (ns)", *(f"{short} (ns)" for _, short in CORNERS)], rows)


def drop(report):
    found = items(report, "ir")
    rows = []
    for name, item in sorted(found.items()):
        if not name.startswith("drop/"):
            continue
        match = re.match(NUMBER + r" % \(at most " + NUMBER + r"\), " + NUMBER + r" mV at (\S+) \((\S+), (\S+)\)", item["text"])
        if not match:
            sys.exit(f"cannot read the item {name}: {item['text']}")
        share, limit, volts, instance, x, y = match.groups()
        rows.append([f"``{name[5:]}``", f"{float(share):.3f}", f"{float(volts):.2f}", f"{float(limit):g}",
                     f"``{instance}`` ({float(x):,.1f}, {float(y):,.1f})"])
    if not rows:
        sys.exit("the report has no drop items")
    text = table(["Net", "Drop (%)", "Drop (mV)", "Limit (%)", "Worst instance (x, y in um)"], rows)
    figures = report["figures"]
    total = items(report, "power").get("total", {}).get("text", "")
    parts = [("total", "power_mw"), ("SRAMs", "macro_power_mw"), ("clock tree", "clock_power_mw"),
             ("registers", "sequential_power_mw"), ("logic", "combinational_power_mw")]
    rows = [[part, f"{figures[key]:.2f}"] for part, key in parts if key in figures]
    if rows:
        text += "\n\n" + table(["Power", "mW"], rows)
    if match := re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total):
        text += "\n\n" + textwrap.fill(f"Power is that of the bench run ``{match[1]}`` in mode ``{match[2]}`` at ``{match[3]}``.", 78)
    return text


def chains(path):
    flops, clocks = collections.Counter(), {}
    with open(path) as listing:
        for line in listing:
            if not line.strip() or line.startswith("#"):
                continue
            chain, _, _, clock = line.split()
            flops[int(chain)] += 1
            clocks[int(chain)] = clock
    if not flops:
        sys.exit(f"{path} lists no chain")
    rows = [[chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", f"``{clocks[chain]}``", f"{flops[chain]:,}"]
            for chain in sorted(flops)]
    rows.append(["all", "", "", "", f"{sum(flops.values()):,}"])
    longest = max(flops.values())
    return table(["Chain", "Input", "Output", "Clock", "Flops"], rows) + "\n\n" + textwrap.fill(
        f"The longest chain has {longest:,} flops, so a full load takes {longest:,} shift cycles,"
        f" {longest * SHIFT_NS / 1000:.2f} us at the shift period of {SHIFT_NS:g} ns.", 78)


def splice(document, section, text):
    with open(document) as stream:
        lines = stream.read().split("\n")
    try:
        start = lines.index(f".. generated: {section}")
        end = lines.index(".. end of generated", start + 1)
    except ValueError:
        sys.exit(f"{document} has no place for the {section} tables")
    lines[start + 1:end] = ["", *text.split("\n"), ""]
    with open(document, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="report.json of a sign-off run")
    parser.add_argument("--chains", help="scan_chains.txt of the same build")
    parser.add_argument("--doc", help="write the tables into this document instead of printing them")
    args = parser.parse_args()

    tables = {}
    if args.report:
        with open(args.report) as stream:
            report = json.load(stream)
        tables |= {"insertion": insertion(report), "port skew": port_skew(report), "drop": drop(report)}
    if args.chains:
        tables["chains"] = chains(args.chains)
    for section, text in tables.items():
        if args.doc:
            splice(args.doc, section, text)
            print(f"{section} tables written into {args.doc}")
        else:
            print(f"{section}\n\n{text}\n")


if __name__ == "__main__":
    main()
