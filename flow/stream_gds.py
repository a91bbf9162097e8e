"""Streams the routed DEF to GDS with KLayout, with the cells and SRAMs from the kit's own GDS."""

import argparse
import collections
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Every cell of the DEF comes from a GDS file. The LEFs give the vias and the sites only.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.layer_map
    # LEF paths would otherwise count from the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2
    config.produce_via_geometry = True
    config.produce_obstructions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # A cell left without shapes would stream silently as an empty box, so it stops the run.
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"{len(empty)} cells have no shapes, for example {sorted(empty)[:5]}")

    for other in list(layout.top_cells()):
        if other.cell_index() != top.cell_index():
            layout.delete_cell_rec(other.cell_index())
    # No timestamps, so that a rebuild of the same layout streams the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)

    # Routing vias stand as cells of their own, apart from the kit's cells and the SRAMs.
    placed = collections.Counter(inst.cell_index for inst in top.each_inst())
    counts = {}
    for name, (layer, datatype) in {"via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}.items():
        index = layout.find_layer(layer, datatype)
        total = top.shapes(index).size() if index is not None else 0
        for cell_index, copies in placed.items():
            cell = layout.cell(cell_index)
            if index is not None and not cell.name.startswith("sky130_"):
                total += copies * cell.shapes(index).size()
        counts[name] = total
    summary = ", ".join(f"{name} {total}" for name, total in counts.items())
    print(f"wrote {args.out}: top {args.top}, {sum(placed.values())} instances; routing vias: {summary}")
    if min(counts.values()) == 0:
        sys.exit("a routing via layer is empty: the DEF's vias were lost")


if __name__ == "__main__":
    main()
