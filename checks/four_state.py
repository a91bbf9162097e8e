#!/usr/bin/env python3
"""Four-state reset check of a top-level gate netlist in Icarus."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
SRAM_MODELS = os.path.join(ROOT, "tb", "sram")
# FUNCTIONAL drops the timing checks, UNIT_DELAY gives every flop a 1 ns clock-to-Q so that a flop behind a
# clock buffer or gate never sees its neighbour's new value at the same edge.
DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]

PHYSICAL_CELL = re.compile(r"^sky130_(fd|ef)_sc_hd__(tap\w*|fill_\d+|decap_\d+|diode_\d+|fakediode_\d+)$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "dout0", "dout1"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
PORT = re.compile(r"^[ \t]*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^[ \t]*assign\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+)\s*;", re.M)
BIT_NAME = re.compile(r"^\\?([A-Za-z_]\w*)\[(\d+)\]\s*$")


class CheckError(Exception):
    pass


def net_key(expression):
    """One spelling for a net: escaped names lose the backslash and trailing blank."""
    expression = expression.strip()
    return expression[1:] if expression.startswith("\\") else expression


class Netlist:
    def __init__(self, path, top="cid_top"):
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} not found")
        with open(path) as handle:
            self.text = handle.read()
        start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", self.text, re.M)
        if not start:
            raise CheckError(f"module {top} not found in {path}")
        end = self.text.find("endmodule", start.end())
        if end < 0:
            raise CheckError(f"module {top} has no endmodule in {path}")
        body = self.text[start.end():end]
        header_end = body.find(";")
        self.body_offset = start.end()

        # Ports as declared, scalar bits of a bus or whole buses
        self.ports = []
        for match in PORT.finditer(body):
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                if name:
                    self.ports.append((direction, name, None if msb is None else (int(msb), int(lsb))))
        if not self.ports:
            raise CheckError(f"no port declarations found in module {top}")

        # Cells, by instance name
        self.instances = {}
        for match in INSTANCE.finditer(body, header_end + 1):
            cell, name, pins = match.groups()
            if cell in KEYWORDS:
                continue
            self.instances[net_key(name)] = {
                "cell": cell,
                "pins": {pin: value for pin, value in PIN.findall(pins)},
                "span": (self.body_offset + match.start(3), self.body_offset + match.end(3)),
            }
        self.assigns = {net_key(left): net_key(right) for left, right in ASSIGN.findall(body)}

    def buses(self):
        """Port widths by base name, with direction and how the netlist spells the bits."""
        result = {}
        for direction, name, bounds in self.ports:
            key = net_key(name)
            bit = BIT_NAME.match(key)
            if bounds is not None:
                result[key] = {"direction": direction, "width": max(bounds) + 1, "form": "bus", "bits": {}}
            elif bit:
                entry = result.setdefault(bit.group(1), {"direction": direction, "width": 0, "form": "bits", "bits": {}})
                entry["width"] = max(entry["width"], int(bit.group(2)) + 1)
                entry["bits"][int(bit.group(2))] = name
            else:
                result[key] = {"direction": direction, "width": 1, "form": "scalar", "bits": {}}
        return result

    def cell_types(self):
        return sorted({instance["cell"] for instance in self.instances.values()})

    def driver(self, net):
        net = net_key(net)
        for name, instance in self.instances.items():
            for pin, value in instance["pins"].items():
                if pin in OUTPUT_PINS and net_key(value) == net:
                    return name, pin
        return None, None

    def driving_flop(self, net):
        """The flop behind a net, through buffers and assigns."""
        for _ in range(20):
            if net in self.assigns:
                net = self.assigns[net]
                continue
            name, _ = self.driver(net)
            if name is None:
                raise CheckError(f"no driver found for net {net}")
            instance = self.instances[name]
            if re.search(r"__s?dfx\w*_\d+$", instance["cell"]):
                return name
            if re.search(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$", instance["cell"]):
                net = net_key(instance["pins"]["A"])
                continue
            raise CheckError(f"net {net} is driven by {instance['cell']} {name}, not by a flop or buffer")
        raise CheckError(f"no flop found within 20 buffers of net {net}")


def model_files():
    files = [os.path.join(CELL_MODELS, "primitives.v"), os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v")]
    files += sorted(os.path.join(SRAM_MODELS, name) for name in os.listdir(SRAM_MODELS) if name.endswith(".v"))
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"model file {path} not found")
    return files


def defined_modules(files):
    names = set()
    for path in files:
        with open(path) as handle:
            names.update(re.findall(r"^\s*(?:module|primitive)\s+([\w$]+)", handle.read(), re.M))
    return names


def write_stubs(netlist, files, path):
    """Empty modules for physical-only cells the models lack. Any other missing cell stops the check."""
    known = defined_modules(files)
    stubs = []
    missing = []
    for cell in netlist.cell_types():
        if cell in known:
            continue
        if not PHYSICAL_CELL.match(cell):
            missing.append(cell)
            continue
        pins = sorted({pin for instance in netlist.instances.values() if instance["cell"] == cell
                       for pin in instance["pins"]})
        ports = ", ".join(pins)
        declarations = "".join(f"  inout {pin};\n" for pin in pins)
        stubs.append(f"module {cell} ({ports});\n{declarations}endmodule\n")
    if missing:
        raise CheckError(f"no simulation model for {len(missing)} cell types: {' '.join(missing[:8])}")
    with open(path, "w") as handle:
        handle.write("// Physical-only cells without a model in the PDK\n" + "\n".join(stubs))
    return len(stubs)


def port_connections(netlist, values=None):
    """Testbench declarations and the instance connections, matching the netlist's port spelling."""
    declarations = []
    connections = []
    for base, port in netlist.buses().items():
        kind = "reg" if port["direction"] == "input" else "wire"
        width = f"[{port['width'] - 1}:0] " if port["width"] > 1 or port["form"] != "scalar" else ""
        initial = f" = {(values or {}).get(base, 0)}" if kind == "reg" else ""
        declarations.append(f"  {kind} {width}{base}{initial};")
        if port["form"] == "bits":
            for index, name in sorted(port["bits"].items()):
                connections.append(f"    .{name.strip()} ({base}[{index}])")
        else:
            connections.append(f"    .{base}({base})")
    return declarations, connections


