#!/usr/bin/env python3
"""Cells and area of a build by flow stage, by unit and by kind, against the hierarchical synthesis."""

import argparse
import collections
import json
import os
import re
import sys

import units

STEPS = {
    "floorplan": "synthesis", "tapcell": "synthesis", "pdn": "synthesis",
    "scan": "scan", "scan_chains": "scan",
    "global_place": "placement", "detail_place": "placement",
    "clock_tree": "repair before routing", "global_route": "repair before routing",
    "detail_route": "routing",
    "route_repair": "repair after routing", "route_mopup": "repair after routing",
    "final": "routing",
}
STEP_ORDER = ["synthesis", "scan", "placement", "clock tree", "hold repair", "repair before routing",
              "routing", "repair after routing", "spare cells", "tap", "diode", "fill"]
ASIDE = ("spare cells", "tap", "diode", "fill")
KIND_ORDER = units.KINDS + ["sizing", "scan flops"]


def hierarchical(path, wrappers, top):
    """Cell types of each unit in the hierarchy-keeping synthesis, with its submodules folded in."""
    parent = f"${top}."
    counts = collections.defaultdict(collections.Counter)
    areas = collections.defaultdict(collections.Counter)
    plan = collections.Counter()
    module = None
    with open(path) as report:
        for line in report:
            if line.startswith("=== design hierarchy"):
                break
            header = re.match(r"^=== (\S+) ===", line)
            if header:
                module = header.group(1)
                continue
            cell = re.match(r"^\s+(\d+)\s+(\S+)\s+(sky130_\w+)\s*$", line)
            if cell and module:
                path_name = module.split(parent)[1] if parent in module else ""
                unit = path_name.split(".")[0] if path_name else "top level"
                unit = "top level" if unit in wrappers else unit
                count, area = int(cell.group(1)), 0.0 if cell.group(2) == "-" else float(cell.group(2))
                counts[unit][cell.group(3)] += count
                areas[unit][cell.group(3)] += area
                # The plan's table counts each unit's own module and puts every deeper module under top level.
                plan[unit if path_name and "." not in path_name else "top level"] += count
    if not counts:
        raise ValueError(f"{path}: no module statistics")
    return counts, areas, plan


