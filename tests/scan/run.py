#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "owncheck" / "scan"

LEVELS = ["otl_lane", "otl_xbar", "otlrx"]
PARTITIONS = ["otl_lane", "otl_xbar"]
DESIGN_FILES = {"otlrx": ROOT / "design.json"}

MAX_CHAIN_FLOPS = 250
EXTRA_CYCLES = 128
SHIFT_PERIOD_NS = 10
FIRST_EDGE_NS = 2
CORE_CLOCK = "clk"
SEED = 7
TOOL_SECONDS = 600
SIMULATION_SECONDS = 1800

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIBERTY_FLAVOURS = ["LVT", "RVT", "SLVT", "SRAM"]
MACRO_MODELS = {"fakeregfile_64x64": ROOT / "rtl" / "macros" / "fakeregfile_64x64.sv"}

SCAN_FLOP = re.compile(r"^SDFHx\w+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\]\s*)?(\w+)")


class CheckError(Exception):
    pass


def run(command, log, seconds, env=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds,
                                env=env, cwd=log.parent)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {seconds} s, log {log}")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} failed with exit {result.returncode}, log {log}")
    return result


# CELL MODELS
# Functions come from the kit's Liberty through Yosys. Clock gates are
# described by a state table that Yosys does not read, so their models are
# written here from the gating type and pin roles in the same Liberty.
def liberty_files():
    library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for flavour in LIBERTY_FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = sorted(library.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {flavour} Liberty file in {library}, found {len(found)}")
            files.append(found[0])
    return files


def clock_gate_models(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
    models = {}
    for number, cell in enumerate(cells):
        end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
        body = text[cell.end():end]
        kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?\s*;", body)
        if kind is None:
            continue
        name = cell.group(1)
        if kind.group(1) != "latch_posedge_precontrol":
            raise CheckError(f"{name}: clock gate type {kind.group(1)} has no model here")
        pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
        roles = {}
        for index, pin in enumerate(pins):
            pin_end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
            for role in ("clock", "enable", "test", "out"):
                if re.search(rf"clock_gate_{role}_pin\s*:\s*true", body[pin.end():pin_end]):
                    roles[role] = pin.group(1)
        if sorted(roles) != ["clock", "enable", "out", "test"]:
            raise CheckError(f"{name}: clock gate pins not found in {path.name}")
        clock, enable, test, out = roles["clock"], roles["enable"], roles["test"], roles["out"]
        models[name] = roles, (
            f"module {name} ({clock}, {enable}, {test}, {out});\n"
            f"  input {clock};\n  input {enable};\n  input {test};\n  output {out};\n"
            f"  reg state;\n"
            f"  always @({clock} or {enable} or {test})\n"
            f"    if (!{clock}) state = {enable} | {test};\n"
            f"  assign {out} = {clock} & state;\n"
            f"endmodule\n")
    return models


def cell_models(work):
    files = liberty_files()
    models = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"], work / "cells.log", TOOL_SECONDS)
    defined = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    gates = {}
    for path in files:
        if "_SEQ_" in path.name:
            gates.update(clock_gate_models(path))
    if not gates:
        raise CheckError("no clock gate found in the kit's sequential Liberty")
    gate_file = work / "clock_gates.v"
    gate_file.write_text("".join(gates[name][1] for name in sorted(gates)))
    directions = pin_directions([models, gate_file] + list(MACRO_MODELS.values()))
    gate_pins = {name: (roles["clock"], roles["out"]) for name, (roles, _) in gates.items()}
    return [models, gate_file], defined | set(gates), directions, gate_pins


def pin_directions(paths):
    directions = {}
    for path in paths:
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", path.read_text(), re.M | re.S):
            directions[module[1]] = {pin: kind for kind, pin in PORT_DECLARATION.findall(module[2])}
    return directions


# NETLIST
class Netlist:
    def __init__(self, path):
        text = path.read_text()
        header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
        if header is None or "endmodule" not in text:
            raise CheckError(f"{path}: no module")
        self.name = header.group(1)
        self.ports = {}
        self.instances = {}
        self.parent = {}
        body = text[header.end():text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if statement:
                self.read_statement(path, statement)

        self.sinks = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.sinks.setdefault(self.find(net), []).append((name, pin))

        self.input_ports = {}
        for port, (direction, msb, lsb, vector) in self.ports.items():
            if direction == "input":
                bits = [f"{port}[{bit}]" for bit in range(lsb, msb + 1)] if vector else [port]
                self.input_ports.update((self.find(bit), bit) for bit in bits)
        self.clock_cache = {}

    def read_statement(self, path, statement):
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)", statement)
            if match is None:
                raise CheckError(f"{path}: unparsed declaration: {statement}")
            msb, lsb = (int(match[2]), int(match[3])) if match[2] else (0, 0)
            self.ports[match[4]] = (match[1], msb, lsb, match[2] is not None)
        elif word == "wire":
            return
        elif word == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if match is None:
                raise CheckError(f"{path}: unparsed assignment: {statement}")
            self.join(net_name(match[1]), net_name(match[2]))
        else:
            match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
            if match is None:
                raise CheckError(f"{path}: unparsed statement: {statement[:100]}")
            pins = {}
            for connection in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", match[3]):
                net = net_name(connection[2])
                if net:
                    pins[connection[1]] = net
            self.instances[match[2].lstrip("\\")] = (match[1], pins)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    # CHAIN TRACE
    # From a net, the scan path runs through buffers and inverters to either
    # one scan input or the chain's own scan output. Anything else is a break.
    def reach(self, net, inversions=0, depth=0):
        net = self.find(net)
        found = []
        for port in self.scan_outputs:
            if self.find(port) == net:
                found.append(("port", port, inversions))
        if depth > 64:
            return found
        for name, pin in self.sinks.get(net, []):
            master, pins = self.instances[name]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", name, inversions))
            elif pin == "A" and "Y" in pins and (BUFFER.match(master) or INVERTER.match(master)):
                extra = 1 if INVERTER.match(master) else 0
                found.extend(self.reach(pins["Y"], inversions + extra, depth + 1))
        return found

    def trace(self, scan_in, scan_out):
        flops = []
        seen = set()
        inversions = 0
        net = scan_in
        while True:
            found = self.reach(net)
            if len(found) != 1:
                after = f"flop {len(flops)} ({flops[-1]})" if flops else scan_in
                targets = ", ".join(target for kind, target, _ in found) or "nothing"
                raise CheckError(f"after {after} the scan path reaches {targets}")
            kind, target, extra = found[0]
            inversions += extra
            if kind == "port":
                if target != scan_out:
                    raise CheckError(f"reaches {target} instead of {scan_out}")
                return flops, inversions
            if target in seen:
                raise CheckError(f"loops back to {target}")
            seen.add(target)
            flops.append(target)
            net = self.instances[target][1].get("QN")
            if net is None:
                raise CheckError(f"flop {target} has no QN connection")
            inversions += 1

    # The buffer or inverter on a flop output that leads on to a scan output.
    def port_driver(self, net, scan_out):
        for name, pin in self.sinks.get(self.find(net), []):
            master, pins = self.instances[name]
            if pin == "A" and "Y" in pins and (BUFFER.match(master) or INVERTER.match(master)):
                if ("port", scan_out) in [(kind, target) for kind, target, _ in self.reach(pins["Y"])]:
                    return name
        raise CheckError(f"no buffer between net {net} and {scan_out}")

    # CLOCK TRACE
    # From a clock pin back through buffers, inverters and clock gates to
    # the input port that drives the net. A pin of unknown direction counts
    # as a driver, so that it stops the trace.
    def clock_port(self, net, directions, gates):
        start = self.find(net)
        if start in self.clock_cache:
            return self.clock_cache[start]
        net = start
        for _ in range(64):
            net = self.find(net)
            if net in self.input_ports:
                self.clock_cache[start] = self.input_ports[net]
                return self.input_ports[net]
            drivers = [(name, pin) for name, pin in self.sinks.get(net, [])
                       if directions.get(self.instances[name][0], {}).get(pin) != "input"]
            if len(drivers) != 1:
                raise CheckError(f"net {net} has {len(drivers) or 'no'} driver{'s' if len(drivers) > 1 else ''}")
            name, pin = drivers[0]
            master, pins = self.instances[name]
            if master in gates and pin == gates[master][1]:
                net = pins.get(gates[master][0])
            elif pin == "Y" and (BUFFER.match(master) or INVERTER.match(master)):
                net = pins.get("A")
            else:
                raise CheckError(f"net {net} is driven by pin {pin} of {master} {name}")
            if net is None:
                raise CheckError(f"{master} {name} has an open clock input")
        raise CheckError(f"the clock path from net {start} runs through more than 64 cells")

    @property
    def scan_outputs(self):
        direction, msb, lsb, vector = self.ports.get("scan_out", ("output", 0, 0, False))
        return [f"scan_out[{bit}]" for bit in range(lsb, msb + 1)] if vector else ["scan_out"]


def net_name(text):
    text = text.strip()
    return text if not text.startswith("\\") else text.split()[0]


# STITCH REPORT
REPORT_HEADER = "chain domain length scan_in scan_out first and last flop".split()
REPORT_ROW = re.compile(r"(\d+)\s+(\S+)\s+(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\S+)\s+(\S+)")


def read_report(path):
    if not path.is_file():
        raise CheckError(f"{path} does not exist")
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0].split() != REPORT_HEADER:
        raise CheckError(f"{path}: unexpected header")
    chains = []
    for line in lines[1:]:
        match = REPORT_ROW.fullmatch(line.strip())
        if match is None:
            raise CheckError(f"{path}: unparsed line: {line}")
        chains.append({"chain": int(match[1]), "domain": match[2], "length": int(match[3]),
                       "scan_in": match[4], "scan_out": match[5], "first": match[6], "last": match[7]})
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


# DATABASE
# The final database is copied first, because the flow may rewrite it while
# the check runs. The chain report is traced in the copy, since the stages
# after placement rewire the scan nets that the stitch report describes.
def netlist_of(level, work, tree):
    database = tree / level / "6_final.odb"
    netlist = work / f"{level}.v"
    report = work / "scan_chains.rpt"
    netlist.unlink(missing_ok=True)
    report.unlink(missing_ok=True)
    if not database.is_file():
        raise CheckError(f"{database} does not exist; run make final-{level}")
    shutil.copy2(database, work / "6_final.odb")
    log = work / "write_netlist.log"
    environment = dict(os.environ, SCAN_DATABASE=str(work / "6_final.odb"), SCAN_NETLIST=str(netlist),
                       SCAN_CHAINS=str(report))
    try:
        run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "write_netlist.tcl")],
            log, TOOL_SECONDS, environment)
    except CheckError as error:
        breaks = [line for line in log.read_text().splitlines() if line.startswith("scan chains:")] \
            if log.is_file() else []
        raise CheckError("; ".join([str(error)] + breaks))
    if not netlist.is_file():
        raise CheckError(f"openroad wrote no netlist for {level}")
    return netlist, read_report(report)


