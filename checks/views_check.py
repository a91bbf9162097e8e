#!/usr/bin/env python3
"""Hand-off views of the block against the routed database: Liberty per corner, LEF abstract and SPEF."""

import argparse
import math
import os
import re
import subprocess
import sys

CORNERS = ["slow", "typical", "fast"]
CLOCKS = ["clk", "ring_clk", "pt_clk"]

# Arcs that each port must carry in the functional models, as (timing type, related pin). The functional SDC
# holds scan_en low, so it has none, and the resets have no hold check there. The scan ports keep their chains'
# clocks, without a budget.
CAPTURE = {"setup_rising", "hold_rising"}
INTERFACE = [
    (r"smp_valid|smp_data\[\d+\]|evt_ready|scan_in\[[0-6]\]", "input", {(kind, "clk") for kind in CAPTURE}),
    (r"ring_in_valid|ring_in_data\[\d+\]|scan_in\[7\]", "input", {(kind, "ring_clk") for kind in CAPTURE}),
    (r"pt_in\[\d+\]|scan_in\[8\]", "input", {(kind, "pt_clk") for kind in CAPTURE}),
    (r"rst_n", "input", {("setup_rising", "clk")}),
    (r"ring_rst_n", "input", {("setup_rising", "ring_clk")}),
    (r"smp_ready|evt_valid|evt_data\[\d+\]|scan_out\[[0-6]\]", "output", {("rising_edge", "clk")}),
    (r"ring_out_valid|ring_out_data\[\d+\]|scan_out\[7\]", "output", {("rising_edge", "ring_clk")}),
    (r"pt_out\[\d+\]|scan_out\[8\]", "output", {("rising_edge", "pt_clk")}),
    (r"clk|ring_clk|pt_clk", "input", {("min_clock_tree_path", None), ("max_clock_tree_path", None)}),
    (r"scan_en", "input", set()),
]


# A port whose net has no load, or whose driver is a tie cell behind buffers, has no timing arc.
DATABASE_SCRIPT = """
proc driving_master {{net}} {{
  foreach iterm [$net getITerms] {{
    if {{![$iterm isOutputSignal]}} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {{[string match *__buf_* $master] || [string match *__clkbuf_* $master]}} {{
      return [driving_master [[$inst findITerm A] getNet]]
    }}
    return $master
  }}
  return none
}}

read_db {database}
set block [ord::get_db_block]
set die [$block getDieArea]
puts "DIE [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {{
  set layers {{}}
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      lappend layers [[$box getTechLayer] getName]
    }}
  }}
  set net [$bterm getNet]
  set state used
  if {{[$bterm getSigType] ne "SIGNAL"}} {{
    set state supply
  }} elseif {{$net eq "NULL" || ([$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 0)}} {{
    set state unread
  }} elseif {{[$bterm getIoType] eq "OUTPUT" && [string match *__conb_* [driving_master $net]]}} {{
    set state tied
  }}
  puts "PORT [$bterm getName] [$bterm getIoType] [$bterm getSigType] [join [lsort -unique $layers] ,] $state"
}}
puts "DATABASE END"
"""

# Reads the abstract and every model back as a chip top would, where a pin that one has and the other lacks is
# reported as a warning.
READ_BACK_SCRIPT = """
read_lef {tech_lef}
read_lef {lef}
foreach model {{{models}}} {{
  read_liberty $model
}}
foreach library {{{libraries}}} {{
  puts "READ $library [llength [get_lib_pins $library/{design}/*]]"
}}
"""


class Findings:
    def __init__(self):
        self.failures = []

    def fail(self, area, text):
        self.failures.append(f"FAIL {area}: {text}")
        print(f"FAIL {area}: {text}")

    def note(self, area, text):
        print(f"     {area}: {text}")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def run_openroad(script, path, timeout):
    # Returns the exit status and the output, or -1 and the reason when openroad can't be run or times out.
    with open(path, "w") as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", path], capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return -1, str(error)
    output = result.stdout + result.stderr
    with open(path.replace(".tcl", ".log"), "w") as handle:
        handle.write(output)
    return result.returncode, output