def number(value):
    return f"{value:,.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True, help="name=dump table, in flow order")
    parser.add_argument("--top-json", required=True)
    parser.add_argument("--unit-sizes", required=True)
    parser.add_argument("--approved", required=True)
    parser.add_argument("--design-json", required=True)
    parser.add_argument("--run", required=True, help="build named in the report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    description = json.load(open(args.design_json))
    clock_ports = [clock["port"] for clock in description["clocks"]]
    wires, wrappers = units.top_drivers(args.top_json, description["top"])
    stages = []
    for entry in args.stage:
        name, path = entry.split("=", 1)
        design = units.Design(path)
        unit = units.assign_units(design, wires, wrappers, clock_ports)
        stages.append((name, design, unit))
        print(f"{name}: {len(design.master)} instances", file=sys.stderr)
    smallest = units.smallest_areas(stages[-1][1], args.approved)

    def sizing(master, area):
        return max(0.0, area - smallest.get(units.family(master), area))

    # Every cell keeps the unit found in the last database that holds it, so that all tables agree.
    owner = {}
    for _, _, unit in stages:
        owner.update(unit)

    # Per stage: database totals, and what each step added, removed or resized
    stage_rows = []
    ledger = collections.defaultdict(collections.Counter)

    def book(stage, step, unit_name, kind_name, cells, area, event):
        entry = ledger[(stage, step, unit_name, kind_name)]
        entry["cells"] += cells
        entry["area"] += area
        entry[event] += 1
        entry[f"{event} um2"] += area

    for index, (name, design, unit) in enumerate(stages):
        groups = collections.Counter()
        group_area = collections.Counter()
        for inst, master in design.master.items():
            group = unit[inst] if unit[inst] in ASIDE + ("clock tree", "memories") else "logic"
            groups[group] += 1
            group_area[group] += design.area[inst]
        stage_rows.append((name, groups, group_area))
        if index == 0:
            for inst in design.master:
                if unit[inst] != "memories":
                    book(name, "synthesis", owner[inst], design.kind[inst], 1, design.area[inst], "added")
            continue
        before, before_unit = stages[index - 1][1], stages[index - 1][2]
        stage_step = STEPS[re.sub(r"^\d+_", "", name)]
        for inst in design.master.keys() - before.master.keys():
            step = unit[inst] if unit[inst] in ASIDE + ("clock tree",) else stage_step
            step = "hold repair" if inst.startswith("hold") else step
            book(name, step, owner[inst], design.kind[inst], 1, design.area[inst], "added")
        for inst in before.master.keys() - design.master.keys():
            step = before_unit[inst] if before_unit[inst] in ASIDE + ("clock tree",) else stage_step
            book(name, step, owner[inst], before.kind[inst], -1, -before.area[inst], "removed")
        for inst in design.master.keys() & before.master.keys():
            if design.master[inst] != before.master[inst]:
                swap = units.family(design.master[inst]) == "s" + units.family(before.master[inst])
                step = "scan" if swap else (unit[inst] if unit[inst] == "clock tree" else stage_step)
                book(name, step, owner[inst], "scan flops" if swap else "sizing", 0,
                     design.area[inst] - before.area[inst], "resized")

    steps = collections.defaultdict(collections.Counter)
    by_stage = collections.defaultdict(collections.Counter)
    by_step_unit = collections.defaultdict(collections.Counter)
    growth = collections.defaultdict(collections.Counter)
    growth_count = collections.defaultdict(collections.Counter)
    for (stage, step, unit_name, kind_name), entry in ledger.items():
        steps[step].update(entry)
        by_stage[stage].update(entry)
        by_step_unit[(step, unit_name)].update(entry)
        if step != "synthesis" and unit_name not in ASIDE + ("clock tree",):
            growth[unit_name][kind_name] += entry["area"]
            growth_count[unit_name][kind_name] += entry["cells"]
    stray = set(steps) - set(STEP_ORDER)
    if stray:
        raise SystemExit(f"FAIL: steps outside the report's list: {sorted(stray)}")

    first, last = stages[0], stages[-1]
    final_cells = sum(1 for inst in last[1].master if last[2][inst] != "memories")
    final_area = sum(last[1].area[inst] for inst in last[1].master if last[2][inst] != "memories")
    if sum(step["cells"] for step in steps.values()) != final_cells or \
            abs(sum(step["area"] for step in steps.values()) - final_area) > 1.0:
        raise SystemExit("FAIL: the steps do not add up to the final database")

    # Units: hierarchical synthesis, flat synthesis and final database, by kind
    hier_counts, hier_areas, plan = hierarchical(args.unit_sizes, wrappers, description["top"])
    unit_names = sorted(set(plan) - {"top level"}) + ["top level"]
    flat = collections.defaultdict(collections.Counter)
    flat_area = collections.defaultdict(collections.Counter)
    for label, (_, design, unit) in (("synthesis", first), ("final", last)):
        for inst, master in design.master.items():
            if owner[inst] in ASIDE + ("memories",):
                continue
            key = (label, owner[inst])
            flat[key][design.kind[inst]] += 1
            flat_area[key][design.kind[inst]] += design.area[inst]
            flat_area[key]["sizing"] += sizing(master, design.area[inst])
    hier = collections.defaultdict(collections.Counter)
    hier_area = collections.defaultdict(collections.Counter)
    for unit_name, types in hier_counts.items():
        for master, count in types.items():
            kind_name = units.kind(master)
            if kind_name == "macro":
                continue
            hier[unit_name][kind_name] += count
            hier_area[unit_name][kind_name] += hier_areas[unit_name][master]
            hier_area[unit_name]["sizing"] += sizing(master, hier_areas[unit_name][master] / count) * count
    unassigned = sum(flat[("synthesis", "unassigned")].values()) + sum(flat[("final", "unassigned")].values())
    extra_units = sorted({key[1] for key in flat} - set(unit_names) - {"clock tree", "unassigned"})
    if extra_units:
        raise SystemExit(f"FAIL: units outside the hierarchical synthesis: {extra_units}")

    os.makedirs(args.out, exist_ok=True)
    summary = {"run": args.run, "stages": {}, "steps": {}, "units": {}, "excess": {}, "growth": {}}
    with open(os.path.join(args.out, "cell_breakdown.txt"), "w") as out:
        out.write(f"Cells and area of {args.run}\n")
        out.write("Standard cells only; the seven SRAM macros are left out everywhere.\n")

        rows = []
        for name, groups, group_area in stage_rows:
            row = [name, number(groups["logic"]), number(group_area["logic"]), number(groups["clock tree"]),
                   number(group_area["clock tree"])]
            row += [number(groups[group]) for group in ASIDE]
            rows.append(row)
            summary["stages"][name] = {"cells": dict(groups), "area": dict(group_area)}
        units.table("Databases", ["stage", "logic cells", "logic um2", "clock tree", "clock um2", "spares", "taps",
                            "diodes", "fill"], rows, out)

        rows = []
        for name, _, _ in stage_rows:
            figures = by_stage[name]
            rows.append([name, number(figures["added"]), number(figures["removed"]), number(figures["resized"]),
                         number(figures["cells"]), number(figures["area"])])
        units.table("Changes from the database before (cells and um2 net of removals, area including resizing)",
                    ["stage", "added", "removed", "resized", "cells", "um2"], rows, out)

        rows = []
        for step in STEP_ORDER:
            figures = steps.get(step, collections.Counter())
            rows.append([step] + [number(figures[field]) for field in (
                "added", "removed", "resized", "added um2", "removed um2", "resized um2", "cells", "area")])
            summary["steps"][step] = dict(figures)
        rows.append(["final database"] + [""] * 6 + [number(final_cells), number(final_area)])
        title = "Final database by the step that placed or resized each cell (hold repair: cells named hold*)"
        units.table(title, ["step", "added", "removed", "resized", "added um2", "removed um2", "resized um2",
                            "cells", "um2"], rows, out)

        for field, title in (("cells", "cells"), ("area", "um2")):
            rows = []
            for unit_name in unit_names + ["unassigned", "clock tree"] + list(ASIDE):
                values = [by_step_unit[(step, unit_name)][field] for step in STEP_ORDER]
                if any(values):
                    rows.append([unit_name] + [number(v) for v in values] + [number(sum(values))])
            totals = [steps[step][field] for step in STEP_ORDER]
            rows.append(["total"] + [number(v) for v in totals] + [number(sum(totals))])
            units.table(f"Units by step, {title}", ["unit"] + STEP_ORDER + ["final"], rows, out)
            summary[f"step_unit_{field}"] = {f"{step} {unit_name}": entry[field]
                                             for (step, unit_name), entry in by_step_unit.items()}

        rows = []
        totals = collections.Counter()
        for unit_name in unit_names + ["clock tree", "unassigned"]:
            values = {
                "plan": plan.get(unit_name, 0),
                "hierarchical": sum(hier[unit_name].values()),
                "synthesis": sum(flat[("synthesis", unit_name)].values()),
                "final": sum(flat[("final", unit_name)].values()),
                "hierarchical_um2": sum(v for k, v in hier_area[unit_name].items() if k != "sizing"),
                "synthesis_um2": sum(v for k, v in flat_area[("synthesis", unit_name)].items() if k != "sizing"),
                "final_um2": sum(v for k, v in flat_area[("final", unit_name)].items() if k != "sizing"),
            }
            totals.update(values)
            summary["units"][unit_name] = values
            ratio = values["synthesis"] / values["hierarchical"] if values["hierarchical"] else 0
            layout = values["final_um2"] / values["synthesis_um2"] if values["synthesis_um2"] else 0
            rows.append([unit_name, number(values["plan"]), number(values["hierarchical"]),
                         number(values["synthesis"]), f"{ratio:.2f}", number(values["final"]),
                         number(values["hierarchical_um2"]), number(values["synthesis_um2"]),
                         number(values["final_um2"]), f"{layout:.2f}"])
        rows.append(["total", number(totals["plan"]), number(totals["hierarchical"]), number(totals["synthesis"]),
                     f"{totals['synthesis'] / totals['hierarchical']:.2f}", number(totals["final"]),
                     number(totals["hierarchical_um2"]), number(totals["synthesis_um2"]),
                     number(totals["final_um2"]), f"{totals['final_um2'] / totals['synthesis_um2']:.2f}"])
        title = "Units (plan: the plan's grouping, SRAMs included; hierarchical: submodules folded into their unit)"
        units.table(title, ["unit", "plan", "hierarchical", "synthesis", "ratio", "final", "hier um2", "synth um2",
                            "final um2", "growth"], rows, out)

        for field, area_table in (("cells", False), ("um2", True)):
            rows = []
            kinds = units.KINDS + (["sizing"] if area_table else [])
            column_totals = collections.Counter()
            for unit_name in unit_names:
                before = hier_area[unit_name] if area_table else hier[unit_name]
                after = (flat_area if area_table else flat)[("synthesis", unit_name)]
                deltas = [after[k] - before[k] for k in kinds]
                column_totals.update(dict(zip(kinds, deltas)))
                rows.append([unit_name] + [number(d) for d in deltas] + [number(sum(deltas[:len(units.KINDS)]))])
                summary["excess"].setdefault(unit_name, {})[field] = dict(zip(kinds, deltas))
            rows.append(["total"] + [number(column_totals[k]) for k in kinds] +
                        [number(sum(column_totals[k] for k in units.KINDS))])
            note = " (sizing: area above the smallest approved drive, already inside the kinds)" if area_table else ""
            units.table(f"Flat synthesis over hierarchical synthesis, {field}{note}", ["unit"] + kinds + ["all"],
                        rows, out)

        rows = []
        column_totals = collections.Counter()
        for unit_name in unit_names + ["unassigned"]:
            values = [growth[unit_name][k] for k in KIND_ORDER]
            column_totals.update(dict(zip(KIND_ORDER, values)))
            added = sum(growth_count[unit_name].values())
            rows.append([unit_name, number(added)] + [number(v) for v in values] + [number(sum(values))])
            summary["growth"][unit_name] = dict(zip(KIND_ORDER, values), cells=added)
        unit_cells = sum(sum(counts.values()) for counts in growth_count.values())
        rows.append(["units"] + [number(unit_cells)] + [number(column_totals[k]) for k in KIND_ORDER] +
                    [number(sum(column_totals.values()))])
        for name in ("clock tree",) + ASIDE:
            figures = steps.get(name, collections.Counter())
            rows.append([name, number(figures["cells"])] + [""] * len(KIND_ORDER) + [number(figures["area"])])
        rows.append(["all", number(final_cells - steps["synthesis"]["cells"])] + [""] * len(KIND_ORDER) +
                    [number(final_area - steps["synthesis"]["area"])])
        units.table("Layout over synthesis, um2 by kind (cells: net count added; sizing: resizing of existing cells; "
                    "scan flops: the swap to scan flops)", ["unit", "cells"] + KIND_ORDER + ["all"], rows, out)

        approved = {line.strip() for line in open(args.approved) if line.strip()}
        outside = sum(count for types in hier_counts.values() for master, count in types.items()
                      if master not in approved and units.kind(master) != "macro")
        enable = sum(count for types in hier_counts.values() for master, count in types.items()
                     if units.family(master).startswith("edf"))
        out.write(f"\nThe hierarchical synthesis maps without the flow's cell list, so {outside:,} of its cells are "
                  f"outside the approved list. Its {enable:,} enable flops (edfxtp) are a flop and a multiplexer "
                  f"in the flat netlist.\n")
        summary["hierarchical"] = {"unapproved": outside, "enable_flops": enable}

        flops_hier = {u: hier[u]["registers"] for u in unit_names}
        flops_flat = {u: flat[("synthesis", u)]["registers"] for u in unit_names}
        moved = sum(abs(flops_flat[u] - flops_hier[u]) for u in unit_names) // 2
        out.write(f"\nAttribution check: registers per unit, flat synthesis against hierarchical synthesis, "
                  f"differ by {moved} of {sum(flops_hier.values())}; unassigned cells: {unassigned}.\n")
        summary["attribution"] = {"registers_moved": moved, "registers": sum(flops_hier.values()),
                                  "unassigned": unassigned}
    with open(os.path.join(args.out, "cell_breakdown.json"), "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    print(open(os.path.join(args.out, "cell_breakdown.txt")).read())


if __name__ == "__main__":
    main()