# FAULTS
# Deliberate breaks for showing that the check fails, made in the copied
# netlist and, for a joined chain, in the copied report.
def rewire(text, path, instance, master, pin, net):
    found = re.search(rf"^\s*{re.escape(master)}\s+\\?{re.escape(instance)}\s*\(", text, re.M)
    if found is None:
        raise CheckError(f"cannot find {instance} in {path}")
    start = found.start()
    end = text.find(";", start)
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        raise CheckError(f"{instance} has no {pin} connection in {path}")
    return text[:start] + statement + text[end:]


def cut_chain(netlist_path, netlist, chain):
    flops, _ = netlist.trace(chain["scan_in"], chain["scan_out"])
    victim = flops[len(flops) // 2]
    netlist_path.write_text(rewire(netlist_path.read_text(), netlist_path, victim,
                                   netlist.instances[victim][0], "SI", ""))
    print(f"scan: cut the scan input of flop {len(flops) // 2 + 1} of {len(flops)} "
          f"({victim}) in chain {chain['chain']}")


# The last flop of a chain on the earliest clock feeds the first flop of a
# chain on the latest clock. The first chain's scan output buffer and the
# second chain's scan input are left open, and the report lists the joined
# chain with its true length and ends, so that the trace still agrees.
def join_chains(netlist_path, report_path, netlist, chains, source, target):
    source_flops, _ = netlist.trace(source["scan_in"], source["scan_out"])
    target_flops, _ = netlist.trace(target["scan_in"], target["scan_out"])
    last, first = source_flops[-1], target_flops[0]
    output = netlist.instances[last][1].get("QN")
    if output is None:
        raise CheckError(f"flop {last} has no QN connection")
    port_buffer = netlist.port_driver(output, source["scan_out"])

    text = netlist_path.read_text()
    text = rewire(text, netlist_path, first, netlist.instances[first][0], "SI", f"{output} ")
    text = rewire(text, netlist_path, port_buffer, netlist.instances[port_buffer][0], "A", "")
    netlist_path.write_text(text)

    joined = dict(source, length=source["length"] + target["length"],
                  scan_out=target["scan_out"], last=target["last"])
    write_report(report_path, [joined if chain is source else chain for chain in chains if chain is not target])
    print(f"scan: joined chain {source['chain']} ({source['domain']}) to chain {target['chain']} "
          f"({target['domain']}), {last} feeds {first}")
    return joined["chain"]


def write_report(path, chains):
    rows = [f"{'chain':<6} {'domain':<10} {'length':>6}  {'scan_in':<14} {'scan_out':<14} first and last flop"]
    for chain in chains:
        rows.append(f"{chain['chain']:<6} {chain['domain']:<10} {chain['length']:>6}  {chain['scan_in']:<14} "
                    f"{chain['scan_out']:<14} {chain['first']} {chain['last']}")
    path.write_text("\n".join(rows) + "\n")


# SHIFT CLOCKS
# Every clock port has its own generator at the shift period, clock k
# rising k ns after the first. The core clock rises last, as it reaches the
# lanes after their rx_clk in shift mode. A chain that runs from an earlier
# clock into a later one then moves a bit through two flops in one period
# and comes out one flop short.
def clock_phases(clocks):
    order = [port for port in clocks if port != CORE_CLOCK] + [port for port in clocks if port == CORE_CLOCK]
    if FIRST_EDGE_NS + len(order) > SHIFT_PERIOD_NS:
        raise CheckError(f"{len(order)} clock phases do not fit in the {SHIFT_PERIOD_NS} ns shift period")
    return {port: FIRST_EDGE_NS + index for index, port in enumerate(order)}


# BENCH
def write_bench(work, netlist, clocks, cycles):
    direction, msb, lsb, vector = netlist.ports["scan_in"]
    in_width = msb - lsb + 1
    direction, msb, lsb, vector = netlist.ports["scan_out"]
    out_width = msb - lsb + 1
    phases = clock_phases(clocks)
    connections = []
    for port, (direction, msb, lsb, vector) in netlist.ports.items():
        width = msb - lsb + 1
        if port in phases:
            value = f"clock_{port}"
        elif port == "scan_en":
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = f"{width}'b0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    port_list = ",\n".join(connections)
    half = SHIFT_PERIOD_NS // 2
    generators = "".join(f"""
  initial begin
    clock_{port} = 1'b0;
    #{phase};
    forever begin
      clock_{port} = 1'b1;
      #{half} clock_{port} = 1'b0;
      #{SHIFT_PERIOD_NS - half};
    end
  end
""" for port, phase in phases.items())
    bench = work / "scan_shift_tb.v"
    bench.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg {", ".join(f"clock_{port}" for port in phases)};
  reg [{in_width - 1}:0] scan_in;
  wire [{out_width - 1}:0] scan_out;
  reg [{in_width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer trace;

  {netlist.name} dut (
{port_list}
  );
{generators}
  // Sample half a nanosecond into each period, clear of every clock edge.
  initial begin
    $readmemb("pattern.mem", pattern);
    trace = $fopen("shift.out", "w");
    scan_in = pattern[0];
    #0.5;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #{SHIFT_PERIOD_NS};
      $fdisplay(trace, "%b", scan_out);
      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];
    end
    $fclose(trace);
    $display("SHIFT DONE %0d", {cycles});
    $finish;
  end
endmodule
""")
    return bench, in_width, out_width


def port_bit(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


# SHIFT
# Every stitched chain gets its own random stream at once. Scan output bit b
# after the rising edge of cycle k must equal the stream put in at cycle
# k - L + 1, inverted once for every QN output and inverter on the path.
def simulate(work, netlist_files, netlist, clocks, chains):
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    bench, in_width, out_width = write_bench(work, netlist, clocks, cycles)
    generator = random.Random(SEED)
    streams = {chain["chain"]: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    rows = []
    for cycle in range(cycles):
        bits = ["0"] * in_width
        for chain in chains:
            bits[in_width - 1 - port_bit(chain["scan_in"])] = str(streams[chain["chain"]][cycle])
        rows.append("".join(bits))
    (work / "pattern.mem").write_text("\n".join(rows) + "\n")

    image = work / "shift.vvp"
    image.unlink(missing_ok=True)
    (work / "shift.out").unlink(missing_ok=True)
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(bench)]
        + [str(path) for path in netlist_files], work / "build.log", TOOL_SECONDS)
    result = run(["vvp", "-n", str(image)], work / "shift.log", SIMULATION_SECONDS)
    if f"SHIFT DONE {cycles}" not in result.stdout:
        raise CheckError(f"the shift simulation did not finish, log {work / 'shift.log'}")
    lines = (work / "shift.out").read_text().split()
    if len(lines) != cycles or any(len(line) != out_width or set(line) - set("01xz") for line in lines):
        raise CheckError(f"unparsed shift trace {work / 'shift.out'}")
    return streams, lines


def judge(chain, streams, lines, inversions):
    length = chain["length"]
    bit = port_bit(chain["scan_out"])
    seen = [line[len(line) - 1 - bit] for line in lines]
    stream = streams[chain["chain"]]

    def matches(delay, polarity):
        return all(seen[k] == str(stream[k - delay + 1] ^ polarity) for k in range(delay - 1, len(seen)))

    if matches(length, inversions % 2):
        return None
    for delay in range(1, len(seen) - 32):
        for polarity in (0, 1):
            if matches(delay, polarity):
                sense = "inverted" if polarity else "true"
                return f"shifts as a chain of {delay} flops, {sense}, not {length}"
    unknown = sum(value in "xz" for value in seen[length - 1:])
    return f"does not shift ({unknown} unknown bits at the output after {length} cycles)"


# STRUCTURE
# Misses are kept as (chain, check, text), so that a fault run can tell
# which check caught its chain.
def label_of(chain):
    return f"chain {chain['chain']} ({chain['scan_in']} to {chain['scan_out']}, {chain['domain']})"


def flop_clocks(netlist, flops, clocks, directions, gates):
    sources = []
    for index, flop in enumerate(flops):
        net = netlist.instances[flop][1].get("CLK")
        try:
            if net is None:
                raise CheckError("the pin is open")
            port = netlist.clock_port(net, directions, gates)
        except CheckError as error:
            raise CheckError(f"the clock of flop {index + 1} ({flop}) reaches no port: {error}")
        if port not in clocks:
            raise CheckError(f"the clock of flop {index + 1} ({flop}) comes from {port}, which is not a clock")
        sources.append(port)
    return sources


def structure(netlist, chains, clocks, directions, gates):
    misses = []
    traced = {}
    domains = {}
    for chain in chains:
        number = chain["chain"]
        label = label_of(chain)
        if chain["length"] > MAX_CHAIN_FLOPS:
            misses.append((number, "length limit", f"{label}: {chain['length']} flops, the limit is {MAX_CHAIN_FLOPS}"))
        try:
            flops, inversions = netlist.trace(chain["scan_in"], chain["scan_out"])
        except CheckError as error:
            misses.append((number, "trace", f"{label}: broken in the netlist: {error}"))
            continue
        traced[number] = inversions
        if len(flops) != chain["length"]:
            misses.append((number, "trace", f"{label}: {len(flops)} flops in the netlist, "
                           f"the report gives {chain['length']}"))
        if len(flops) > MAX_CHAIN_FLOPS:
            misses.append((number, "length limit", f"{label}: {len(flops)} flops in the netlist, "
                           f"the limit is {MAX_CHAIN_FLOPS}"))
        if flops and (flops[0] != chain["first"] or flops[-1] != chain["last"]):
            misses.append((number, "trace", f"{label}: runs from {flops[0]} to {flops[-1]}, the report gives "
                           f"{chain['first']} to {chain['last']}"))

        # CLOCK DOMAIN
        try:
            sources = flop_clocks(netlist, flops, clocks, directions, gates)
        except CheckError as error:
            misses.append((number, "clock domain", f"{label}: {error}"))
            continue
        ports = list(dict.fromkeys(sources))
        if len(ports) > 1:
            step = next(index for index in range(1, len(sources)) if sources[index] != sources[index - 1])
            misses.append((number, "clock domain", f"{label}: flops of {len(ports)} clocks ({', '.join(ports)}), "
                           f"flop {step} ({flops[step - 1]}) on {sources[step - 1]} feeds "
                           f"flop {step + 1} ({flops[step]}) on {sources[step]}"))
        elif ports and ports[0] != chain["domain"]:
            misses.append((number, "clock domain", f"{label}: every flop is clocked from {ports[0]}, "
                           f"the report gives {chain['domain']}"))
        elif ports:
            domains[number] = ports[0]

    scan_flops = sum(1 for master, _ in netlist.instances.values() if SCAN_FLOP.match(master))
    stitched = sum(chain["length"] for chain in chains)
    if scan_flops != stitched:
        misses.append((None, "flop count", f"{scan_flops} scan flops in the netlist, {stitched} on the reported chains"))
    return misses, traced, domains


# The chains to join for the mixed-clock fault: the first on the earliest
# clock and the first on the latest, by phase. None for a level whose
# chains all run on one clock.
def chains_to_join(netlist, chains, clocks, directions, gates):
    misses, _, domains = structure(netlist, chains, clocks, directions, gates)
    phases = clock_phases(clocks)
    present = sorted(set(domains.values()), key=phases.get)
    if not present:
        raise CheckError("no chain runs on a single clock, so none can be joined; "
                         + "; ".join(text for _, _, text in misses[:3]))
    if len(present) == 1:
        return None, present[0]
    source = next(chain for chain in chains if domains.get(chain["chain"]) == present[0])
    target = next(chain for chain in chains if domains.get(chain["chain"]) == present[-1])
    return (source, target), None


# LEVEL
def check_level(level, work, cells, fault, tree):
    models, defined, directions, gates = cells
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((DESIGN_FILES.get(level, ROOT / "designs" / f"{level}.json")).read_text())
    clocks = [clock["port"] for clock in design["clocks"]]
    outcome = {"misses": [], "chains": 0, "flops": 0, "joined": None, "single": None}

    netlist_path, chains = netlist_of(level, work, tree)
    netlist = Netlist(netlist_path)
    if netlist.name != level:
        raise CheckError(f"the database holds {netlist.name}, not {level}")
    for port in clocks + ["scan_en", "scan_in", "scan_out"]:
        if port not in netlist.ports:
            raise CheckError(f"{level} has no port {port}")

    # MODELS FOR THIS LEVEL
    # Partitions of the top are stubs with their ports only, because each
    # partition's own chains are shifted at its own level.
    files = list(models) + [netlist_path]
    directions = dict(directions)
    extra = []
    masters = {}
    for name, (master, pins) in netlist.instances.items():
        masters.setdefault(master, []).append(pins)
    for master, uses in sorted(masters.items()):
        if master in defined:
            continue
        if master in MACRO_MODELS:
            files.append(MACRO_MODELS[master])
        elif PHYSICAL_CELL.match(master) and not any(uses):
            extra.append(f"module {master} ();\nendmodule\n")
        elif master in PARTITIONS:
            part = work.parent / master / f"{master}.v"
            if not part.is_file():
                raise CheckError(f"no netlist of partition {master}; check its level first")
            ports = Netlist(part).ports
            directions[master] = {port: direction for port, (direction, _, _, _) in ports.items()}
            declarations = "".join(
                f"  {direction} {f'[{msb}:{lsb}] ' if vector else ''}{port};\n"
                for port, (direction, msb, lsb, vector) in ports.items())
            extra.append(f"module {master} ({', '.join(ports)});\n{declarations}endmodule\n")
        else:
            raise CheckError(f"no simulation model for {master}")
    (work / "other_models.v").write_text("".join(extra))
    files.append(work / "other_models.v")

    # FAULTS
    if fault == "cut":
        cut_chain(netlist_path, netlist, chains[0])
        netlist = Netlist(netlist_path)
    elif fault == "mix":
        pair, single = chains_to_join(netlist, chains, clocks, directions, gates)
        if pair is None:
            outcome["single"] = single
            return outcome
        outcome["joined"] = join_chains(netlist_path, work / "scan_chains.rpt", netlist, chains, *pair)
        netlist = Netlist(netlist_path)
        chains = read_report(work / "scan_chains.rpt")

    # STRUCTURE
    misses, traced, _ = structure(netlist, chains, clocks, directions, gates)

    # SHIFT
    streams, lines = simulate(work, files, netlist, clocks, chains)
    for chain in chains:
        inversions = traced.get(chain["chain"], chain["length"])
        problem = judge(chain, streams, lines, inversions)
        label = label_of(chain)
        if problem:
            misses.append((chain["chain"], "simulation", f"{label}: in simulation {problem}"))
        else:
            sense = "inverted" if inversions % 2 else "true"
            print(f"scan: {level} {label}: {chain['length']} flops, shifts {sense}")
    outcome.update(misses=misses, chains=len(chains), flops=sum(chain["length"] for chain in chains))
    return outcome


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every stitched chain.")
    parser.add_argument("--level", choices=LEVELS, action="append",
                        help="level to check, repeatable; all levels by default")
    parser.add_argument("--build", type=Path, default=ROOT / "build",
                        help="tree that holds the final levels (default build)")
    faults = parser.add_mutually_exclusive_group()
    faults.add_argument("--cut", action="store_true",
                        help="cut one scan connection in each level's netlist; the check must then fail")
    faults.add_argument("--mix", action="store_true",
                        help="join a chain of one clock to a chain of another in each level with two "
                             "clocks; the clock check and the simulation must then both fail")
    args = parser.parse_args()
    fault = "cut" if args.cut else "mix" if args.mix else None
    levels = args.level or LEVELS
    if "otlrx" in levels:
        levels = [level for level in LEVELS if level in levels or level in PARTITIONS]

    root = BUILD / (fault or "design")
    root.mkdir(parents=True, exist_ok=True)
    failed = []
    joined = {}
    try:
        for tool in ("openroad", "yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        cells = cell_models(root)
    except CheckError as error:
        print(f"scan: {error}")
        print("SCAN FAIL: the cell models could not be made")
        return 1

    for level in levels:
        try:
            outcome = check_level(level, root / level, cells, fault, args.build)
        except CheckError as error:
            outcome = {"misses": [(None, "run", f"could not run: {error}")], "chains": 0, "flops": 0,
                       "joined": None, "single": None}
        if outcome["single"]:
            print(f"scan: {level} has chains on {outcome['single']} only, so the mixed-clock fault does not apply")
            print(f"SCAN N/A {level}")
            continue
        misses = outcome["misses"]
        for _, _, text in misses:
            print(f"scan: {level} {text}")
        verdict = "FAIL" if misses else "PASS"
        print(f"SCAN {verdict} {level}: {outcome['chains']} chains, {outcome['flops']} flops, {len(misses)} misses")
        if misses:
            failed.append(level)
        if fault == "mix":
            number = outcome["joined"]
            checks = sorted({check for chain, check, _ in misses if number is not None and chain == number})
            joined[level] = checks
            if number is not None:
                print(f"scan: {level} joined chain {number} caught by: {', '.join(checks) or 'nothing'}")

    if fault == "cut":
        if len(failed) == len(levels):
            print("scan: every cut chain was caught")
            return 0
        print(f"scan: a cut chain passed in {', '.join(sorted(set(levels) - set(failed)))}")
        return 1
    if fault == "mix":
        if not joined:
            print("scan: no level has chains on two clocks, so the mixed-clock fault was not tried")
            return 1
        missed = [level for level, checks in joined.items() if not {"clock domain", "simulation"} <= set(checks)]
        if missed:
            print(f"scan: a joined chain was not caught by both the clock check and the simulation "
                  f"in {', '.join(missed)}")
            return 1
        print(f"scan: every joined chain was caught by the clock check and in simulation ({', '.join(joined)})")
        return 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
