"""Die, core, macro rows and logic band that flow/floorplan.tcl gives for a synthesized cell area."""

import argparse
import glob
import math
import os
import re
import sys
import tkinter

from flow_settings import flow_settings

PROJECT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def outline_code():
    """The floorplan script's own lines from the utilization target to the outline, evaluated as they stand."""
    with open(os.path.join(PROJECT, "flow", "floorplan.tcl")) as handle:
        text = handle.read()
    match = re.search(r"^(set core_target .*?)^initialize_floorplan", text, re.S | re.M)
    if not match:
        sys.exit("outline: no lines from 'set core_target' to 'initialize_floorplan' in flow/floorplan.tcl")
    return match.group(1)


def macros(netlist, lef_dir):
    """Each SRAM wrapper's master and size, from the synthesized netlist and the macro LEFs."""
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    with open(netlist) as handle:
        text = handle.read()
    found = {}
    for master, wrapper in re.findall(r"^\s*(\S+) \\?(\S+)\.u_sram\s*\(", text, re.M):
        if master not in sizes:
            sys.exit("outline: no LEF for %s in %s" % (master, lef_dir))
        found[wrapper] = sizes[master]
    bits = re.search(r"^\s*input \[(\d+):0\] pt_in;", text, re.M)
    if not found or not bits:
        sys.exit("outline: no SRAM wrappers or no pt_in bus in %s" % netlist)
    return found, int(bits.group(1)) + 1


def floorplan(cell_area, settings, sizes, pass_through_bits):
    tcl = tkinter.Tcl()
    for name in ("utilization", "die_aspect", "core_margin"):
        tcl.eval("set %s %s" % (name, settings[name]))
    tcl.eval("set cell_area %r; set macro_area %r" % (cell_area, sum(w * h for w, h in sizes.values())))
    tcl.eval(outline_code())
    value = {name: float(tcl.eval("set " + name)) for name in
             ("die_width", "die_height", "margin_x", "margin_y", "row_height", "site_width", "macro_area")}

    # Core as the database keeps it, in whole database units
    def microns(number):
        return round(number * 1000) / 1000.0
    left, bottom = microns(value["margin_x"]), microns(value["margin_y"])
    right = microns(value["margin_x"] + float(tcl.eval("set core_width")))
    top = microns(value["margin_y"] + float(tcl.eval("set core_height")))
    width, height = right - left, top - bottom
    row, site = value["row_height"], value["site_width"]

    # Macro rows, as the floorplan script places them
    halo = float(settings["macro_halo"])
    north = settings["north_row"][0::2]
    south = list(zip(settings["south_row"][0::3], settings["south_row"][2::3]))
    spare = width - float(settings["channel_write_west"]) - float(settings["channel_edge"]) - sum(sizes[w][0] for w in north)
    channel = math.floor(spare / (len(north) - 1) / site) * site
    boxes = {}
    x = left + float(settings["channel_write_west"])
    for wrapper in north:
        w, h = sizes[wrapper]
        edge = float(settings["channel_write_edge"] if wrapper in settings["sample_memories"] else settings["channel_edge"])
        y = bottom + math.floor((top - edge - h - bottom) / row) * row
        boxes[wrapper] = (x, y, x + w, y + h)
        x += w + channel
    for wrapper, above in south:
        w, h = sizes[wrapper]
        edge = float(settings["channel_write_edge"] if wrapper in settings["sample_memories"] else settings["channel_edge"])
        upper = bottom + math.ceil((edge + h) / row) * row
        boxes[wrapper] = (boxes[above][0], upper - h, boxes[above][0] + w, upper)
    band_bottom = max(boxes[wrapper][3] + halo for wrapper, _ in south)
    band_top = min(boxes[wrapper][1] - halo for wrapper in north)
    corridor_bottom = math.ceil((band_bottom + 2.0 - 0.34) / 0.68) * 0.68 + 0.34
    ring = settings["ring_channel"]
    opening = settings["open_area"]
    return {
        "cell_area": cell_area, "macro_area": value["macro_area"],
        "die": (value["die_width"], value["die_height"]), "core": (left, bottom, right, top),
        "utilization": (cell_area + value["macro_area"]) / (width * height),
        "channel": channel, "channel_ok": channel >= float(settings["channel_between"]),
        "boxes": boxes, "band": (band_bottom, band_top),
        "ring_channel": boxes[ring[1]][0] - boxes[ring[0]][2],
        "open_area": boxes[opening[1]][0] - boxes[opening[0]][2],
        "corridor": (corridor_bottom, corridor_bottom + pass_through_bits * float(settings["pass_through_pitch"])),
    }


