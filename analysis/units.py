"""Cell kinds and unit attribution for a flat netlist of the block, read from a cell_dump.tcl table."""

import collections
import json
import re

LIBRARY = "sky130_fd_sc_hd__"
KINDS = ["buffers and inverters", "adder cells", "registers", "clock gates", "ties", "other logic"]
ADDER_FAMILIES = {"fa", "ha", "maj3", "xor2", "xnor2", "xor3", "xnor3"}
BUFFER_FAMILIES = re.compile(r"^(buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)$")


def family(master):
    return re.sub(r"_\d+$", "", master.replace(LIBRARY, ""))


def kind(master):
    if not master.startswith(LIBRARY):
        return "macro"
    name = family(master)
    if name in ("fill", "decap", "tapvpwrvgnd", "diode"):
        return {"fill": "fill", "decap": "fill", "tapvpwrvgnd": "tap", "diode": "diode"}[name]
    if name in ("dlclkp", "sdlclkp"):
        return "clock gates"
    if BUFFER_FAMILIES.match(name):
        return "buffers and inverters"
    if re.match(r"^s?e?df|^dl", name):
        return "registers"
    if name in ADDER_FAMILIES:
        return "adder cells"
    if name == "conb":
        return "ties"
    return "other logic"


def plain(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        self.master = {}
        self.area = {}
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.library_areas = {}
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "inst":
                    name = plain(fields[1])
                    self.master[name] = fields[2]
                    self.area[name] = float(fields[3])
                elif fields[0] == "pin":
                    name, pin, direction, net = plain(fields[1]), fields[2], fields[3], plain(fields[4])
                    if direction == "out":
                        self.outputs[name].append((pin, net))
                        self.drivers[net].append(name)
                    else:
                        self.inputs[name].append((pin, net))
                        self.loads[net].append((name, pin))
                elif fields[0] == "master":
                    self.library_areas[fields[1]] = float(fields[2])
                elif fields[0] == "port":
                    self.ports[plain(fields[1])] = (fields[2], plain(fields[3]))
                else:
                    raise ValueError(f"{path}: unexpected line {line[:80]!r}")
        if not self.master:
            raise ValueError(f"{path}: no instances")
        self.kind = {name: kind(master) for name, master in self.master.items()}

    def clock_tree(self, clock_ports):
        """Buffers and inverters reached from the clock ports through buffers, inverters and clock gates."""
        tree = set()
        nets = [self.ports[port][1] for port in clock_ports]
        seen = set(nets)
        while nets:
            net = nets.pop()
            for name, pin in self.loads[net]:
                through = self.kind[name] == "buffers and inverters" or (
                    self.kind[name] == "clock gates" and pin == "CLK")
                if not through:
                    continue
                if self.kind[name] == "buffers and inverters":
                    tree.add(name)
                for _, output in self.outputs[name]:
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
        return tree


def top_drivers(path, top):
    """Top-level wire bits and the top-level instance driving each, from Yosys's JSON of the top module."""
    module = json.load(open(path))["modules"][top]
    driver = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = "top level" if name.startswith("$") else name
    wires = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        bits, offset, upto = net["bits"], net.get("offset", 0), net.get("upto", 0)
        for index, bit in enumerate(bits):
            if bit in driver:
                number = offset + (len(bits) - 1 - index if upto else index)
                wires[f"{name}[{number}]" if len(bits) > 1 or offset else name] = driver[bit]
    wrappers = {name for name, cell in module["cells"].items()
                if re.match(r"cid_(sram|sync)", cell["type"])}
    return wires, wrappers


def majority(labels):
    counts = collections.Counter(labels)
    best = max(counts.values())
    return min(label for label, count in counts.items() if count == best)


def assign_units(design, wires, wrappers, clock_ports):
    """Unit of every standard cell: its name, then the net it drives, then its nearest labelled loads or drivers."""
    tree = design.clock_tree(clock_ports)
    unit = {}
    for name, master in design.master.items():
        kind_name = design.kind[name]
        if kind_name in ("fill", "tap", "diode"):
            unit[name] = kind_name
        elif name.startswith("spare_"):
            unit[name] = "spare cells"
        elif name in tree:
            unit[name] = "clock tree"
        elif kind_name == "macro":
            unit[name] = "memories"
    labelled = {}
    for name in design.master:
        if name in unit:
            continue
        label = None
        if name.startswith("u_") and "." in name:
            label = name.split(".")[0]
        elif name.endswith("_reg") and name[:-4] in wires:
            label = wires[name[:-4]]
        else:
            for _, net in design.outputs[name]:
                if net.startswith("u_") and "." in net:
                    label = net.split(".")[0]
                elif net in wires:
                    label = wires[net]
        if label:
            labelled[name] = label

    # Backwards from the labelled cells, then forwards for what feeds only ports and memories
    open_cells = {name for name in design.master if name not in unit and name not in labelled}
    for direction in ("back", "forward"):
        frontier = set(labelled)
        while frontier:
            candidates = set()
            for name in frontier:
                nets = design.inputs[name] if direction == "back" else design.outputs[name]
                for _, net in nets:
                    if direction == "back":
                        candidates.update(d for d in design.drivers[net] if d in open_cells)
                    else:
                        candidates.update(load for load, _ in design.loads[net] if load in open_cells)
            found = {}
            for name in candidates:
                if direction == "back":
                    near = [labelled[load] for _, net in design.outputs[name]
                            for load, _ in design.loads[net] if load in labelled]
                else:
                    near = [labelled[d] for _, net in design.inputs[name]
                            for d in design.drivers[net] if d in labelled]
                if near:
                    found[name] = majority(near)
            labelled.update(found)
            open_cells -= set(found)
            frontier = set(found)
    for name, label in labelled.items():
        unit[name] = "top level" if label in wrappers else label
    for name in open_cells:
        unit[name] = "unassigned"
    return unit


def smallest_areas(design, approved_path):
    """Area of the smallest approved drive of each function, for the sizing figure."""
    approved = {line.strip() for line in open(approved_path) if line.strip()}
    smallest = {}
    for master, area in design.library_areas.items():
        if master in approved:
            name = family(master)
            smallest[name] = min(area, smallest.get(name, area))
    return smallest


def table(title, header, rows, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    out.write(f"\n{title}\n\n")
    for row in [header] + rows:
        out.write("  ".join(str(value).rjust(width) if i else str(value).ljust(width)
                            for i, (value, width) in enumerate(zip(row, widths))).rstrip() + "\n")
