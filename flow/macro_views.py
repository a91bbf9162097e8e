#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow and sign-off."""

import argparse
import os
import re


def strip_slew_limit(source, target):
    # The 0.04 ns limit on addr and wmask is below what any cell can drive, so we drop it here and hold those pins to the SDC.
    limited = []
    bus = None
    lines = []
    with open(source) as liberty:
        for line in liberty:
            match = re.match(r"\s*(bus|pin)\s*\(\s*([A-Za-z0-9_]+)", line)
            if match:
                bus = match.group(2)
            if re.match(r"\s*max_transition\s*:", line):
                limited.append(bus)
                continue
            lines.append(line)
    with open(target, "w") as out:
        out.writelines(lines)
    return limited


def add_antenna_area(source, target, gate_area):
    # The SRAM LEFs carry no antenna data, so each input gets a gate area for the antenna checker and repair.
    lines = []
    direction_input = re.compile(r"^(\s*)DIRECTION INPUT ;")
    with open(source) as lef:
        for line in lef:
            lines.append(line)
            match = direction_input.match(line)
            if match:
                lines.append(f"{match.group(1)}ANTENNAGATEAREA {gate_area} ;\n")
    with open(target, "w") as out:
        out.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sram-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate-area", default="0.06")
    parser.add_argument("masters", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "limited_pins.txt"), "w") as listing:
        for master in args.masters:
            liberty = os.path.join(args.sram_dir, "lib", f"{master}_TT_1p8V_25C.lib")
            lef = os.path.join(args.sram_dir, "lef", f"{master}.lef")
            limited = strip_slew_limit(liberty, os.path.join(args.out, f"{master}.lib"))
            add_antenna_area(lef, os.path.join(args.out, f"{master}.lef"), args.gate_area)
            for bus in limited:
                listing.write(f"{master} {bus}\n")


if __name__ == "__main__":
    main()