def read_database(database, out, findings):
    status, output = run_openroad(DATABASE_SCRIPT.format(database=database), os.path.join(out, "database.tcl"), 600)
    lines = output.splitlines()
    if status or "DATABASE END" not in lines:
        findings.fail("database", f"openroad could not read {database} (exit {status}): {lines[-1] if lines else ''}")
        return None, {}
    die = None
    ports = {}
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "DIE":
            units, x0, y0, x1, y1 = (int(value) for value in fields[1:])
            die = (units, x0, y0, x1, y1)
        elif fields and fields[0] == "PORT":
            if len(fields) != 6:
                findings.fail("database", f"unreadable port line: {line}")
                continue
            ports[plain(fields[1])] = {"direction": fields[2].lower(), "use": fields[3].lower(),
                                       "layers": set(fields[4].split(",")), "state": fields[5]}
    if die is None or not ports:
        findings.fail("database", "no die area or no ports in the openroad output")
    return die, ports


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position and text[position:match.start()].strip():
            raise ValueError(f"unreadable text at offset {position}")
        position = match.end()
        if match.group(1):
            continue
        yield match.group(2) or match.group(3) or match.group(4)
    if text[position:].strip():
        raise ValueError(f"unreadable text at offset {position}")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse_liberty(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        word = stream[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
            index += 1
            if index < len(stream) and stream[index] == ";":
                index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else None
        if following == ":":
            if index + 3 >= len(stream) or stream[index + 3] != ";":
                raise ValueError(f"attribute {word} is not ended by a semicolon")
            stack[-1].attributes[word] = unquote(stream[index + 2])
            index += 4
        elif following == "(":
            close = stream.index(")", index)
            arguments = [unquote(item) for item in stream[index + 2:close] if item != ","]
            after = stream[close + 1] if close + 1 < len(stream) else None
            if after == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            elif after == ";":
                stack[-1].attributes.setdefault(word, []).append(arguments)
                index = close + 2
            else:
                raise ValueError(f"{word}(...) is followed by {after}")
        else:
            raise ValueError(f"unexpected word {word}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def first_values(timing, table):
    groups = timing.find(table)
    if not groups:
        return None
    rows = groups[0].attributes.get("values")
    if not rows:
        return None
    return [float(value) for value in ",".join(rows[0]).replace(" ", "").split(",") if value]


def check_liberty(top, corner, path, ports, findings):
    area = f"liberty {corner}"
    if not os.path.isfile(path):
        findings.fail(area, f"{path} is missing")
        return None
    try:
        with open(path) as handle:
            root = parse_liberty(handle.read())
    except ValueError as error:
        findings.fail(area, f"{path} does not parse: {error}")
        return None
    libraries = root.find("library")
    if len(libraries) != 1 or libraries[0].arguments != [f"{top}_{corner}"]:
        findings.fail(area, f"expected one library {top}_{corner}")
        return None
    library = libraries[0]
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].arguments != [top]:
        findings.fail(area, f"expected one cell {top}")
        return None
    cell = cells[0]

    pins = {group.arguments[0]: group for group in cell.find("pin")}
    # Bus ports are written as bus groups around their bits' pin groups.
    for bus in cell.find("bus"):
        pins.update({group.arguments[0]: group for group in bus.find("pin")})
    supplies = {group.arguments[0]: group for group in cell.find("pg_pin")}
    voltages = {arguments[0] for arguments in library.attributes.get("voltage_map", [])}
    signals = {name: port for name, port in ports.items() if port["use"] == "signal"}
    for name in sorted(set(signals) - set(pins)):
        findings.fail(area, f"port {name} is missing")
    for name in sorted(set(pins) - set(signals)):
        findings.fail(area, f"pin {name} is not a port of the database")
    for name, port in sorted(ports.items()):
        if port["use"] == "signal":
            continue
        expected = "primary_power" if port["use"] == "power" else "primary_ground"
        supply = supplies.get(name)
        if supply is None or supply.attributes.get("pg_type") != expected:
            findings.fail(area, f"supply {name} is not a pg_pin of type {expected}")
        elif supply.attributes.get("voltage_name") not in voltages:
            findings.fail(area, f"supply {name} has no voltage_map")

    arcs = {}
    for name, pin in pins.items():
        direction = pin.attributes.get("direction")
        if name in signals and direction != signals[name]["direction"]:
            findings.fail(area, f"port {name} has direction {direction}, the database {signals[name]['direction']}")
        found = set()
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            found.add((kind, related))
            for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                for value in first_values(timing, table) or []:
                    if not math.isfinite(value) or abs(value) > 1000:
                        findings.fail(area, f"port {name} {kind} {table} has the value {value}")
            if kind in ("rising_edge", "max_clock_tree_path"):
                rise, fall = first_values(timing, "cell_rise"), first_values(timing, "cell_fall")
                if not rise or not fall:
                    findings.fail(area, f"port {name} {kind} has no delay table")
                else:
                    arcs[name] = max(rise[0], fall[0])
        rules = [rule for rule in INTERFACE if re.fullmatch(rule[0], name)]
        if len(rules) != 1:
            findings.fail(area, f"port {name} matches {len(rules)} interface rules")
            continue
        _, rule_direction, expected = rules[0]
        if signals.get(name, {}).get("state") in ("unread", "tied"):
            expected = set()
        if direction != rule_direction:
            findings.fail(area, f"port {name} has direction {direction}, the interface {rule_direction}")
        if found != expected:
            findings.fail(area, f"port {name} has arcs {sorted(found, key=str)}, expected {sorted(expected, key=str)}")
        if name in CLOCKS and pin.attributes.get("clock") != "true":
            findings.fail(area, f"clock {name} is not marked as a clock")
    idle = [f"{name} {port['state']}" for name, port in sorted(signals.items()) if port["state"] != "used"]
    findings.note(area, f"{len(pins)} pins, {len(supplies)} supply pins, "
                  f"{sum(1 for name in pins if pins[name].find('timing'))} with arcs, none expected on: {', '.join(idle)}")
    return arcs


def check_order(models, findings):
    # Clock-to-output at the smallest load, and the clock insertion, must rise from fast to typical to slow.
    if any(models.get(corner) is None for corner in CORNERS):
        findings.fail("order", "a model is missing or unreadable, so the corners were not compared")
        return
    outputs = sorted(name for name in models["slow"] if re.match(r"evt_|smp_ready", name))
    compared = 0
    for name in outputs + CLOCKS:
        values = [models[corner].get(name) for corner in CORNERS]
        if None in values:
            findings.fail("order", f"{name} lacks an arc in some model")
            continue
        slow, typical, fast = values
        compared += name in outputs
        if not fast < typical < slow:
            findings.fail("order", f"{name} is {fast:.3f} / {typical:.3f} / {slow:.3f} ns fast / typical / slow")
    if compared:
        for name in ("evt_valid", "smp_ready", "clk"):
            if name in models["slow"]:
                findings.note("order", f"{name}: " + " / ".join(f"{models[corner][name]:.3f}" for corner in reversed(CORNERS))
                              + " ns fast / typical / slow")
    else:
        findings.fail("order", "no evt_ or smp_ready output was compared")


# LEF

def check_lef(top, path, die, ports, findings):
    if not os.path.isfile(path):
        findings.fail("lef", f"{path} is missing")
        return
    with open(path) as handle:
        lines = [line.split() for line in handle]
    macros = [fields[1] for fields in lines if fields[:1] == ["MACRO"]]
    if macros != [top]:
        findings.fail("lef", f"expected one macro {top}, found {macros}")
        return
    size = None
    pins = {}
    pin = None
    layer = None
    obstructions = set()
    in_obstruction = False
    for fields in lines:
        if not fields:
            continue
        word = fields[0]
        if word == "SIZE":
            if len(fields) != 5 or fields[2] != "BY":
                findings.fail("lef", f"unreadable SIZE line: {' '.join(fields)}")
                continue
            size = (float(fields[1]), float(fields[3]))
        elif word == "PIN":
            pin = {"direction": None, "use": None, "layers": set()}
            pins[plain(fields[1])] = pin
        elif word == "END" and pin is not None and len(fields) == 2 and plain(fields[1]) in pins:
            pin = None
        elif word == "DIRECTION" and pin is not None:
            pin["direction"] = fields[1].lower()
        elif word == "USE" and pin is not None:
            pin["use"] = fields[1].lower()
        elif word == "LAYER":
            layer = fields[1]
            if in_obstruction:
                obstructions.add(layer)
            elif pin is not None:
                pin["layers"].add(layer)
        elif word == "OBS":
            in_obstruction = True
        elif word == "END" and in_obstruction:
            in_obstruction = False
    if die is not None:
        units, x0, y0, x1, y1 = die
        if (x0, y0) != (0, 0):
            findings.fail("lef", f"the die starts at ({x0}, {y0}), not at the origin the abstract assumes")
        if size is None:
            findings.fail("lef", "no SIZE")
        elif (round(size[0] * units), round(size[1] * units)) != (x1 - x0, y1 - y0):
            findings.fail("lef", f"size {size[0]} x {size[1]} um, the die {(x1 - x0) / units} x {(y1 - y0) / units} um")
    for name in sorted(set(ports) - set(pins)):
        findings.fail("lef", f"port {name} is missing")
    for name in sorted(set(pins) - set(ports)):
        findings.fail("lef", f"pin {name} is not a port of the database")
    for name in sorted(set(ports) & set(pins)):
        port, pin = ports[name], pins[name]
        if pin["direction"] != port["direction"] or pin["use"] != port["use"]:
            findings.fail("lef", f"pin {name} is {pin['direction']} {pin['use']}, the database {port['direction']} {port['use']}")
        if pin["layers"] != port["layers"]:
            findings.fail("lef", f"pin {name} is on {sorted(pin['layers'])}, the database {sorted(port['layers'])}")
    supplies = sorted(name for name, port in ports.items() if port["use"] != "signal")
    findings.note("lef", f"{len(pins)} pins, supplies {supplies} on "
                  f"{sorted(set().union(*(pins[name]['layers'] for name in supplies if name in pins)))}, "
                  f"obstructions on {sorted(obstructions)}")


# SPEF

def check_spef(top, corner, path, findings):
    area = f"spef {corner}"
    if not os.path.isfile(path):
        findings.fail(area, f"{path} is missing")
        return None
    design = None
    unit = None
    nets = 0
    resistive = 0
    total = 0.0
    in_resistors = False
    counted = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * {"FF": 1e-3, "PF": 1.0}.get(fields[2].upper(), math.nan)
            elif line.startswith("*D_NET"):
                fields = line.split()
                nets += 1
                total += float(fields[2])
                counted = False
                in_resistors = False
            elif line.startswith("*RES"):
                in_resistors = True
            elif line.startswith("*END"):
                in_resistors = False
            elif in_resistors and not counted and line.strip():
                resistive += 1
                counted = True
    if design != top:
        findings.fail(area, f"design is {design}, not {top}")
    if unit is None or math.isnan(unit):
        findings.fail(area, "no capacitance unit in FF or PF")
        return None
    total *= unit
    if nets == 0:
        findings.fail(area, "no net has parasitics")
        return None
    # A net without resistors has no routed wire, which a complete detailed route does not leave.
    if resistive < 0.95 * nets:
        findings.fail(area, f"only {resistive} of {nets} nets have resistors")
    findings.note(area, f"{nets} nets, {resistive} with resistors, {total:.1f} pF in all")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with the views")
    parser.add_argument("--db", required=True, help="the routed database the views were written from")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default=os.environ.get("LEVEL") or "cid_top", help="the block's cell name")
    args = parser.parse_args()
    top = args.top
    os.makedirs(args.out, exist_ok=True)
    findings = Findings()

    die, ports = read_database(args.db, args.out, findings)
    if ports:
        models = {corner: check_liberty(top, corner, os.path.join(args.views, f"{top}_{corner}.lib"), ports, findings)
                  for corner in CORNERS}
        check_order(models, findings)
        check_lef(top, os.path.join(args.views, f"{top}.lef"), die, ports, findings)

    lef = os.path.join(args.views, f"{top}.lef")
    paths = [os.path.join(args.views, f"{top}_{corner}.lib") for corner in CORNERS]
    if os.path.isfile(lef) and all(os.path.isfile(path) for path in paths):
        script = READ_BACK_SCRIPT.format(tech_lef=args.tech_lef, lef=lef, models=" ".join(paths), design=top,
                                         libraries=" ".join(f"{top}_{corner}" for corner in CORNERS))
        status, output = run_openroad(script, os.path.join(args.out, "read_back.tcl"), 600)
        complaints = [line for line in output.splitlines() if re.search(r"\[(WARNING|ERROR) ", line)]
        read = re.findall(r"^READ (\S+) (\d+)$", output, re.M)
        if status or len(read) != len(CORNERS):
            findings.fail("read back", f"openroad could not read the abstract and models (exit {status})")
        for line in complaints[:10]:
            findings.fail("read back", line)
        # OpenSTA lists a bus port as well as its bits.
        bits = [name for name, port in ports.items() if port["use"] == "signal"]
        buses = {name.split("[")[0] for name in bits if "[" in name}
        for library, count in read:
            if int(count) != len(bits) + len(buses):
                findings.fail("read back", f"{library} reads back with {count} pins, not {len(bits)} bits and "
                              f"{len(buses)} buses")
        if not complaints and not status:
            findings.note("read back", "the abstract and the three models read together without a warning")
    else:
        findings.fail("read back", "not run, because a view is missing")

    totals = {corner: check_spef(top, corner, os.path.join(args.views, f"{top}_{corner}.spef"), findings)
              for corner in CORNERS}
    if None not in totals.values() and not totals["fast"] < totals["typical"] < totals["slow"]:
        findings.fail("spef", "total capacitance does not rise from fast to typical to slow")

    if findings.failures:
        print(f"views check: {len(findings.failures)} failures")
        return 1
    print("views check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
