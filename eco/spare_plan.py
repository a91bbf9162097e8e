"""Spare clusters placed by distance, one within reach of every register's D driver (run with openroad -python)."""

import argparse
import heapq
import os
import re
import statistics
import sys

import odb

PROJECT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(PROJECT, "analysis"))
from flow_settings import flow_settings  # noqa: E402

GROUPS = [
    ("pass-through stages", r"^(u_passthrough\.|pt_out)"),
    ("reset synchronizers", r"^(u_sync_\w+\.|core_reset_n_reg|ring_reset_n_reg)"),
    ("ring node", r"^u_ring_node\."),
    ("register block", r"^u_registers\."),
]
BAND = "logic band"


def cluster_footprint(masters, site_width, row_height):
    """Width and height of a cluster packed as flow/spare_cells.tcl packs it."""
    lengths = [0, 0, 0]
    for width in sorted((master.getWidth() for master in masters), reverse=True):
        shortest = lengths.index(min(lengths))
        lengths[shortest] += width + site_width
    return max(lengths), 3 * row_height


def cover(points, columns, lines, allowed, reach):
    """Centres on the grid, within reach of every point that any allowed centre can reach."""
    pitch = columns.step
    candidates = [(x, y) for x in columns for y in lines if allowed(x, y)]
    index = {position: number for number, position in enumerate(candidates)}

    # Points each candidate covers
    covers = [[] for _ in candidates]
    uncoverable = []
    steps = reach // pitch + 1
    for number, (x, y) in enumerate(points):
        column = columns.start + (x - columns.start) // pitch * pitch
        line = lines.start + (y - lines.start) // pitch * pitch
        hits = 0
        for dx in range(-steps, steps + 2):
            for dy in range(-steps, steps + 2):
                candidate = (column + dx * pitch, line + dy * pitch)
                if candidate in index and abs(candidate[0] - x) + abs(candidate[1] - y) <= reach:
                    covers[index[candidate]].append(number)
                    hits += 1
        if not hits:
            uncoverable.append(number)

    # Greedy cover
    # The candidate covering most open points goes first, ties to the lower index. A chosen centre whose points
    # all lie within reach of the others is dropped afterwards.
    covered = [False] * len(points)
    for number in uncoverable:
        covered[number] = True
    heap = [(-len(points_of), number) for number, points_of in enumerate(covers) if points_of]
    heapq.heapify(heap)
    chosen = []
    while heap and not all(covered):
        count, number = heapq.heappop(heap)
        fresh = sum(1 for point in covers[number] if not covered[point])
        if fresh == 0:
            continue
        if fresh != -count:
            heapq.heappush(heap, (-fresh, number))
            continue
        chosen.append(number)
        for point in covers[number]:
            covered[point] = True
    hold = [0] * len(points)
    for number in chosen:
        for point in covers[number]:
            hold[point] += 1
    kept = []
    for number in reversed(chosen):
        if all(hold[point] > 1 for point in covers[number]):
            for point in covers[number]:
                hold[point] -= 1
        else:
            kept.append(number)
    return sorted(candidates[number] for number in kept), len(candidates)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, required=True,
                        help="um, Manhattan from the D driver's pin to a cluster centre")
    parser.add_argument("--pitch", type=float, default=5.0, help="um, grid of candidate centres")
    parser.add_argument("--plan-reach", type=float,
                        help="um, reach of the new clusters (default: --reach); less than --reach leaves room for "
                        "the shift that legalization gives a cluster")
    parser.add_argument("--keep-present", action="store_true",
                        help="plan only for the registers beyond reach of the clusters already in the database")
    args = parser.parse_args()

    if not os.path.isfile(args.db):
        sys.exit("spare plan: no database %s" % args.db)
    settings = flow_settings()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit("spare plan: %s holds no block" % args.db)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    rows = block.getRows()
    if core.dx() == 0 or not rows:
        sys.exit("spare plan: %s has no core rows" % args.db)
    site = rows[0].getSite()

    # Cluster make-up
    names = settings["spare_cluster"] + [settings["tie_cell"][0]]
    masters = [db.findMaster(name) for name in names]
    missing = [name for name, master in zip(names, masters) if master is None]
    if missing:
        sys.exit("spare plan: no master for %s" % " ".join(missing))
    cluster_area = sum(master.getWidth() * master.getHeight() for master in masters) / dbu / dbu
    width, height = cluster_footprint(masters, site.getWidth(), site.getHeight())

    # Keep-outs
    # Clusters keep the halo and the spare clearance from every macro and from the core edge, and the clearance
    # from the channel blockages, as the flow's clusters do. The ring channel and the open south area have no
    # blockage, so clusters may stand there beside the ring node and the reset synchronizers.
    halo = round(float(settings["macro_halo"]) * dbu)
    clearance = round(float(settings["spare_clearance"]) * dbu)
    keep_outs = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            grow = halo + clearance
            keep_outs.append((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        keep_outs.append((box.xMin() - clearance, box.yMin() - clearance,
                          box.xMax() + clearance, box.yMax() + clearance))
    left = core.xMin() + halo + clearance + width // 2
    right = core.xMax() - halo - clearance - width // 2
    bottom = core.yMin() + halo + clearance + height // 2
    top = core.yMax() - halo - clearance - height // 2

    def allowed(x, y):
        if not (left <= x <= right and bottom <= y <= top):
            return False
        x0, y0, x1, y1 = x - width // 2, y - height // 2, x + width // 2, y + height // 2
        return not any(x0 < k[2] and k[0] < x1 and y0 < k[3] and k[1] < y1 for k in keep_outs)

    # Registers and their D drivers
    # A D net driven by a tie cell or from an input port has no driver to move and is only listed.
    tie_master = settings["tie_cell"][0]
    prefix = settings["spare_prefix"]
    registers = []
    skipped = []
    present = {}
    for inst in block.getInsts():
        name = inst.getName()
        match = re.match(r"%s(\d+)_(\d+|tie)$" % re.escape(prefix), name)
        if match:
            box = inst.getBBox()
            centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
            present.setdefault(match.group(1), []).append(centre)
            continue
        if not re.search(r"^sky130_fd_sc_hd__\w*df", inst.getMaster().getName()):
            continue
        group = next((label for label, pattern in GROUPS if re.search(pattern, name)), BAND)
        pin = inst.findITerm("D")
        net = pin.getNet() if pin else None
        if net is None:
            sys.exit("spare plan: register %s has no D net" % name)
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            if not any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
                sys.exit("spare plan: D net %s of %s has no driver" % (net.getName(), name))
            skipped.append((group, name, "port"))
            continue
        driver = drivers[0]
        if not driver.getInst().isPlaced():
            sys.exit("spare plan: %s, the D driver of %s, is not placed" % (driver.getInst().getName(), name))
        if driver.getInst().getMaster().getName() == tie_master:
            skipped.append((group, name, "tie"))
            continue
        found, x, y = driver.getAvgXY()
        if not found:
            box = driver.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        registers.append((group, name, driver.getInst().getName(), x, y))
    if not registers:
        sys.exit("spare plan: no registers (sky130_fd_sc_hd__*df*) in %s" % args.db)
    for label, _ in GROUPS:
        if not any(register[0] == label for register in registers):
            sys.exit("spare plan: no register of the %s in %s" % (label, args.db))

    # Cover
    pitch = round(args.pitch * dbu)
    columns = range(left + (core.xMin() - left) % pitch, right + 1, pitch)
    lines = range(bottom + (core.yMin() - bottom) % pitch, top + 1, pitch)
    present_centres = [(sum(p[0] for p in members) / len(members), sum(p[1] for p in members) / len(members))
                       for members in present.values()]
    points = sorted({(x, y) for _, _, _, x, y in registers})
    if args.keep_present:
        reach = args.reach * dbu + 1e-6
        points = [(x, y) for x, y in points
                  if not any(abs(cx - x) + abs(cy - y) <= reach for cx, cy in present_centres)]
    plan_reach = args.reach if args.plan_reach is None else args.plan_reach
    if plan_reach > args.reach:
        sys.exit("spare plan: --plan-reach %.1f exceeds --reach %.1f" % (plan_reach, args.reach))
    centres, candidates = cover(points, columns, lines, allowed, round(plan_reach * dbu))
    # Registers that no allowed centre reaches at the shorter reach, beside a macro's keep-out, are planned at the
    # full reach.
    full = args.reach * dbu + 1e-6
    left_over = [(x, y) for x, y in points if not any(abs(cx - x) + abs(cy - y) <= full for cx, cy in centres)]
    if left_over and plan_reach < args.reach:
        more, _ = cover(left_over, columns, lines, allowed, round(args.reach * dbu))
        centres = sorted(set(centres) | set(more))

    # Nearest planned and present cluster of each register
    def nearest(x, y, sites):
        if not sites:
            return None, float("inf")
        best = min(range(len(sites)), key=lambda k: abs(sites[k][0] - x) + abs(sites[k][1] - y))
        return best, (abs(sites[best][0] - x) + abs(sites[best][1] - y)) / dbu

    per_cluster = [0] * len(centres)
    served = [set() for _ in centres]
    per_group = {}
    uncovered = []
    for group, name, driver, x, y in registers:
        cluster, distance = nearest(x, y, centres)
        _, before = nearest(x, y, present_centres)
        if args.keep_present and before <= distance:
            cluster, distance = None, before
        if cluster is not None:
            per_cluster[cluster] += 1
            served[cluster].add(group)
        per_group.setdefault(group, []).append((distance, before))
        if distance > args.reach + 1e-6:
            uncovered.append((group, name, driver, x / dbu, y / dbu, distance))

    # Report
    cells = len(centres) * len(masters)
    out = [
        "database %s" % args.db,
        "die %.2f x %.2f um, core %.2f x %.2f um" % (die.dx() / dbu, die.dy() / dbu, core.dx() / dbu, core.dy() / dbu),
        "reach %.1f um (Manhattan, D driver pin to cluster centre), grid %.1f um, %d candidate centres" % (
            args.reach, args.pitch, candidates),
        "cluster %d cells (%s), %.1f um2, %.2f x %.2f um" % (len(masters), " ".join(
            name.replace("sky130_fd_sc_hd__", "") for name in names), cluster_area, width / dbu, height / dbu),
        "",
        "%-22s %9s %8s %10s %10s %10s %12s" % ("group", "registers", "skipped", "median_um", "largest_um",
                                               "within", "present_within"),
    ]
    for label in [label for label, _ in GROUPS] + [BAND]:
        entries = per_group.get(label, [])
        skips = sum(1 for entry in skipped if entry[0] == label)
        if not entries:
            out.append("%-22s %9d %8d %10s %10s %10s %12s" % (label, 0, skips, "-", "-", "-", "-"))
            continue
        distances = [entry[0] for entry in entries]
        within_before = sum(1 for entry in entries if entry[1] <= args.reach)
        out.append("%-22s %9d %8d %10.1f %10.1f %10d %12d" % (
            label, len(entries), skips, statistics.median(distances), max(distances),
            sum(1 for d in distances if d <= args.reach), within_before))
    within_before = sum(1 for entries in per_group.values() for entry in entries if entry[1] <= args.reach)
    out += [
        "",
        "registers %d with a D driver, %d skipped (tie or port), %d within reach of a present cluster" % (
            len(registers), len(skipped), within_before),
        "present clusters %d, %d cells, %.1f um2" % (len(present), len(present) * len(masters),
                                                  len(present) * cluster_area),
        "planned clusters %d, %d cells, %.1f um2" % (len(centres), cells, len(centres) * cluster_area),
        "uncovered registers %d" % len(uncovered),
        "",
        "# cluster x_um y_um registers groups",
    ]
    for number, (x, y) in enumerate(centres):
        out.append("%03d %.3f %.3f %d %s" % (number, x / dbu, y / dbu, per_cluster[number],
                                              ",".join(sorted(label.replace(" ", "_") for label in served[number]))))
    if skipped:
        out += ["", "# skipped register reason"]
        out += ["%s %s %s" % entry for entry in skipped]
    if uncovered:
        out += ["", "# uncovered group register driver x_um y_um distance_um"]
        out += ["%s %s %s %.2f %.2f %.1f" % entry for entry in uncovered]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out[:out.index("# cluster x_um y_um registers groups")]))
    if uncovered:
        sys.exit("spare plan: %d registers lie beyond %.1f um of every planned cluster (%s)" % (
            len(uncovered), args.reach, args.out))


if __name__ == "__main__":
    main()
