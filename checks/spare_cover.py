"""Every register's D driver within reach of a spare cluster (run with openroad -python)."""

import argparse
import os
import re
import statistics
import sys

import odb

PROJECT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(PROJECT, "eco"))
sys.path.insert(0, os.path.join(PROJECT, "analysis"))
from flow_settings import flow_settings  # noqa: E402
from spare_plan import BAND, GROUPS  # noqa: E402


def fail(message):
    print("FAIL spare cover: " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--reach", type=float, required=True,
                        help="um, Manhattan from the D driver's pin to the centre of a cluster's cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.db):
        fail("no database %s" % args.db)
    settings = flow_settings()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail("%s holds no block" % args.db)
    dbu = block.getDbUnitsPerMicron()

    # Clusters
    # Each must hold exactly the cluster's make-up and its tie cell, every cell placed.
    prefix = settings["spare_prefix"]
    make_up = sorted(settings["spare_cluster"] + [settings["tie_cell"][0]])
    members = {}
    for inst in block.getInsts():
        match = re.match(r"%s(\d+)_(\d+|tie)$" % re.escape(prefix), inst.getName())
        if match:
            members.setdefault(match.group(1), []).append(inst)
    if not members:
        fail("no spare clusters (%sNN_M) in %s" % (prefix, args.db))
    centres = {}
    spread = 0.0
    area = 0.0
    for cluster, insts in sorted(members.items()):
        masters = sorted(inst.getMaster().getName() for inst in insts)
        if masters != make_up:
            fail("cluster %s%s holds %s, not the cluster's make-up" % (prefix, cluster, " ".join(masters)))
        if not all(inst.isPlaced() for inst in insts):
            fail("cluster %s%s has a cell that is not placed" % (prefix, cluster))
        points = [((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2,
                   (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2) for inst in insts]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        centres[cluster] = (x, y)
        spread = max(spread, max(abs(px - x) + abs(py - y) for px, py in points) / dbu)
        area += sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu / dbu
    sites = list(centres.items())

    # Registers and their D drivers, as eco/spare_plan.py takes them
    tie_master = settings["tie_cell"][0]
    per_group = {}
    skipped = 0
    uncovered = []
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith(prefix) or not re.search(r"^sky130_fd_sc_hd__\w*df", inst.getMaster().getName()):
            continue
        group = next((label for label, pattern in GROUPS if re.search(pattern, name)), BAND)
        pin = inst.findITerm("D")
        net = pin.getNet() if pin else None
        if net is None:
            fail("register %s has no D net" % name)
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            if not any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
                fail("D net %s of %s has no driver" % (net.getName(), name))
            skipped += 1
            continue
        driver = drivers[0]
        if driver.getInst().getMaster().getName() == tie_master:
            skipped += 1
            continue
        if not driver.getInst().isPlaced():
            fail("%s, the D driver of %s, is not placed" % (driver.getInst().getName(), name))
        found, x, y = driver.getAvgXY()
        if not found:
            box = driver.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        cluster, (cx, cy) = min(sites, key=lambda site: abs(site[1][0] - x) + abs(site[1][1] - y))
        distance = (abs(cx - x) + abs(cy - y)) / dbu
        per_group.setdefault(group, []).append(distance)
        if distance > args.reach + 1e-6:
            uncovered.append((distance, group, name, driver.getInst().getName(), x / dbu, y / dbu,
                              prefix + cluster))
    for label, _ in GROUPS:
        if label not in per_group:
            fail("no register of the %s in %s" % (label, args.db))

    # Report
    cells = sum(len(insts) for insts in members.values())
    out = [
        "database %s" % args.db,
        "reach %.1f um (Manhattan, D driver pin to the centre of a cluster's cells)" % args.reach,
        "clusters %d, %d cells, %.1f um2, largest cell distance from its cluster's centre %.1f um" % (
            len(members), cells, area, spread),
        "",
        "%-22s %9s %10s %10s %10s" % ("group", "registers", "median_um", "largest_um", "within"),
    ]
    for label in [label for label, _ in GROUPS] + [BAND]:
        distances = per_group.get(label, [])
        if distances:
            out.append("%-22s %9d %10.1f %10.1f %10d" % (label, len(distances), statistics.median(distances),
                                                         max(distances), sum(d <= args.reach for d in distances)))
    registers = sum(len(distances) for distances in per_group.values())
    out += ["", "registers %d with a D driver, %d skipped (tie or port), %d beyond the reach" % (
        registers, skipped, len(uncovered))]
    if uncovered:
        out += ["", "# distance_um group register driver x_um y_um nearest_cluster"]
        out += ["%.1f %s %s %s %.2f %.2f %s" % entry for entry in sorted(uncovered, reverse=True)]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    shown = out if not uncovered else out[:out.index("") + len(GROUPS) + 6] + out[-len(uncovered) - 1:][:11]
    print("\n".join(shown))
    if uncovered:
        worst = max(uncovered)
        fail("%d registers have their D driver beyond %.1f um of every cluster, worst %s at %.1f um (%s)" % (
            len(uncovered), args.reach, worst[2], worst[0], args.out))
    print("PASS spare cover: %d registers within %.1f um of a cluster, %d clusters" % (
        registers, args.reach, len(members)))


if __name__ == "__main__":
    main()