def compare_log(result, path):
    """Differences between the computed figures and a floorplan log of the same cell area."""
    if not os.path.isfile(path):
        sys.exit("outline: no floorplan log %s" % path)
    with open(path) as handle:
        log = handle.read()
    expected = []
    die_width, die_height = result["die"]
    left, bottom, right, top = result["core"]
    expected.append("outline: die %.2f x %.2f um (aspect %.4f), core %.2f x %.2f um at (%.2f, %.2f)" % (
        die_width, die_height, die_width / die_height, right - left, top - bottom, left, bottom))
    expected.append("north row: channels of %.2f um between macros" % result["channel"])
    for wrapper, (x0, y0, x1, y1) in sorted(result["boxes"].items()):
        expected.append(r"macro %s\.u_sram\s+\S+\s+\S+\s+at \(%.2f, %.2f\) to \(%.2f, %.2f\)" % (
            re.escape(wrapper), x0, y0, x1, y1))
    expected.append("logic band: y from %.2f to %.2f um" % result["band"])
    expected.append("pass-through corridor: y from %.2f to %.2f um" % result["corridor"])
    return [line for line in expected if line.startswith("macro") and not re.search(line, log)
            or not line.startswith("macro") and line not in log]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("areas", nargs="+", type=float, help="synthesized cell area, um2")
    parser.add_argument("--build", default=os.path.join(PROJECT, "build", os.environ.get("LEVEL") or "cid_top"),
                        help="build folder with 1_synth.v and macros/*.lef")
    parser.add_argument("--log", help="floorplan log to compare the first area against")
    args = parser.parse_args()

    netlist = os.path.join(args.build, "1_synth.v")
    if not os.path.isfile(netlist):
        sys.exit("outline: no netlist %s" % netlist)
    settings = flow_settings()
    sizes, bits = macros(netlist, os.path.join(args.build, "macros"))
    results = [floorplan(area, settings, sizes, bits) for area in args.areas]

    print("%12s  %19s  %9s  %19s  %7s  %8s  %19s  %8s  %8s" % (
        "cells_um2", "die_um", "die_mm2", "core_um", "start", "channel", "band_y_um", "ring_um", "open_um"))
    for result in results:
        die_width, die_height = result["die"]
        left, bottom, right, top = result["core"]
        band_bottom, band_top = result["band"]
        print("%12.1f  %8.2f x %8.2f  %9.3f  %8.2f x %8.2f  %6.2f%%  %7.2f%s  %8.2f to %8.2f  %8.2f  %8.2f" % (
            result["cell_area"], die_width, die_height, die_width * die_height / 1e6, right - left, top - bottom,
            100 * result["utilization"], result["channel"], "" if result["channel_ok"] else "!",
            band_bottom, band_top, result["ring_channel"], result["open_area"]))
    print("macros %.0f um2; ! marks a north channel under %s um, where the floorplan stops" % (
        results[0]["macro_area"], settings["channel_between"]))
    if not all(result["channel_ok"] for result in results):
        sys.exit(1)

    if args.log:
        missing = compare_log(results[0], args.log)
        if missing:
            sys.exit("outline: %s does not show these figures for %.4f um2:\n  %s" % (
                args.log, args.areas[0], "\n  ".join(missing)))
        print("%s agrees for %.4f um2" % (args.log, args.areas[0]))


if __name__ == "__main__":
    main()
