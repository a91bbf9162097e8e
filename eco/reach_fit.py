"""Wire that the commonest drive-1 gates drive at ss within the slew limit, from sign-off's slews and extraction."""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drive_reach

KINDS = ["nand2_1", "a21oi_1", "nor2_1", "o21ai_1", "a22oi_1"]
SLEW_COLUMNS = ["net", "master", "driver", "fanout", "pin_ff", "in_slew", "out_slew", "worst_slew", "far_um"]
NET_COLUMNS = SLEW_COLUMNS + ["length_um", "wire_ff", "wire_ohm"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    sys.exit("reach fit: " + message)


def read_table(path, columns):
    """Rows of a table written by reach_measure.tcl or by the join, with the numbers checked."""
    if not os.path.isfile(path):
        fail("no table %s" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != columns:
        fail("%s does not start with the header '%s'" % (path, " ".join(columns)))
    rows = []
    for number, line in enumerate(lines[1:], 2):
        row = line.split()
        try:
            if len(row) != len(columns) or row[1] not in KINDS:
                raise ValueError
            int(row[3])
            [float(value) for value in row[4:]]
        except ValueError:
            fail("%s line %d cannot be read: %s" % (path, number, line))
        rows.append(row)
    return rows


def route_lengths(path, names):
    """Routed length in um of each named net in a DEF."""
    if not os.path.isfile(path):
        fail("no DEF %s" % path)
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if not units or start < 0 or end < 0:
        fail("%s has no distance units or no NETS section" % path)
    found = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split(None, 1)[0]
        if name not in names:
            continue
        if "+ ROUTED" not in entry or "VIRTUAL" in entry:
            fail("net %s in %s has no route or a virtual segment" % (name, path))

        # Patches (RECT) add no length
        total = 0
        for segment in re.split(r"\+ ROUTED|\bNEW\b", re.sub(r"RECT\s*\([^)]*\)", "", entry))[1:]:
            previous = None
            for x, y in POINT.findall(segment):
                if previous:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    total += abs(x - previous[0]) + abs(y - previous[1])
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
        found[name] = total / int(units.group(1))
    return found


def extraction(path, names):
    """Total capacitance (fF) and summed resistance (ohm) of each named net in a SPEF, by unescaped name."""
    if not os.path.isfile(path):
        fail("no SPEF %s" % path)
    values = {}
    mapping = {}
    units = set()
    current = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                    units.add(" ".join(fields))
                elif line.startswith("*D_NET"):
                    _, key, cap = fields
                    name = mapping.get(key, key).replace("\\", "")
                    current = name if name in names else None
                    if current:
                        values[current] = [float(cap) * 1000.0, 0.0]
                    section = None
                elif current is None:
                    if re.match(r"\*\d+ ", line):
                        key, name = fields
                        mapping[key] = name
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*CAP") or line.startswith("*CONN"):
                    section = None
                elif line.startswith("*END"):
                    current = None
                elif section == "res" and fields:
                    _, _, _, ohm = fields
                    values[current][1] += float(ohm)
            except ValueError:
                fail("%s line %d cannot be read: %s" % (path, number, line.rstrip()))
    if units != {"*C_UNIT 1 PF", "*R_UNIT 1 OHM"}:
        fail("%s gives its units as %s, not 1 PF and 1 OHM" % (path, sorted(units)))
    return values


def join(args):
    rows = read_table(args.slews, SLEW_COLUMNS)
    names = {row[0] for row in rows}
    eco_names = []
    if args.eco_nets:
        if not os.path.isfile(args.eco_nets):
            fail("no list of ECO nets %s" % args.eco_nets)
        with open(args.eco_nets) as handle:
            eco_names = [line.strip() for line in handle if line.strip()]
    lengths = route_lengths(args.def_file, names | set(eco_names))
    extracted = extraction(args.spef, {name.replace("\\", "") for name in names | set(eco_names)})

    def measured(name):
        if name not in lengths or name.replace("\\", "") not in extracted:
            fail("net %s has no route in %s or no extraction in %s" % (name, args.def_file, args.spef))
        cap, ohm = extracted[name.replace("\\", "")]
        return ["%.1f" % lengths[name], "%.3f" % cap, "%.1f" % ohm]

    os.makedirs(args.out, exist_ok=True)
    joined = [row + measured(row[0]) for row in rows]
    with open(os.path.join(args.out, "nets.txt"), "w") as handle:
        handle.write("\n".join(" ".join(row) for row in [NET_COLUMNS] + joined) + "\n")
    print("%d nets with length and extraction in %s" % (len(joined), os.path.join(args.out, "nets.txt")))

    if args.check:
        checks = [row for row in joined if row[0] in args.check]
        missing = set(args.check) - {row[0] for row in checks}
        if missing:
            fail("nets to check not in the table: %s" % " ".join(sorted(missing)))
        with open(os.path.join(args.out, "checks.txt"), "w") as handle:
            handle.write("\n".join(" ".join(row) for row in [NET_COLUMNS] + checks) + "\n")
        print("%d nets to check in %s" % (len(checks), os.path.join(args.out, "checks.txt")))

    if eco_names:
        with open(os.path.join(args.out, "eco_nets.txt"), "w") as handle:
            handle.write("net length_um wire_ff wire_ohm\n")
            for name in eco_names:
                handle.write(" ".join([name] + measured(name)) + "\n")
        print("%d nets of the ECO in %s" % (len(eco_names), os.path.join(args.out, "eco_nets.txt")))


def transition_tables(library, cell):
    body = drive_reach.group(library, r'cell\s*\(\s*"sky130_fd_sc_hd__%s"\s*\)' % cell)
    pin = drive_reach.group(body, r'pin\s*\(\s*"?Y"?\s*\)') if body else None
    if pin is None:
        fail("no output Y on %s in the Liberty file" % cell)
    tables = []
    for match in re.finditer(r'(?:rise|fall)_transition\s*\(\s*"(\w+)"\s*\)\s*\{([^}]*)\}', pin):
        slews = drive_reach.numbers(re.search(r"index_1\s*\(([^)]*)\)", match.group(2)).group(1))
        caps = drive_reach.numbers(re.search(r"index_2\s*\(([^)]*)\)", match.group(2)).group(1))
        values = drive_reach.numbers(re.search(r"values\s*\((.*)\)", match.group(2), re.S).group(1).replace("\\", " "))
        tables.append((slews, caps, [values[i * len(caps):(i + 1) * len(caps)] for i in range(len(slews))]))
    if not tables:
        fail("%s/Y has no transition tables" % cell)
    return tables


def transition(tables, in_slew, load_pf):
    """Worse of rise and fall, interpolated in input slew, then in load."""
    worst = 0.0
    for slews, caps, rows in tables:
        row = [drive_reach.at(slews, [rows[i][j] for i in range(len(slews))], in_slew) for j in range(len(caps))]
        worst = max(worst, drive_reach.at(caps, row, load_pf))
    return worst


def fit(args):
    settings = drive_reach.flow_settings()
    with open(settings["slow_liberty"]) as handle:
        library = handle.read()
    templates = {}
    for name, body in re.findall(r'lu_table_template\s*\(\s*"(\w+)"\s*\)\s*\{([^}]*)\}', library):
        match = re.search(r'variable_1\s*:\s*"?(\w+)', body)
        templates[name] = match.group(1) if match else ""
    estimate = drive_reach.wire_ff_per_um(settings)

    # Wire capacitance of ECO routes
    eco = []
    for path in args.eco:
        if not os.path.isfile(path):
            fail("no ECO net table %s" % path)
        with open(path) as handle:
            lines = handle.read().splitlines()
        for number, line in enumerate(lines[1:], 2):
            try:
                name, length, cap, _ = line.split()
                length, cap = float(length), float(cap)
            except ValueError:
                fail("%s line %d cannot be read: %s" % (path, number, line))
            if length > args.min_length:
                eco.append((name, length, cap))
    if not eco:
        fail("no ECO-routed nets over %.0f um in %s" % (args.min_length, " ".join(args.eco)))
    eco_per_um = max(cap / length for _, length, cap in eco)
    eco_mean = sum(cap for _, _, cap in eco) / sum(length for _, length, _ in eco)
    print("ECO-routed nets over %.0f um: %d, %.4f fF/um overall, %.4f fF/um largest" % (
        args.min_length, len(eco), eco_mean, eco_per_um))

    def solve(tables, in_slew, intercept, per_um, target):
        low, high = 0.0, 3000.0
        for _ in range(60):
            middle = (low + high) / 2
            if transition(tables, in_slew, (args.receiver + intercept + per_um * middle) / 1000) < target:
                low = middle
            else:
                high = middle
        return low

    # Reach per gate
    rows = read_table(args.nets, NET_COLUMNS)
    checks = read_table(args.checks, NET_COLUMNS)
    target = args.limit - args.margin
    print("limit %.3f ns, planning target %.3f ns, receiver %.2f fF, input slew at the kind's 90th percentile" % (
        args.limit, target, args.receiver))
    print("%-8s %6s %6s %6s %8s %6s %7s %6s %8s %8s %8s %8s" % (
        "kind", "nets", ">40um", "maxL", "fF/um", "in90", "ratio", "rms", "linear", "limit", "planning", "eco_max"))
    summary = []
    for kind in KINDS:
        data = np.array([[float(row[column]) for column in (4, 5, 7, 9, 10)] for row in rows if row[1] == kind])
        if len(data) < 100:
            fail("only %d nets driven by %s" % (len(data), kind))
        pin, ins, slew, length, wire = data.T
        tables = transition_tables(library, kind)
        per_um, intercept = np.polyfit(length[length > 10], wire[length > 10], 1)
        in90 = float(np.percentile(ins, 90))
        model = np.array([transition(tables, i, (p + w) / 1000) for i, p, w in zip(ins, pin, wire)])
        long = length > args.min_length
        ratio = slew[long] / model[long]

        # Straight line in length, input slew and pin load
        matrix = np.column_stack([np.ones_like(length), ins, pin, length])
        coef, *_ = np.linalg.lstsq(matrix, slew, rcond=None)
        rms = float(np.sqrt(np.mean((slew - matrix @ coef) ** 2)))
        linear = (args.limit - coef[0] - coef[1] * in90 - coef[2] * args.receiver) / coef[3]

        at_limit = solve(tables, in90, intercept, per_um, args.limit)
        planning = solve(tables, in90, 0.0, eco_mean, target)
        print("%-8s %6d %6d %6.0f %8.4f %6.3f %7.3f %6.3f %8.0f %8.0f %8.0f %8.0f" % (
            kind, len(slew), long.sum(), length.max(), per_um, in90, ratio.max(), rms, linear,
            at_limit, planning, solve(tables, in90, 0.0, eco_per_um, target)))
        for row in checks:
            if row[1] == kind:
                linear_slew = coef @ [1, float(row[5]), float(row[4]), float(row[9])]
                at_cap = transition(tables, float(row[5]), (float(row[4]) + float(row[10])) / 1000)
                print("   check %s (%s) %.1f um, %.1f fF: sign-off %.3f ns, Liberty at its load %.3f ns, "
                      "linear fit %.3f ns" % (row[0], row[2], float(row[9]), float(row[10]), float(row[7]), at_cap,
                                              linear_slew))

        # First-order figure as eco/drive_reach.py gives it with its defaults
        load = 1000.0 * drive_reach.load_at_limit(library, templates, "sky130_fd_sc_hd__" + kind, "Y", 0.2, args.limit)
        first_order = (load - 2.0) / estimate
        summary.append((kind, first_order, at_limit / first_order, ratio.min(), ratio.max(),
                        solve(tables, in90, 0.0, eco_mean, args.limit) - planning,
                        transition(tables, in90, (args.receiver + eco_per_um * args.reach) / 1000), planning))
    for row in checks:
        print("check %s: %.1f um, %.4f fF/um" % (row[0], float(row[9]), float(row[10]) / float(row[9])))

    # Against the first-order figure and the plan's reach
    print("")
    print("first order: 0.2 ns input slew, 2.0 fF receiver, %.4f fF/um (eco/drive_reach.py)" % estimate)
    print("margin_um: wire that the %.3f ns margin takes at %.4f fF/um" % (args.margin, eco_mean))
    print("at_reach: slew over %.0f um at %.4f fF/um" % (args.reach, eco_per_um))
    print("%-8s %11s %9s %10s %10s %9s %9s" % (
        "kind", "first_order", "limit/fo", "ratio_min", "ratio_max", "margin_um", "at_reach"))
    for kind, first_order, share, low, high, margin_um, at_reach, _ in summary:
        print("%-8s %11.0f %9.3f %10.3f %10.3f %9.1f %9.3f" % (
            kind, first_order, share, low, high, margin_um, at_reach))
    weakest = min(summary, key=lambda entry: entry[7])
    print("")
    print("planning reach %.1f um (%s); plan's reach %.1f um" % (weakest[7], weakest[0], args.reach))
    if args.reach > weakest[7]:
        fail("the plan's reach of %.1f um is beyond the %s's planning reach of %.1f um" % (
            args.reach, weakest[0], weakest[7]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    joining = commands.add_parser("join", help="add DEF length and SPEF wire to reach_measure.tcl's table")
    joining.add_argument("slews")
    joining.add_argument("def_file", metavar="def")
    joining.add_argument("spef")
    joining.add_argument("--out", required=True, help="folder for nets.txt, checks.txt and eco_nets.txt")
    joining.add_argument("--check", nargs="*", default=[], help="nets whose rows go to checks.txt")
    joining.add_argument("--eco-nets", help="list of the nets an ECO routed again")

    fitting = commands.add_parser("fit", help="reach per gate from a joined table")
    fitting.add_argument("nets")
    fitting.add_argument("--checks", required=True, help="joined rows of nets that failed sign-off")
    fitting.add_argument("--eco", nargs="+", required=True, help="eco_nets.txt of each build")
    fitting.add_argument("--limit", type=float, default=0.75, help="ns")
    fitting.add_argument("--margin", type=float, default=0.075, help="ns")
    fitting.add_argument("--receiver", type=float, default=2.5, help="fF")
    fitting.add_argument("--min-length", type=float, default=40.0, help="um")
    fitting.add_argument("--reach", type=float, required=True, help="um, the spare plan's reach")
    args = parser.parse_args()
    if args.command == "join":
        join(args)
    else:
        fit(args)


if __name__ == "__main__":
    main()