def timed_run(command, timeout, cwd=None):
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} did not finish within {timeout} s")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    return result, time.time() - started


def compile_and_run(sources, top, out, compile_timeout, run_timeout):
    simulation = os.path.abspath(os.path.join(out, "sim.vvp"))
    command = ["iverilog", "-g2012", "-s", top, "-o", simulation] + DEFINES + sources
    result, compile_seconds = timed_run(command, compile_timeout)
    with open(os.path.join(out, "compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()][:5]
        raise CheckError("iverilog failed: " + " | ".join(errors))

    result, run_seconds = timed_run(["vvp", "-n", simulation], run_timeout, cwd=out)
    with open(os.path.join(out, "sim.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode}, see {os.path.join(out, 'sim.log')}")
    return result.stdout, compile_seconds, run_seconds


# Reset sequence
# The internal reset is asserted at the second rising edge after a reset input falls, and the output registers
# take their reset value at the third. Every control output must therefore be known from the third edge on.
KNOWN_FROM_EDGE = 3
RESET_CYCLES = 16
RING_RESET_CYCLES = 8
RUN_CYCLES = 400

BENCH = """`timescale 1ns / 1ps
module four_state_tb;
{declarations}

  {top} dut (
{connections}
  );

  always #6.25 clk = ~clk;
  always #20 ring_clk = ~ring_clk;
  always #5 pt_clk = ~pt_clk;

  integer clk_edges = 0;
  integer ring_edges = 0;
  integer pt_edges = 0;
  always @(posedge clk) clk_edges = clk_edges + 1;
  always @(posedge ring_clk) ring_edges = ring_edges + 1;
  always @(posedge pt_clk) pt_edges = pt_edges + 1;

  function integer unknown_bits(input [255:0] value, input integer width);
    integer index;
    begin
      unknown_bits = 0;
      for (index = 0; index < width; index = index + 1)
        if (value[index] === 1'bx || value[index] === 1'bz)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  // Samples half a period after each rising edge
  always @(negedge clk)
    $display("CLK %0d smp_ready=%b evt_valid=%b evt_data_x=%0d", clk_edges, smp_ready, evt_valid,
             unknown_bits(evt_data, 64));
  always @(negedge ring_clk)
    $display("RING %0d ring_out_valid=%b ring_out_data=%h ring_out_data_x=%0d", ring_edges, ring_out_valid,
             ring_out_data, unknown_bits(ring_out_data, 8));
  always @(negedge pt_clk)
    $display("PT %0d pt_out_x=%0d", pt_edges, unknown_bits(pt_out, 144));

  // Pass-through data
  integer seed = 7;
  always @(negedge pt_clk)
    pt_in = {{$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)}};

  // Resets
  initial begin
    repeat ({reset_cycles}) @(posedge clk);
    @(negedge clk) rst_n = 1;
  end
  initial begin
    repeat ({ring_reset_cycles}) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1;
  end

  // Sample stream: stray samples, then a short snippet that is discarded
  task send_sample(input [47:0] word);
    integer wait_cycles;
    begin
      @(negedge clk);
      smp_valid = 1;
      smp_data = word;
      wait_cycles = 0;
      @(posedge clk);
      while (smp_ready !== 1'b1 && wait_cycles < 64) begin
        wait_cycles = wait_cycles + 1;
        @(posedge clk);
      end
      if (smp_ready !== 1'b1)
        $display("STALL sample %h", word);
      @(negedge clk);
      smp_valid = 0;
    end
  endtask

  integer sample;
  reg [11:0] value_i;
  reg [11:0] value_q;
  initial begin
    wait (rst_n === 1'b1);
    repeat (10) @(posedge clk);
    for (sample = 0; sample < 4; sample = sample + 1) begin
      value_i = 12'h040 + sample;
      value_q = 12'h100 + sample;
      send_sample({{4'h0, 4'h2, 16'h0000, value_q, value_i}});
    end
    for (sample = 0; sample < 8; sample = sample + 1) begin
      value_i = 12'h010 + sample;
      value_q = 12'h7f0 - sample;
      send_sample({{2'b00, sample == 7, sample == 0, 4'h3, 16'h0100, value_q, value_i}});
    end
  end

  // Ring: reads of ID, then of COUNT_STRAY and COUNT_SHORT once the samples are in
  task read_register(input [15:0] address);
    integer byte_index;
    begin
      for (byte_index = 0; byte_index < 7; byte_index = byte_index + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1;
        ring_in_data = byte_index == 1 ? address[15:8] : byte_index == 2 ? address[7:0] : 8'h00;
      end
      @(negedge ring_clk);
      ring_in_valid = 0;
      repeat (20) @(posedge ring_clk);
    end
  endtask

  initial begin
    wait (ring_rst_n === 1'b1);
    repeat (4) @(posedge ring_clk);
    read_register(16'h0000);
    wait (clk_edges >= {reset_cycles} + 100);
    read_register(16'h000b);
    read_register(16'h0008);
  end

  initial begin
    wait (rst_n === 1'b1);
    repeat ({run_cycles}) @(posedge clk);
    @(negedge clk);
    $display("DONE %0d %0d %0d", clk_edges, ring_edges, pt_edges);
    $finish;
  end
endmodule
"""

CLK_LINE = re.compile(r"^CLK (\d+) smp_ready=(\S) evt_valid=(\S) evt_data_x=(\d+)$")
RING_LINE = re.compile(r"^RING (\d+) ring_out_valid=(\S) ring_out_data=(\S+) ring_out_data_x=(\d+)$")
PT_LINE = re.compile(r"^PT (\d+) pt_out_x=(\d+)$")
DONE_LINE = re.compile(r"^DONE (\d+) (\d+) (\d+)$")
STALL_LINE = re.compile(r"^STALL sample [0-9a-fA-Fx]+$")
FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at \d+")


def judge(text):
    """Verdict on the simulation output: a list of failures and the figures for the report."""
    failures = []
    figures = {"clk": 0, "ring": 0, "pt": 0, "unknown": {}, "first_known": {}, "stalls": 0, "ring_bytes": []}
    last = {}
    done = None
    for line in text.splitlines():
        line = line.strip()
        if not line or FINISH_LINE.match(line):
            continue
        if STALL_LINE.match(line):
            figures["stalls"] += 1
            continue
        match = CLK_LINE.match(line)
        if match:
            edge = int(match.group(1))
            figures["clk"] += 1
            samples = {"smp_ready": match.group(2), "evt_valid": match.group(3)}
            last["evt_data_x"] = int(match.group(4))
        elif (match := RING_LINE.match(line)):
            edge = int(match.group(1))
            figures["ring"] += 1
            samples = {"ring_out_valid": match.group(2)}
            last["ring_out_data_x"] = int(match.group(4))
            if match.group(2) == "1":
                figures["ring_bytes"].append(match.group(3))
            elif figures["ring_bytes"] and figures["ring_bytes"][-1] != "|":
                figures["ring_bytes"].append("|")
        elif (match := PT_LINE.match(line)):
            figures["pt"] += 1
            last["pt_out_x"] = int(match.group(2))
            continue
        elif (match := DONE_LINE.match(line)):
            done = [int(value) for value in match.groups()]
            continue
        else:
            failures.append(f"unreadable line: {line}")
            continue
        for port, value in samples.items():
            if value in "01":
                if figures["first_known"].get(port) is None:
                    figures["first_known"][port] = edge
            else:
                figures["first_known"][port] = None
                if edge >= KNOWN_FROM_EDGE:
                    figures["unknown"].setdefault(port, []).append(edge)
    figures["last"] = last

    for port in ("smp_ready", "evt_valid", "ring_out_valid"):
        edges = figures["unknown"].get(port, [])
        if edges:
            failures.append(f"{port} is X or Z at {len(edges)} sampled edges from edge {KNOWN_FROM_EDGE} on, "
                            f"first at edge {edges[0]}, last at edge {edges[-1]}")
    if done is None:
        failures.append("the simulation did not reach its end")
    if figures["clk"] < RESET_CYCLES + RUN_CYCLES:
        failures.append(f"only {figures['clk']} clk samples, expected at least {RESET_CYCLES + RUN_CYCLES}")
    if figures["ring"] < RING_RESET_CYCLES + 10 or figures["pt"] < 10:
        failures.append(f"too few ring_clk ({figures['ring']}) or pt_clk ({figures['pt']}) samples")
    return failures, figures


def cut_reset(netlist, port, path):
    """Copy of the netlist in which the flop behind a port holds its own output, so it never leaves X."""
    flop = netlist.driving_flop(net_key(port))
    instance = netlist.instances[flop]
    start, end = instance["span"]
    pins = netlist.text[start:end]
    data = instance["pins"].get("D")
    output = instance["pins"].get("Q")
    if data is None or output is None:
        raise CheckError(f"flop {flop} has no D or Q connection")
    connection = f".D({output} )" if output.startswith("\\") else f".D({output})"
    changed, count = re.subn(r"\.D\s*\(\s*" + re.escape(data) + r"\s*\)", lambda _: connection, pins)
    if count != 1:
        raise CheckError(f"could not rewire D of {flop}")
    with open(path, "w") as handle:
        handle.write(netlist.text[:start] + changed + netlist.text[end:])
    return flop


def run(args):
    os.makedirs(args.out, exist_ok=True)
    netlist = Netlist(args.netlist, args.top)
    files = model_files()
    stubs = os.path.join(args.out, "physical_stubs.v")
    stub_count = write_stubs(netlist, files, stubs)

    declarations, connections = port_connections(netlist, {"evt_ready": 1})
    bench = os.path.join(args.out, "four_state_tb.v")
    with open(bench, "w") as handle:
        handle.write(BENCH.format(top=args.top, declarations="\n".join(declarations),
                                  connections=",\n".join(connections), reset_cycles=RESET_CYCLES,
                                  ring_reset_cycles=RING_RESET_CYCLES, run_cycles=RUN_CYCLES))

    sources = [bench, args.netlist, stubs] + [item for path in files for item in ("-l", path)]
    text, compile_seconds, run_seconds = compile_and_run(sources, "four_state_tb", args.out, args.compile_timeout,
                                                         args.run_timeout)
    failures, figures = judge(text)

    report = [
        f"netlist {args.netlist}: {len(netlist.instances)} instances, {len(netlist.cell_types())} cell types, "
        f"{stub_count} physical cell stubs",
        f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s",
        f"reset held {RESET_CYCLES} clk and {RING_RESET_CYCLES} ring_clk cycles, then {RUN_CYCLES} clk cycles; "
        f"control outputs required known from rising edge {KNOWN_FROM_EDGE} of their clock",
        f"samples: {figures['clk']} clk, {figures['ring']} ring_clk, {figures['pt']} pt_clk; "
        f"{figures['stalls']} samples not accepted",
    ]
    for port in ("smp_ready", "evt_valid", "ring_out_valid"):
        first = figures["first_known"].get(port)
        report.append(f"{port}: known from edge {first} on" if first is not None else f"{port}: unknown at the end")
    last = figures["last"]
    report.append(f"unknown bits at the end (information): pt_out {last.get('pt_out_x', '?')}/144, "
                  f"evt_data {last.get('evt_data_x', '?')}/64, ring_out_data {last.get('ring_out_data_x', '?')}/8")
    responses = " ".join(figures["ring_bytes"]).strip(" |").replace(" | ", ", ")
    report.append(f"ring responses to reads of ID, COUNT_STRAY, COUNT_SHORT (information): {responses or 'none'}")
    return failures, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default=os.environ.get("LEVEL") or "cid_top", help="top module of the netlist")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "four_state"))
    parser.add_argument("--compile-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=1800)
    parser.add_argument("--cut-reset", metavar="PORT", help="write a copy with the reset of the flop behind PORT cut")
    parser.add_argument("--write", metavar="NETLIST", help="where --cut-reset writes its copy")
    args = parser.parse_args()

    if args.cut_reset:
        if not args.write:
            parser.error("--cut-reset needs --write")
        try:
            flop = cut_reset(Netlist(args.netlist, args.top), args.cut_reset, args.write)
        except CheckError as error:
            print(f"FAIL {error}")
            return 1
        print(f"{args.write}: D of {flop} (behind {args.cut_reset}) now takes its own Q")
        return 0

    try:
        failures, report = run(args)
    except CheckError as error:
        failures, report = [str(error)], []
    lines = report + [f"FAIL {failure}" for failure in failures]
    lines.append("FOUR-STATE FAIL" if failures else "FOUR-STATE PASS")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "four_state.log"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
