#!/usr/bin/env python3
"""Sign-off's workload power of the block by group, by unit and by SRAM, with each SRAM port's select share."""

import argparse
import collections
import json
import os
import re

import units

GROUPS = ["clock", "sequential", "combinational", "macro"]
# The requirements' IR-drop target assumes this much for every SRAM macro, and sign-off adds it to the macro group.
SRAM_FIXED_MW = 5.0


def activities(path):
    """Toggle rate (per second) and high share of every pin, from sign-off's annotation script."""
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as script:
        for line in script:
            match = pattern.match(line.strip())
            if match:
                found[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not found:
        raise ValueError(f"{path}: no activities")
    return found


def clock_pin_energy(path):
    """Internal energy (pJ) of each pin that has internal power in an SRAM Liberty view, and its cell name."""
    energy = collections.defaultdict(list)
    cell, pin, table_name = None, None, None
    with open(path) as library:
        for line in library:
            if re.match(r"^\s*cell\s*\(", line):
                cell = re.search(r"\((\S+?)\)", line).group(1)
            pin_match = re.match(r"^\s*pin\s*\(\s*(\w+)", line)
            if pin_match:
                pin = pin_match.group(1)
            opening = re.match(r"^\s*(\w+)\s*\(\w*\)\s*\{", line)
            if opening:
                table_name = opening.group(1)
            value = re.search(r'values\("([-0-9.e+]+)"\)', line)
            if value and table_name in ("rise_power", "fall_power"):
                energy[pin].append(float(value.group(1)))
    if not energy:
        raise ValueError(f"{path}: no internal power")
    for pin, values in energy.items():
        if max(values) != min(values):
            raise ValueError(f"{path}: {pin} has state-dependent internal power, which this split does not model")
    return cell, {pin: values[0] for pin, values in energy.items()}


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--layout-dump", required=True, help="cell_dump.tcl table of the database sign-off read")
    parser.add_argument("--top-json", required=True)
    parser.add_argument("--design-json", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = args.signoff_run

    figures = json.load(open(os.path.join(run, "report.json")))["figures"]
    description = json.load(open(args.design_json))
    clocks = {clock["port"]: clock["period_ns"] for clock in description["clocks"]}
    sets = collections.defaultdict(set)
    for line in open(os.path.join(run, "power", "clocks.log")):
        fields = line.split()
        if fields[0] == "GROUP":
            sets[fields[1]].add(fields[2])
    if not sets["clock"] or not sets["sequential"]:
        raise ValueError("power/clocks.log holds no clock or sequential group")

    # Instances as sign-off's power run wrote them
    power = {}
    with open(os.path.join(run, "power", "instances.tsv")) as instances:
        if next(instances).split("\t")[:2] != ["instance", "cell"]:
            raise ValueError("power/instances.tsv has an unknown header")
        for line in instances:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3)

    def group(name, cell):
        if not cell.startswith(units.LIBRARY):
            return "macro"
        if name in sets["clock"]:
            return "clock"
        return "sequential" if name in sets["sequential"] else "combinational"

    by_group = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (cell, *parts) in power.items():
        for index, part in enumerate(parts):
            by_group[group(name, cell)][index] += part
    srams = sorted(name for name, (cell, *_) in power.items() if not cell.startswith(units.LIBRARY))
    fixed = figures["macro_power_mw"] - sum(by_group["macro"])
    if abs(fixed - SRAM_FIXED_MW * len(srams)) > 0.001:
        raise SystemExit(f"FAIL: the macro figure is not the SRAMs' own power plus {SRAM_FIXED_MW} mW each "
                         f"({fixed:.3f} mW over {len(srams)} SRAMs)")
    checks = [(sum(by_group[g]), figures[f"{g}_power_mw"] - (fixed if g == "macro" else 0)) for g in GROUPS]
    checks += [(sum(by_group[g][i] for g in GROUPS), figures[f"{part}_power_mw"])
               for i, part in enumerate(["internal", "switching", "leakage"])]
    if any(abs(mine - theirs) > 1e-6 for mine, theirs in checks):
        raise SystemExit(f"FAIL: instance sums do not match report.json: {checks}")

    # Units, on the database that sign-off read
    wires, wrappers = units.top_drivers(args.top_json, description["top"])
    design = units.Design(args.layout_dump)
    unit = units.assign_units(design, wires, wrappers, list(clocks))
    missing = [name for name in power if name not in unit]
    if missing:
        raise SystemExit(f"FAIL: {len(missing)} powered instances not in the database, e.g. {missing[:3]}")

    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage) in power.items():
        label = unit[name]
        if label in ("fill", "tap", "diode"):
            label = "fill, taps and diodes"
        if label == "memories":
            label = f"SRAM {name.split('.')[0]}"
        row = by_unit[label]
        row["internal"] += internal
        row["switching"] += switching
        row["leakage"] += leakage
        row[group(name, cell)] += internal + switching + leakage
        row[design.kind[name]] += internal + switching + leakage
    for sram in srams:
        by_unit[f"SRAM {sram.split('.')[0]}"]["fixed"] += fixed / len(srams)

    # SRAM clock pins, the rest of each macro, and each port's select share
    activity = activities(os.path.join(run, "activity", "activity.tcl"))
    energies = dict(clock_pin_energy(os.path.join(run, "power", path))
                    for path in sorted(os.listdir(os.path.join(run, "power"))) if path.endswith(".lib"))
    workload = figures["workload_ns"]
    period = figures["period_clk_ns"]
    sram_rows, select_rows, summary_srams = [], [], {}
    for sram in srams:
        cell, internal, switching, leakage = power[sram]
        pins = {pin: energy * 1e-12 * activity[f"{sram}.{pin}"][0] * 1e3 for pin, energy in energies[cell].items()}
        rest = internal - sum(pins.values())
        if abs(rest) > 1e-4:
            raise SystemExit(f"FAIL: {sram} internal power {internal:.4f} mW is not its clock pins' {pins}")
        row = {"fixed": fixed / len(srams), **pins, "other_internal": rest, "switching": switching,
               "leakage": leakage}
        row["total"] = sum(row.values())
        summary_srams[sram] = row
        sram_rows.append([sram, cell.replace("sky130_sram_", ""), mw(row["fixed"])] +
                         [mw(pins.get(pin, 0.0)) for pin in ("clk0", "clk1")] +
                         [mw(rest + switching), mw(leakage), mw(row["total"])])
        for port in ("0", "1"):
            rate, high = activity[f"{sram}.csb{port}"]
            share = 1.0 - high
            cycles = share * workload / period
            windows = rate * workload * 1e-9 / 2
            clock_pin = pins.get(f"clk{port}", 0.0)
            summary_srams[sram][f"select{port}"] = share
            select_rows.append([sram, port, f"{100 * share:.2f}%", f"{cycles:,.0f}", f"{windows:,.0f}",
                                mw(clock_pin), mw(clock_pin * share)])

    os.makedirs(args.out, exist_ok=True)
    total = figures["power_mw"]
    with open(os.path.join(args.out, "power_breakdown.txt"), "w") as out:
        out.write(f"Workload power of {args.run}, {total:.2f} mW over {workload:,.1f} ns (sign-off's figures)\n")

        rows = [[g, mw(by_group[g][0]), mw(by_group[g][1]), mw(by_group[g][2]),
                 mw(fixed if g == "macro" else 0.0), mw(figures[f"{g}_power_mw"]),
                 f"{100 * figures[f'{g}_power_mw'] / total:.1f}%"] for g in GROUPS]
        rows.append(["total", mw(figures["internal_power_mw"]), mw(figures["switching_power_mw"]),
                     mw(figures["leakage_power_mw"]), mw(fixed), mw(total), "100.0%"])
        units.table("Groups, mW (fixed: sign-off's macro figure over the SRAM instances' own)",
                    ["group", "internal", "switching", "leakage", "fixed", "total", "share"], rows, out)

        order = sorted(by_unit, key=lambda u: (u.startswith("SRAM"), u in ("clock tree", "spare cells",
                       "fill, taps and diodes"), -sum(by_unit[u][g] for g in GROUPS)))
        rows = []
        for label in order:
            row = by_unit[label]
            unit_total = row["internal"] + row["switching"] + row["leakage"] + row["fixed"]
            rows.append([label, mw(row["internal"]), mw(row["switching"]), mw(row["leakage"]), mw(row["fixed"]),
                         mw(row["clock"]), mw(row["sequential"]), mw(row["combinational"]),
                         mw(row["clock gates"]), mw(row["buffers and inverters"]), mw(unit_total),
                         f"{100 * unit_total / total:.1f}%"])
        title = "Units, mW (clock, sequential, combinational: sign-off's groups; clock gates and buffers: cell kinds)"
        units.table(title, ["unit", "internal", "switching", "leakage", "fixed", "clock", "sequential",
                            "combinational", "clock gates", "buffers", "total", "share"], rows, out)

        tree = sum(by_unit["clock tree"][k] for k in ("internal", "switching", "leakage"))
        gates = sum(by_unit[u]["clock gates"] for u in by_unit)
        out.write(f"\nClock tree (buffers and inverters from the clock ports to the clock pins): {tree:.3f} mW, "
                  f"{100 * tree / total:.1f}% of the total and {100 * tree / figures['clock_power_mw']:.1f}% "
                  f"of sign-off's clock group ({figures['clock_power_mw']:.3f} mW); clock gates {gates:.3f} mW.\n")

        units.table("SRAMs, mW (other pins: switching on the nets they drive and internal power outside the clock pins)",
                    ["instance", "macro", "fixed", "clk0", "clk1", "other pins", "leakage", "total"], sram_rows, out)
        out.write(f"\nThe fixed part is {fixed:.3f} mW in all, {fixed / len(srams):.3f} mW for each of "
                  f"{len(srams)} SRAMs.\n")

        units.table(f"SRAM ports: share of the workload's {workload / period:,.0f} cycles of {period} ns with the port's "
                    "chip select (csb, active low) asserted, from the high share that sign-off annotated "
                    "(selected: clock-pin power times the share, derived here, not a sign-off figure)",
                    ["instance", "port", "selected", "cycles", "windows", "clock pin mW", "selected mW"],
                    select_rows, out)

    summary = {"run": args.run, "figures": {k: v for k, v in figures.items() if k.endswith("power_mw")},
               "groups": {g: by_group[g] for g in GROUPS}, "fixed_mw": fixed, "clock_tree_mw": tree,
               "clock_gates_mw": gates, "units": by_unit, "srams": summary_srams}
    with open(os.path.join(args.out, "power_breakdown.json"), "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    print(open(os.path.join(args.out, "power_breakdown.txt")).read())


if __name__ == "__main__":
    main()
