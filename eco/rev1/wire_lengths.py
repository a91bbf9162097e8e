#!/usr/bin/env python3
"""Routed length of each net that the ECO routed again, in the base layout's DEF and in revision 1's."""
import argparse
import re
import sys

from splice_def import net_entries

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


# Path lengths of the named nets' regular wiring, in microns
def lengths(path, names):
    with open(path, "rb") as handle:
        text = handle.read()
    units = int(re.search(rb"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    found = {}
    for name, (start, end) in net_entries(text, path).items():
        name = name.decode()
        if name not in names:
            continue
        entry = text[start:end].decode()
        total = 0
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            previous = None
            for x, y in POINT.findall(segment):
                if previous:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    total += abs(x - previous[0]) + abs(y - previous[1])
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
        found[name] = total / units
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = sorted(line.strip() for line in handle if line.strip())
    before = lengths(args.base, set(names))
    after = lengths(args.revised, set(names))
    missing = [name for name in names if not after.get(name)]
    if missing:
        sys.exit(f"wire_lengths: no wiring in {args.revised} for {', '.join(missing)}")

    rows = [f"{'net':<28} {'base_um':>10} {'rev1_um':>10} {'added_um':>10}"]
    for name in names:
        rows.append(f"{name:<28} {before.get(name, 0.0):10.1f} {after[name]:10.1f} "
                    f"{after[name] - before.get(name, 0.0):10.1f}")
    total_before = sum(before.get(name, 0.0) for name in names)
    total_after = sum(after[name] for name in names)
    rows.append(f"{'total':<28} {total_before:10.1f} {total_after:10.1f} {total_after - total_before:10.1f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
