"""Spare cover of the base's D drivers moved into the floorplan of a smaller cell area."""

import argparse
import os
import re
import sys
import types

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "analysis"))


def fail(message):
    sys.exit("spare shrink: " + message)


def drivers(args):
    """Core, macros, blockages, cluster size and D driver pins of a placed database (run with openroad -python)."""
    import odb
    import spare_plan as plan

    if not os.path.isfile(args.db):
        fail("no database %s" % args.db)
    settings = plan.flow_settings()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or not block.getRows():
        fail("%s holds no placed block" % args.db)
    dbu = block.getDbUnitsPerMicron()
    site = block.getRows()[0].getSite()
    names = settings["spare_cluster"] + [settings["tie_cell"][0]]
    masters = [db.findMaster(name) for name in names]
    if None in masters:
        fail("a cluster master is missing from %s" % args.db)
    width, height = plan.cluster_footprint(masters, site.getWidth(), site.getHeight())
    area = sum(master.getWidth() * master.getHeight() for master in masters) / dbu / dbu

    def box(shape):
        return "%d %d %d %d" % (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    lines = ["dbu %d" % dbu, "core %s" % box(block.getCoreArea()),
             "cluster %d %d %d %.4f" % (width, height, len(masters), area)]
    lines += ["macro %s %s" % (inst.getName(), box(inst.getBBox()))
              for inst in block.getInsts() if inst.getMaster().isBlock()]
    lines += ["blockage %s" % box(blockage.getBBox()) for blockage in block.getBlockages()]

    # Registers and their D drivers, as the spare plan takes them
    prefix = re.escape(settings["spare_prefix"])
    tie_master = settings["tie_cell"][0]
    count = 0
    for inst in block.getInsts():
        name = inst.getName()
        if re.match(prefix, name) or not re.search(r"^sky130_fd_sc_hd__\w*df", inst.getMaster().getName()):
            continue
        net = inst.findITerm("D").getNet()
        if net is None:
            fail("register %s has no D net" % name)
        sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not sources or sources[0].getInst().getMaster().getName() == tie_master:
            continue
        found, x, y = sources[0].getAvgXY()
        if not found:
            shape = sources[0].getInst().getBBox()
            x, y = (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2
        lines.append("driver %d %d" % (x, y))
        count += 1
    if not count:
        fail("no registers with a D driver in %s" % args.db)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%d D drivers of %s in %s" % (count, args.db, args.out))


def read_drivers(path):
    if not os.path.isfile(path):
        fail("no driver table %s" % path)
    table = {"macro": {}, "blockage": [], "driver": []}
    widths = {"dbu": 2, "core": 5, "cluster": 5, "macro": 6, "blockage": 5, "driver": 3}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if not fields or len(fields) != widths.get(fields[0]):
                    raise ValueError
                if fields[0] == "macro":
                    table["macro"][fields[1]] = [int(value) for value in fields[2:]]
                elif fields[0] in ("blockage", "driver"):
                    table[fields[0]].append([int(value) for value in fields[1:]])
                else:
                    table[fields[0]] = [float(value) for value in fields[1:]]
            except ValueError:
                fail("%s line %d cannot be read: %s" % (path, number, line.rstrip()))
    if not all(key in table for key in ("dbu", "core", "cluster")) or not table["driver"]:
        fail("%s lacks the units, core, cluster or drivers" % path)
    return table


def cover(args):
    # spare_plan imports odb at the top, which plain Python lacks. Its cover needs none of it, so a stand-in module
    # is registered before the import.
    sys.modules.setdefault("odb", types.ModuleType("odb"))
    import spare_plan as plan
    import outline

    table = read_drivers(args.drivers)
    dbu = int(table["dbu"][0])
    width, height, cells, cluster_area = table["cluster"]
    width, height = int(width), int(height)
    settings = outline.flow_settings()
    netlist = os.path.join(args.build, "1_synth.v")
    if not os.path.isfile(netlist):
        fail("no netlist %s" % netlist)
    sizes, bits = outline.macros(netlist, os.path.join(args.build, "macros"))
    halo = float(settings["macro_halo"])
    clearance = float(settings["spare_clearance"])

    def keep_outs(floorplan):
        """Macro boxes and channel blockages of an outline, as flow/floorplan.tcl places them, in database units."""
        left, bottom, right, top = floorplan["core"]
        band_bottom, band_top = floorplan["band"]
        boxes = floorplan["boxes"]
        ring, opening = settings["ring_channel"], settings["open_area"]
        macros = {wrapper + ".u_sram": [round(value * dbu) for value in box] for wrapper, box in boxes.items()}
        blockages = [(left, band_top, boxes[ring[0]][2], top),
                     (boxes[ring[1]][0], band_top, right, top),
                     (left, bottom, boxes[opening[0]][2], band_bottom),
                     (boxes[opening[1]][0], bottom, right, band_bottom)]
        return macros, sorted([round(value * dbu) for value in box] for box in blockages)

    # Base outline against the database
    base = outline.floorplan(args.areas[0], settings, sizes, bits)
    macros, blockages = keep_outs(base)
    core = [round(value * dbu) for value in base["core"]]
    if core != [int(value) for value in table["core"]] or macros != table["macro"] \
            or blockages != sorted(table["blockage"]):
        fail("the outline for %.4f um2 does not give the database's core, macros and blockages (%s)" % (
            args.areas[0], args.drivers))

    base_left, _, base_right, _ = base["core"]
    base_band_bottom, base_band_top = base["band"]
    reach = round(args.reach * dbu)
    pitch = round(args.pitch * dbu)
    uncovered = []
    print("reach %.1f um, grid %.1f um, %d D drivers of %s" % (
        args.reach, args.pitch, len(table["driver"]), args.drivers))
    for area in args.areas:
        floorplan = outline.floorplan(area, settings, sizes, bits)
        left, bottom, right, top = floorplan["core"]
        band_bottom, band_top = floorplan["band"]

        # Drivers moved with the core's width and the band's height
        # Drivers above the band move down with the north row, and those below it stay, as the south row does.
        moved = set()
        for x, y in table["driver"]:
            x, y = x / dbu, y / dbu
            x = left + (x - base_left) * (right - left) / (base_right - base_left)
            if y > base_band_top:
                y -= base_band_top - band_top
            elif y >= base_band_bottom:
                y = band_bottom + (y - base_band_bottom) * (band_top - band_bottom) / (base_band_top - base_band_bottom)
            moved.add((round(x * dbu), round(y * dbu)))
        points = sorted(moved)

        # Keep-outs and grid as in the spare plan
        macros, blockages = keep_outs(floorplan)
        grow, spare = round((halo + clearance) * dbu), round(clearance * dbu)
        keep = [(x0 - grow, y0 - grow, x1 + grow, y1 + grow) for x0, y0, x1, y1 in macros.values()]
        keep += [(x0 - spare, y0 - spare, x1 + spare, y1 + spare) for x0, y0, x1, y1 in blockages]
        low_x = round((left + halo + clearance) * dbu) + width // 2
        high_x = round((right - halo - clearance) * dbu) - width // 2
        low_y = round((bottom + halo + clearance) * dbu) + height // 2
        high_y = round((top - halo - clearance) * dbu) - height // 2

        def allowed(x, y):
            if not (low_x <= x <= high_x and low_y <= y <= high_y):
                return False
            x0, y0, x1, y1 = x - width // 2, y - height // 2, x + width // 2, y + height // 2
            return not any(x0 < k[2] and k[0] < x1 and y0 < k[3] and k[1] < y1 for k in keep)

        columns = range(low_x + (round(left * dbu) - low_x) % pitch, high_x + 1, pitch)
        lines = range(low_y + (round(bottom * dbu) - low_y) % pitch, high_y + 1, pitch)
        centres, _ = plan.cover(points, columns, lines, allowed, reach)
        if not centres:
            fail("no cluster centres at %.0f um2" % area)
        distances = [min(abs(cx - x) + abs(cy - y) for cx, cy in centres) for x, y in points]
        beyond = sum(1 for distance in distances if distance > reach)
        if beyond:
            uncovered.append("%d at %.0f um2" % (beyond, area))
        print("cells %9.0f  die %.2f x %.2f  band %.0f um  clusters %d  cells %d  area %.0f um2  largest %.1f um" % (
            area, floorplan["die"][0], floorplan["die"][1], band_top - band_bottom, len(centres),
            cells * len(centres), cluster_area * len(centres), max(distances) / dbu))
    if uncovered:
        fail("D drivers beyond %.1f um of every cluster: %s" % (args.reach, ", ".join(uncovered)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("drivers", help="dump a placed database's D drivers and keep-outs")
    listing.add_argument("--db", required=True)
    listing.add_argument("--out", required=True)

    covering = commands.add_parser("cover", help="spare cover in the outline of each cell area")
    covering.add_argument("drivers", help="table written by the drivers step")
    covering.add_argument("areas", nargs="+", type=float, help="um2, the database's own cell area first")
    covering.add_argument("--build", required=True, help="build folder with 1_synth.v and macros/*.lef")
    covering.add_argument("--reach", type=float, required=True, help="um")
    covering.add_argument("--pitch", type=float, default=5.0, help="um")
    args = parser.parse_args()
    if args.command == "drivers":
        drivers(args)
    else:
        cover(args)


if __name__ == "__main__":
    main()
