"""Wire length a cell's output drives before its slow-corner transition reaches a slew limit."""

import argparse
import os
import re
import sys

PROJECT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
PREFIX = "sky130_fd_sc_hd__"


def flow_settings():
    settings = {}
    with open(os.path.join(PROJECT, "flow", "config.tcl")) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\S+)$", line.strip())
            if match:
                value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ[m.group(1)], match.group(2))
                settings[match.group(1)] = re.sub(r"\$(\w+)", lambda m: settings[m.group(1)], value)
    return settings


def group(text, header):
    """Body of the first group whose header matches, or None."""
    match = re.search(header + r"\s*\{", text)
    if not match:
        return None
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():position]
    raise ValueError("unbalanced braces after " + header)


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def crossing(xs, ys, target):
    """x at which the piecewise-linear y(x) reaches target, extrapolating past either end."""
    segment = 0
    while segment < len(xs) - 2 and ys[segment + 1] < target:
        segment += 1
    x0, x1 = xs[segment], xs[segment + 1]
    y0, y1 = ys[segment], ys[segment + 1]
    return x0 + (target - y0) * (x1 - x0) / (y1 - y0)


def at(xs, ys, x):
    """Linear interpolation of y(x), extrapolating past either end."""
    segment = 0
    while segment < len(xs) - 2 and xs[segment + 1] < x:
        segment += 1
    x0, x1 = xs[segment], xs[segment + 1]
    return ys[segment] + (x - x0) * (ys[segment + 1] - ys[segment]) / (x1 - x0)


def load_at_limit(library, templates, cell, pin, input_slew, limit):
    """Smallest load in pF at which any rise or fall transition table of the pin reaches the limit."""
    body = group(library, r'cell\s*\(\s*"%s"\s*\)' % re.escape(cell))
    if body is None:
        sys.exit("no cell %s in the Liberty file" % cell)
    pin_body = group(body, r'pin\s*\(\s*"?%s"?\s*\)' % re.escape(pin))
    if pin_body is None:
        sys.exit("no pin %s on %s" % (pin, cell))

    loads = []
    for match in re.finditer(r'(?:rise|fall)_transition\s*\(\s*"(\w+)"\s*\)\s*\{([^}]*)\}', pin_body):
        if templates.get(match.group(1)) != "input_net_transition":
            sys.exit("%s/%s: table %s does not index input transition first" % (cell, pin, match.group(1)))
        slews = numbers(re.search(r"index_1\s*\(([^)]*)\)", match.group(2)).group(1))
        caps = numbers(re.search(r"index_2\s*\(([^)]*)\)", match.group(2)).group(1))
        values = numbers(re.search(r"values\s*\((.*)\)", match.group(2), re.S).group(1).replace("\\", " "))
        rows = [values[i * len(caps):(i + 1) * len(caps)] for i in range(len(slews))]
        row = [at(slews, [rows[i][j] for i in range(len(slews))], input_slew) for j in range(len(caps))]
        loads.append(crossing(caps, row, limit))
    if not loads:
        sys.exit("%s/%s has no transition tables" % (cell, pin))
    return min(loads)


def layer_geometry(tech_lef, layer):
    with open(tech_lef) as handle:
        body = re.search(r"LAYER %s\b(.*?)END %s\b" % (layer, layer), handle.read(), re.S).group(1)
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1))
    pitch = float(re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M).group(1))
    return width, pitch


def wire_ff_per_um(settings):
    """Mean of met2 and met3 as flow/common.tcl set_wire_estimates takes them from the extraction rules."""
    with open(settings["extraction_rules"]) as handle:
        rules = handle.read()
    values = []
    for level, layer in ((3, "met2"), (4, "met3")):
        width, pitch = layer_geometry(settings["tech_lef"], layer)
        spacing = pitch - width
        table = re.search(r"Metal %d OVER %d\nDIST count \d+ width \S+\n(.*?)END DIST" % (level, level - 1),
                          rules, re.S).group(1)
        rows = [[float(value) for value in line.split()] for line in table.strip().splitlines()]
        near = far = rows[0]
        for far in rows:
            if far[0] >= spacing:
                break
            near = far
        fraction = (spacing - near[0]) / (far[0] - near[0]) if far[0] > near[0] else 0.0
        coupling = near[1] + fraction * (far[1] - near[1])
        fringe = near[2] + fraction * (far[2] - near[2])
        values.append((1.5 * coupling + fringe) * 1000.0)
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", nargs="+", help="CELL/PIN, with or without the library prefix")
    parser.add_argument("--slew-limit", type=float, default=0.75, help="ns")
    parser.add_argument("--input-slew", type=float, default=0.2, help="ns")
    parser.add_argument("--wire-ff-per-um", type=float, help="default: the flow's met2 and met3 estimate")
    parser.add_argument("--receiver-ff", type=float, default=2.0, help="fF, input pin of the receiving cell")
    args = parser.parse_args()

    settings = flow_settings()
    if args.wire_ff_per_um is None:
        args.wire_ff_per_um = wire_ff_per_um(settings)
        source = "mean of met2 and met3 from %s, as set_wire_estimates" % os.path.basename(settings["extraction_rules"])
    else:
        source = "given"
    with open(settings["slow_liberty"]) as handle:
        library = handle.read()
    if not re.search(r'capacitive_load_unit\s*\(\s*1(\.0*)?\s*,\s*"?pf"?\s*\)', library):
        sys.exit("the Liberty file's load unit is not 1 pF")
    templates = {}
    for name, body in re.findall(r'lu_table_template\s*\(\s*"(\w+)"\s*\)\s*\{([^}]*)\}', library):
        match = re.search(r'variable_1\s*:\s*"?(\w+)', body)
        templates[name] = match.group(1) if match else ""

    rows = []
    for entry in args.cells:
        cell, _, pin = entry.partition("/")
        if not pin:
            sys.exit("%s: give the cell as CELL/PIN" % entry)
        if not cell.startswith(PREFIX):
            cell = PREFIX + cell
        load = 1000.0 * load_at_limit(library, templates, cell, pin, args.input_slew, args.slew_limit)
        rows.append((cell, pin, load, (load - args.receiver_ff) / args.wire_ff_per_um))

    print("liberty %s" % os.path.basename(settings["slow_liberty"]))
    print("slew limit %.3f ns at input transition %.3f ns" % (args.slew_limit, args.input_slew))
    print("wire %.4f fF/um (%s), receiver %.2f fF" % (args.wire_ff_per_um, source, args.receiver_ff))
    print("%-28s %-4s %10s %10s" % ("cell", "pin", "load (fF)", "reach (um)"))
    for row in rows:
        print("%-28s %-4s %10.2f %10.0f" % row)


if __name__ == "__main__":
    main()
