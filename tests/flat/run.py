#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from fnmatch import fnmatchcase
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "owncheck" / "flat"

LEVELS = ["otlrx", "otl_lane", "otl_xbar"]
INSTANCES = {"u_lane0": "otl_lane", "u_lane1": "otl_lane", "u_lane2": "otl_lane",
             "u_lane3": "otl_lane", "u_xbar": "otl_xbar"}
SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
CLOCKS = ["clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
CORE_CLOCK = "clk"
MAIN_MODE = "func"

SETUP_CORNERS = ["SS"]
HOLD_CORNERS = ["SS", "FF"]
BUDGET_CORNER = "SS"
MINIMUM_CORNER = "FF"
SKEW_LIMIT_PS = 100.0
INSERTION_LIMIT_PS = 350.0
INSERTION_CORNER = "SS"

PARALLEL = 4
SCAN_CHAINS = 78
STA_THREADS = 4
SESSION_SECONDS = 3600
NETLIST_SECONDS = 600

PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
NUMBER = r"(-?[0-9.]+(?:e[-+]?\d+)?|-?inf)"


class CheckError(Exception):
    pass


def run(command, log, seconds, env=None, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds, env=env, cwd=cwd)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {seconds} s: {' '.join(map(str, command))}\n")
        return None, f"timed out after {seconds} s"
    except FileNotFoundError as error:
        return None, str(error)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return result, f"exit {result.returncode}"
    return result, None


# INPUTS
# The final netlists and SPEF come from the routed levels. Before routing,
# the placed databases are written out as netlists here, and no SPEF is read.
def final_inputs():
    netlists, spefs, missing = {}, {}, []
    for level in LEVELS:
        netlists[level] = ROOT / "build" / level / "6_final.v"
        spefs[level] = ROOT / "build" / level / "6_final.spef"
        missing += [path for path in (netlists[level], spefs[level]) if not path.is_file()]
    if missing:
        names = ", ".join(str(path.relative_to(ROOT)) for path in missing)
        raise CheckError(f"the routed levels are not built: missing {names}")
    return netlists, spefs


def placed_inputs(work):
    work.mkdir(parents=True, exist_ok=True)
    jobs = {}
    for level in LEVELS:
        database = ROOT / "build" / level / "3_place.odb"
        if not database.is_file():
            raise CheckError(f"{database.relative_to(ROOT)} does not exist; run make place-{level}")
        copy = work / f"{level}.odb"
        shutil.copy2(database, copy)
        netlist = work / f"{level}.v"
        netlist.unlink(missing_ok=True)
        env = dict(os.environ, FLAT_DATABASE=str(copy), FLAT_NETLIST=str(netlist), OMP_NUM_THREADS="4")
        command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(HERE / "write_netlist.tcl")]
        jobs[level] = (command, work / f"{level}_netlist.log", env, netlist)

    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        results = {level: pool.submit(run, command, log, NETLIST_SECONDS, env)
                   for level, (command, log, env, netlist) in jobs.items()}
    netlists = {}
    for level, (command, log, env, netlist) in jobs.items():
        result, problem = results[level].result()
        if problem or not netlist.is_file():
            raise CheckError(f"openroad wrote no netlist for {level} ({problem or 'no file'}), log {log}")
        netlists[level] = netlist
    return netlists, {}


# FAULT
# A case inserts a chain of cells between the top's net and one partition
# pin in a copy of the top netlist.
def insert_fault(case, netlist, work):
    insert = case["insert"]
    instance, pin = insert["pin"].split("/")
    count, cell = int(insert["count"]), insert["cell"]
    text = netlist.read_text()
    found = re.search(rf"^\s*(\w+)\s+{re.escape(instance)}\s*\(", text, re.M)
    if found is None:
        raise CheckError(f"fault: no instance {instance} in {netlist}")
    end = text.index(";", found.start())
    statement = text[found.start():end]
    connection = re.search(rf"\.{re.escape(pin)}\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement)
    if connection is None:
        raise CheckError(f"fault: {instance} has no connection on {pin}")
    source = connection.group(1).strip()
    nets = [f"flat_fault_{index}" for index in range(count)]
    lines = [f"  wire {net};" for net in nets]
    previous = source + (" " if source.startswith("\\") else "")
    for index, net in enumerate(nets):
        lines.append(f"  {cell} flat_fault_cell_{index} (.A({previous}), .Y({net}));")
        previous = net
    rewired = statement[:connection.start()] + f".{pin}({nets[-1]})" + statement[connection.end():]
    copy = work / netlist.name
    work.mkdir(parents=True, exist_ok=True)
    copy.write_text(text[:found.start()] + "\n".join(lines) + "\n" + rewired + text[end:])
    print(f"flat: fault {count} x {cell} between net {source} and {instance}/{pin}, netlist {copy}")
    return copy


# BUDGETS
# Each partition port's budget is the largest delay of its sign-off port
# entry, input_ns or output_ns, and its minimum the smallest. Where several
# entries match, the smallest budget and the largest minimum bind. Inputs
# count from the mean clock arrival at the partition's flops, or from the
# clock at its pin for entries against the pin.
def load_budgets(master):
    config = tomllib.loads((ROOT / "signoff" / f"{master}.toml").read_text())
    entries = []
    for entry in config.get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        for direction in ("input", "output"):
            values = entry.get(f"{direction}_ns")
            if values is None:
                continue
            entries.append({"names": names, "direction": direction, "modes": entry.get("modes"),
                            "budget_ps": round(float(values[1]) * 1000, 1),
                            "minimum_ps": round(float(values[0]) * 1000, 1),
                            "against": entry.get("against", "mean")})
    if not entries:
        raise CheckError(f"signoff/{master}.toml gives no port budget")
    return entries


# Entries without modes hold in the functional mode alone. In shift every
# flop takes its scan input, so functional ports carry no path there.
def applies(entry, mode):
    return mode in (entry["modes"] or [MAIN_MODE])


def matching(entries, port, direction, mode):
    base = re.sub(r"\[\d+\]$", "", port)
    return [entry for entry in entries
            if entry["direction"] == direction and applies(entry, mode)
            and any(port == name or fnmatchcase(port, name) or fnmatchcase(base, name)
                    for name in entry["names"])]


def budget_of(entries, port, direction, mode):
    found = matching(entries, port, direction, mode)
    return min(found, key=lambda entry: entry["budget_ps"]) if found else None


def minimum_of(entries, port, direction, mode):
    found = matching(entries, port, direction, mode)
    return max(found, key=lambda entry: entry["minimum_ps"]) if found else None


def clock_ports(master):
    design = json.loads((ROOT / "designs" / f"{master}.json").read_text())
    return [clock["port"] for clock in design["clocks"]]


# SESSION
def write_session(folder, mode, corner, stage, netlists, spefs, measure_clocks, measure_budgets,
                  measure_minimums):
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("summary.rpt", "unannotated.rpt", "check_setup.rpt", "setup_paths.rpt", "hold_paths.rpt"):
        (folder / name).unlink(missing_ok=True)
    spef_pairs = []
    if spefs:
        spef_pairs += ["top", spefs["otlrx"]]
        for instance, master in INSTANCES.items():
            spef_pairs += [instance, spefs[master]]
    ports = " ".join(f"{master} {{{' '.join(clock_ports(master))}}}" for master in sorted(set(INSTANCES.values())))
    script = folder / "session.tcl"
    script.write_text(
        f"set root {{{ROOT}}}\n"
        f"set out {{{folder}}}\n"
        f"set mode {mode}\n"
        f"set corner {corner}\n"
        f"set stage {stage}\n"
        f"set netlists {{{' '.join('{' + str(netlists[level]) + '}' for level in LEVELS)}}}\n"
        f"set spefs {{{' '.join('{' + str(item) + '}' for item in spef_pairs)}}}\n"
        f"set clock_ports {{{ports}}}\n"
        f"set measure_clocks {int(measure_clocks)}\n"
        f"set measure_budgets {int(measure_budgets)}\n"
        f"set measure_minimums {int(measure_minimums)}\n"
        f"source {{{HERE / 'flat.tcl'}}}\n")
    return script


def run_session(folder):
    env = dict(os.environ, OMP_NUM_THREADS="4")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(STA_THREADS), "-exit", "session.tcl"]
    result, problem = run(command, folder / "sta.log", SESSION_SECONDS, env=env, cwd=folder)
    return problem


# REPORT READING
LINE_FORMS = [
    ("session", rf"session mode (\S+) corner (\S+) stage (\S+)"),
    ("group", rf"group (setup|hold) (\S+) none"),
    ("group", rf"group (setup|hold) (\S+) wns_ps {NUMBER} tns_ps {NUMBER} violations (\d+)"),
    ("paths", r"paths (setup|hold) (\d+)"),
    ("annotation", r"annotation (read|none)"),
    ("check_setup", r"check_setup done scan_inputs (\d+)"),
    ("partitions", r"partitions(( \S+)*)"),
    ("clocks", r"clocks ideal"),
    ("clock", r"clock (\S+) none"),
    ("clock", rf"clock (\S+) pins (\d+) flops (\d+) insertion_ps {NUMBER} at (\S+) "
              rf"skew_ps {NUMBER} from (\S+) to (\S+)"),
    ("reference", r"reference (\S+) (\S+) none"),
    ("reference", rf"reference (\S+) (\S+) clock (\S+) pin_ps {NUMBER} mean_ps (none|{NUMBER})"),
    ("status", r"port (\S+) (\S+) (input|output) (unconnected|constant|untimed|unconstrained)"),
    ("status", r"port (\S+) (\S+) (input|output) clock (\S+) (outside)"),
    ("input", rf"port (\S+) (\S+) input clock (\S+) arrival_ps {NUMBER} pin_ps {NUMBER} mean_ps {NUMBER}"),
    ("output", rf"port (\S+) (\S+) output clock (\S+) required_ps {NUMBER} mean_ps {NUMBER} leave_ps {NUMBER}"),
    ("early_status", r"early (\S+) (\S+) (input|output) "
                     r"(unconnected|constant|untimed|unconstrained|unmatched|mixed|hop)"),
    ("early_status", r"early (\S+) (\S+) (input|output) clock (\S+) (outside)"),
    ("early_input", rf"early (\S+) (\S+) input clock (\S+) arrival_ps {NUMBER} pin_ps {NUMBER} mean_ps {NUMBER}"),
    ("early_hop", rf"early (\S+) (\S+) input from (\S+) (\S+) clock (\S+) wire_ps {NUMBER} "
                  rf"sender_mean_ps {NUMBER} pin_ps {NUMBER} mean_ps {NUMBER}"),
    ("early_output", rf"early (\S+) (\S+) output clock (\S+) required_ps {NUMBER} mean_ps {NUMBER}"),
    ("done", r"done"),
]


def read_summary(path):
    if not path.is_file():
        raise CheckError(f"{path} was not written")
    lines = []
    for text in path.read_text().splitlines():
        for kind, form in LINE_FORMS:
            match = re.fullmatch(form, text)
            if match:
                lines.append((kind, match.groups()))
                break
        else:
            raise CheckError(f"{path}: unparsed line: {text}")
    if not lines or lines[-1][0] != "done":
        raise CheckError(f"{path} ends before its last section; the session stopped early")
    return lines


def read_log(path):
    problems = []
    for text in path.read_text(errors="replace").splitlines():
        if re.match(r"^Error\b", text):
            problems.append(text)
            continue
        module = re.search(r"module (\S+) not found", text)
        if module and not PHYSICAL_CELL.match(module.group(1)):
            problems.append(text)
        elif "not found" in text and not module:
            problems.append(text)
    return problems


def read_annotation(path):
    if not path.is_file():
        raise CheckError(f"{path} was not written")
    text = path.read_text()
    counts = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", text, re.M)
    if sorted(kind for _, kind in counts) != ["partially unannotated", "unannotated"]:
        raise CheckError(f"{path}: no driver counts found")
    return {kind: int(number) for number, kind in counts}


# JUDGING
class Session:
    def __init__(self, mode, corner, folder):
        self.mode, self.corner, self.folder = mode, corner, folder
        self.label = f"{mode} {corner}"
        self.groups = {"setup": {}, "hold": {}}
        self.clocks = {}
        self.ports = []
        self.early = []
        self.references = []
        self.misses = []
        self.annotation = None
        self.unannotated = None
        self.check_findings = None
        self.scan_input_ends = None
        self.partitions = []
        self.ideal = False

    def worst(self, check):
        values = [group["wns_ps"] for group in self.groups[check].values() if group]
        return min(values) if values else None


def judge_session(session, stage, budgets):
    folder = session.folder
    lines = read_summary(folder / "summary.rpt")
    for problem in read_log(folder / "sta.log"):
        session.misses.append(f"log {session.label}: {problem}")

    seen = set()
    for kind, fields in lines:
        seen.add(kind)
        if kind == "session" and fields[:2] != (session.mode, session.corner):
            raise CheckError(f"{folder / 'summary.rpt'} is from another session ({' '.join(fields)})")
        elif kind == "group":
            check, name = fields[0], fields[1]
            session.groups[check][name] = None if len(fields) == 2 else {
                "wns_ps": float(fields[2]), "tns_ps": float(fields[3]), "violations": int(fields[4])}
        elif kind == "annotation":
            session.annotation = fields[0]
        elif kind == "check_setup":
            session.scan_input_ends = int(fields[0])
        elif kind == "partitions":
            session.partitions = fields[0].split()
        elif kind == "clocks":
            session.ideal = True
        elif kind == "clock" and len(fields) > 1:
            session.clocks[fields[0]] = {"pins": int(fields[1]), "flops": int(fields[2]),
                                         "insertion_ps": float(fields[3]), "insertion_pin": fields[4],
                                         "skew_ps": float(fields[5]), "early_pin": fields[6],
                                         "late_pin": fields[7]}
        elif kind in ("status", "input", "output"):
            session.ports.append((kind, fields))
        elif kind.startswith("early"):
            session.early.append((kind, fields))
        elif kind == "reference" and len(fields) > 2:
            session.references.append({"instance": fields[0], "port": fields[1], "clock": fields[2],
                                       "pin_ps": float(fields[3]),
                                       "mean_ps": None if fields[4] == "none" else float(fields[4])})

    for kind in ("session", "group", "paths", "annotation", "check_setup", "partitions", "done"):
        if kind not in seen:
            raise CheckError(f"{folder / 'summary.rpt'} has no {kind} line")
    for check in ("setup", "hold"):
        for clock in CLOCKS:
            if clock not in session.groups[check]:
                raise CheckError(f"{folder / 'summary.rpt'} has no {check} line for {clock}")
    if sorted(session.partitions) != sorted(INSTANCES):
        session.misses.append(f"partitions {session.label}: found {' '.join(session.partitions) or 'none'}, "
                              f"expected {' '.join(sorted(INSTANCES))}")

    # Slack
    for check, corners in (("setup", SETUP_CORNERS), ("hold", HOLD_CORNERS)):
        if session.corner not in corners:
            continue
        for name, group in session.groups[check].items():
            if group and group["wns_ps"] < 0:
                session.misses.append(f"{check} {session.label} {name}: worst {group['wns_ps']:.1f} ps, "
                                      f"total {group['tns_ps']:.1f} ps over {group['violations']} endpoints")

    # Parasitics and constraints
    if stage == "final":
        if session.annotation != "read":
            session.misses.append(f"annotation {session.label}: no SPEF was read")
        else:
            session.unannotated = read_annotation(folder / "unannotated.rpt")
            for kind, number in session.unannotated.items():
                if number:
                    session.misses.append(f"annotation {session.label}: {number} {kind} drivers")
    elif session.annotation != "none":
        session.misses.append(f"annotation {session.label}: SPEF read at stage {stage}")
    check_report = folder / "check_setup.rpt"
    if not check_report.is_file():
        raise CheckError(f"{check_report} was not written")
    findings = [line for line in check_report.read_text().splitlines() if line.strip()]
    session.check_findings = len(findings)
    # At most the first flop of each chain may take its scan input from a port.
    if session.scan_input_ends > SCAN_CHAINS:
        session.misses.append(f"check_setup {session.label}: {session.scan_input_ends} unconstrained scan inputs "
                              f"fed from scan_in ports, more than the {SCAN_CHAINS} chains")
    if findings:
        session.misses.append(f"check_setup {session.label}: {findings[0].strip()} "
                              f"({len(findings)} lines, {check_report})")

    # Clocks
    if session.mode == "func":
        if stage != "final":
            if not session.ideal:
                raise CheckError(f"{folder / 'summary.rpt'} has no clock lines")
        elif CORE_CLOCK not in session.clocks:
            raise CheckError(f"{folder / 'summary.rpt'} has no figures for clock {CORE_CLOCK}")
        else:
            core = session.clocks[CORE_CLOCK]
            if core["skew_ps"] > SKEW_LIMIT_PS:
                session.misses.append(f"skew {CORE_CLOCK} {session.label}: {core['skew_ps']:.1f} ps, limit "
                                      f"{SKEW_LIMIT_PS:.0f} ps, from {core['early_pin']} to {core['late_pin']}")
            if session.corner == INSERTION_CORNER and core["insertion_ps"] > INSERTION_LIMIT_PS:
                session.misses.append(f"insertion {CORE_CLOCK} {session.label}: {core['insertion_ps']:.1f} ps, "
                                      f"limit {INSERTION_LIMIT_PS:.0f} ps, at {core['insertion_pin']}")

    if session.corner == BUDGET_CORNER:
        judge_budgets(session, budgets)
    if session.corner == MINIMUM_CORNER:
        judge_minimums(session, budgets)


def judge_budgets(session, budgets):
    if not session.ports:
        raise CheckError(f"{session.folder / 'summary.rpt'} has no partition port lines")
    # A port measured against one clock is not held back by an arrival from
    # a clock that does not enter its partition.
    measured = {(fields[0], fields[1]) for kind, fields in session.ports if kind != "status"}
    rows = {}
    matched = set()
    for kind, fields in session.ports:
        instance, port, direction = fields[0], fields[1], (fields[2] if kind == "status" else kind)
        if instance not in INSTANCES or (kind == "status" and (instance, port) in measured):
            continue
        entry = budget_of(budgets[INSTANCES[instance]], port, direction, session.mode)
        if entry is None:
            continue
        label = ",".join(entry["names"])
        matched.add((instance, label, direction))
        row = rows.setdefault((instance, label, direction), {
            "budget_ps": entry["budget_ps"], "against": entry["against"], "worst_ps": None,
            "worst_port": None, "ports": set(), "unmeasured": {}})
        row["ports"].add(port)
        if kind == "status":
            reason = fields[-1]
            row["unmeasured"].setdefault(reason, []).append(port)
            continue
        if kind == "input":
            clock, arrival, entry_ps, mean = fields[2], float(fields[3]), float(fields[4]), float(fields[5])
            share = arrival - (entry_ps if entry["against"] == "pin" else mean)
        else:
            share = float(fields[5])
        if row["worst_ps"] is None or share > row["worst_ps"]:
            row["worst_ps"], row["worst_port"] = share, port

    for instance, master in INSTANCES.items():
        for entry in budgets[master]:
            if not applies(entry, session.mode):
                continue
            label = ",".join(entry["names"])
            if (instance, label, entry["direction"]) not in matched:
                session.misses.append(f"budget {instance} {label} {entry['direction']}: no pin of the "
                                      f"partition was reported ({session.label})")

    for (instance, label, direction), row in sorted(rows.items()):
        if row["worst_ps"] is not None and row["worst_ps"] > row["budget_ps"]:
            session.misses.append(f"budget {instance} {row['worst_port']} {direction}: top share "
                                  f"{row['worst_ps']:.1f} ps, budget {row['budget_ps']:.0f} ps "
                                  f"({label}, {session.label})")
        for reason, ports in row["unmeasured"].items():
            if reason != "constant":
                session.misses.append(f"budget {instance} {label} {direction}: {len(ports)} pins {reason} "
                                      f"({', '.join(sorted(ports)[:4])}{', ...' if len(ports) > 4 else ''}, "
                                      f"{session.label})")
    session.budget_rows = rows


# A share is judged against the minimum of its port, and misses when it is
# smaller. A hop from one partition to another is one figure for both pins,
# the top's delay plus the sender's mean clock less the receiver's
# reference, against the receiver's input minimum plus the sender's output
# minimum (SDC signs, so an output that leaves 30 ps late has -30).
def judge_minimums(session, budgets):
    if not session.early:
        raise CheckError(f"{session.folder / 'summary.rpt'} has no minimum port lines")
    senders = {(fields[2], fields[3]) for kind, fields in session.early if kind == "early_hop"}
    measured = {(fields[0], fields[1]) for kind, fields in session.early if kind != "early_status"} | senders
    rows = {}
    matched = set()

    def row_of(instance, entry, direction, other, other_label, minimum):
        label = ",".join(entry["names"])
        matched.add((instance, label, direction))
        return rows.setdefault((instance, label, direction, other, other_label), {
            "minimum_ps": minimum, "against": entry["against"], "worst_ps": None, "worst_port": None,
            "worst_with": other, "ports": set(), "unmeasured": {}})

    def take(row, port, share, with_text):
        row["ports"].add(port)
        if row["worst_ps"] is None or share < row["worst_ps"]:
            row["worst_ps"], row["worst_port"], row["worst_with"] = share, port, with_text

    for kind, fields in session.early:
        instance, port = fields[0], fields[1]
        if instance not in INSTANCES:
            continue
        master = INSTANCES[instance]
        if kind == "early_status":
            direction, reason = fields[2], fields[-1]
            entry = minimum_of(budgets[master], port, direction, session.mode)
            if entry is None:
                continue
            # An output into another partition is measured at the receiving
            # pin, and a trace that failed is a miss even beside a measure.
            if reason == "hop":
                reason = "received" if (instance, port) in senders else "unmeasured hop"
            elif reason not in ("unmatched", "mixed") and (instance, port) in measured:
                reason = "received"
            if reason == "received":
                matched.add((instance, ",".join(entry["names"]), direction))
                continue
            row = row_of(instance, entry, direction, "top", "", entry["minimum_ps"])
            row["ports"].add(port)
            row["unmeasured"].setdefault(reason, []).append(port)
        elif kind == "early_input":
            entry = minimum_of(budgets[master], port, "input", session.mode)
            if entry is None:
                continue
            arrival, entry_ps, mean = float(fields[3]), float(fields[4]), float(fields[5])
            row = row_of(instance, entry, "input", "top", "", entry["minimum_ps"])
            take(row, port, arrival - (entry_ps if entry["against"] == "pin" else mean), "from top")
        elif kind == "early_output":
            entry = minimum_of(budgets[master], port, "output", session.mode)
            if entry is None:
                continue
            required, mean = float(fields[3]), float(fields[4])
            row = row_of(instance, entry, "output", "top", "", entry["minimum_ps"])
            take(row, port, mean - required, "to top")
        else:
            sender, sender_port = fields[2], fields[3]
            wire, sender_mean, entry_ps, mean = (float(value) for value in fields[5:9])
            receiving = minimum_of(budgets[master], port, "input", session.mode)
            sending = (minimum_of(budgets[INSTANCES[sender]], sender_port, "output", session.mode)
                       if sender in INSTANCES else None)
            if receiving is None and sending is None:
                continue
            if receiving is None or sending is None:
                session.misses.append(f"minimum {instance} {port} input: the hop from {sender} {sender_port} "
                                      f"has a minimum on one side only ({session.label})")
                continue
            minimum = round(receiving["minimum_ps"] + sending["minimum_ps"], 1)
            share = wire + sender_mean - (entry_ps if receiving["against"] == "pin" else mean)
            take(row_of(instance, receiving, "input", sender, ",".join(sending["names"]), minimum),
                 port, share, f"from {sender} {sender_port}")
            take(row_of(sender, sending, "output", instance, ",".join(receiving["names"]), minimum),
                 sender_port, share, f"to {instance} {port}")

    for instance, master in INSTANCES.items():
        for entry in budgets[master]:
            if not applies(entry, session.mode):
                continue
            label = ",".join(entry["names"])
            if (instance, label, entry["direction"]) not in matched:
                session.misses.append(f"minimum {instance} {label} {entry['direction']}: no pin of the "
                                      f"partition was reported ({session.label})")

    for (instance, label, direction, other, other_label), row in sorted(rows.items()):
        if row["worst_ps"] is not None and row["worst_ps"] < row["minimum_ps"]:
            session.misses.append(f"minimum {instance} {row['worst_port']} {direction}: top share "
                                  f"{row['worst_ps']:.1f} ps, minimum {row['minimum_ps']:.0f} ps "
                                  f"({label}, {row['worst_with']}, {session.label})")
        for reason, ports in row["unmeasured"].items():
            if reason != "constant":
                session.misses.append(f"minimum {instance} {label} {direction}: {len(ports)} pins {reason} "
                                      f"({', '.join(sorted(ports)[:4])}{', ...' if len(ports) > 4 else ''}, "
                                      f"{session.label})")
    session.minimum_rows = rows


# OUTPUT
def ns(value):
    return "none" if value is None else f"{value / 1000:.3f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [headers] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def report(sessions, stage, failures, fault):
    out = [f"flat timing of otlrx at stage {stage}" + (f", fault case {fault}" if fault else "")]
    if stage != "final":
        out.append("Clocks are ideal before the tree and no SPEF is read, so no clock figure is measured "
                   "and slack and budgets are estimates without wires.")
    out.append("")

    rows = []
    for session in sessions:
        if session is None:
            continue
        setup = session.groups["setup"]
        hold = session.groups["hold"]
        worst_group = lambda groups: min((g for g in groups.values() if g), key=lambda g: g["wns_ps"], default=None)
        setup_worst, hold_worst = worst_group(setup), worst_group(hold)
        unannotated = ("-" if session.unannotated is None
                       else f"{session.unannotated['unannotated']}/{session.unannotated['partially unannotated']}")
        rows.append([session.label,
                     ns(setup_worst and setup_worst["wns_ps"]), ns(setup_worst and setup_worst["tns_ps"]),
                     "yes" if session.corner in SETUP_CORNERS else "no",
                     ns(hold_worst and hold_worst["wns_ps"]), ns(hold_worst and hold_worst["tns_ps"]),
                     unannotated, session.check_findings, len(session.misses)])
    out += table(["session", "setup wns ns", "setup tns ns", "judged", "hold wns ns", "hold tns ns",
                  "unannotated", "check_setup", "misses"], rows)
    out.append("")

    group_rows = []
    for session in sessions:
        if session is None:
            continue
        for name in session.groups["setup"]:
            cells = [session.label, name]
            for check in ("setup", "hold"):
                group = session.groups[check].get(name)
                cells += ["-", "-", "-"] if group is None else [
                    f"{group['wns_ps']:.1f}", f"{group['tns_ps']:.1f}", group["violations"]]
            group_rows.append(cells)
    out += table(["session", "path group", "setup wns ps", "setup tns ps", "setup fails",
                  "hold wns ps", "hold tns ps", "hold fails"], group_rows)
    out.append("")

    clock_rows = []
    for session in sessions:
        if session is None or session.mode != "func":
            continue
        if stage != "final":
            clock_rows.append([session.label, CORE_CLOCK, "ideal", "ideal", "-", "-"])
            continue
        for name, clock in sorted(session.clocks.items()):
            clock_rows.append([session.label, name, f"{clock['skew_ps']:.1f}", f"{clock['insertion_ps']:.1f}",
                               clock["flops"], clock["pins"] - clock["flops"]])
    if clock_rows:
        out += table(["session", "clock", "skew ps", "insertion ps", "flops", "SRAM pins"], clock_rows)
        out.append("")

    budget_rows = []
    for session in sessions:
        if session is None or not hasattr(session, "budget_rows"):
            continue
        for (instance, label, direction), row in sorted(session.budget_rows.items()):
            worst = "-" if row["worst_ps"] is None else f"{row['worst_ps']:.1f}"
            margin = "-" if row["worst_ps"] is None else f"{row['budget_ps'] - row['worst_ps']:.1f}"
            constant = len(row["unmeasured"].get("constant", []))
            unmeasured = sum(len(ports) for ports in row["unmeasured"].values()) - constant
            budget_rows.append([session.mode, instance, label, direction, row["against"],
                                f"{row['budget_ps']:.0f}", worst, margin, len(row["ports"]), constant, unmeasured])
    if budget_rows:
        out += table(["mode", "partition", "ports", "dir", "from", "budget ps", "worst ps", "margin ps",
                      "pins", "constant", "untimed"], budget_rows)
        out.append("")

    # The minimum table must not start like the budget table, because
    # flow/flat_excerpt.py takes the first table headed "mode partition ports".
    minimum_rows = []
    for session in sessions:
        if session is None or not hasattr(session, "minimum_rows"):
            continue
        for (instance, label, direction, other, other_label), row in sorted(session.minimum_rows.items()):
            worst = "-" if row["worst_ps"] is None else f"{row['worst_ps']:.1f}"
            margin = "-" if row["worst_ps"] is None else f"{row['worst_ps'] - row['minimum_ps']:.1f}"
            constant = len(row["unmeasured"].get("constant", []))
            unmeasured = sum(len(ports) for ports in row["unmeasured"].values()) - constant
            minimum_rows.append([session.label, instance, label, direction, other, row["against"],
                                 f"{row['minimum_ps']:.0f}", worst, margin, len(row["ports"]), constant,
                                 unmeasured])
    if minimum_rows:
        out += table(["session", "partition", "ports", "dir", "with", "from", "minimum ps", "worst ps",
                      "margin ps", "pins", "constant", "untimed"], minimum_rows)
        out.append("")

    mean_rows = []
    for session in sessions:
        if session is None or session.corner != MINIMUM_CORNER:
            continue
        for reference in session.references:
            mean = "none" if reference["mean_ps"] is None else f"{reference['mean_ps']:.1f}"
            mean_rows.append([session.label, reference["instance"], reference["port"], reference["clock"],
                              f"{reference['pin_ps']:.1f}", mean])
    if mean_rows:
        out += table(["session", "partition", "clock port", "clock", "pin ps", "mean ps"], mean_rows)
        out.append("")

    out += [f"miss: {text}" for text in failures]

    figures = []
    for session in sessions:
        if session is None:
            continue
        suffix = f"{session.mode}_{session.corner}"
        figures.append(f"flat_setup_ns_{suffix}={ns(session.worst('setup'))}")
        figures.append(f"flat_hold_ns_{suffix}={ns(session.worst('hold'))}")
    core = [session.clocks.get(CORE_CLOCK) for session in sessions
            if session is not None and session.mode == "func" and session.clocks]
    if stage == "final" and core and all(core):
        figures.append(f"core_skew_ps={max(clock['skew_ps'] for clock in core):.1f}")
        insertion = [session.clocks[CORE_CLOCK]["insertion_ps"] for session in sessions if session is not None
                     and session.mode == "func" and session.corner == INSERTION_CORNER]
        figures.append(f"core_insertion_ps={insertion[0]:.1f}" if insertion else "core_insertion_ps=none")
    else:
        figures += ["core_skew_ps=none", "core_insertion_ps=none"]
    out.append("")
    out.append("FIGURES " + " ".join(figures))
    return out


def main():
    parser = argparse.ArgumentParser(description="Flat timing of otlrx with its partitions in place.")
    parser.add_argument("--stage", choices=["final", "place"], default="final",
                        help="final: routed netlists and SPEF (default); place: placed databases, ideal clocks")
    parser.add_argument("--fault", type=Path,
                        help="case file under tests/cases; the faulted run must fail with the misses it names")
    args = parser.parse_args()

    case = None
    if args.fault:
        case = json.loads(args.fault.read_text())
        if args.stage not in case["stages"]:
            print(f"flat: {args.fault} can only be shown at stage {' or '.join(case['stages'])}: {case['reason']}")
            print("FLAT FAIL: the fault cannot be shown at this stage")
            return 1
    work = BUILD / (args.stage + (f"_fault_{args.fault.stem}" if case else ""))
    work.mkdir(parents=True, exist_ok=True)

    try:
        for tool in ["sta"] + (["openroad"] if args.stage == "place" else []):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        budgets = {master: load_budgets(master) for master in sorted(set(INSTANCES.values()))}
        if args.stage == "final":
            netlists, spefs = final_inputs()
        else:
            netlists, spefs = placed_inputs(BUILD / "place_netlists")
        if case:
            netlists["otlrx"] = insert_fault(case, netlists["otlrx"], work / "netlist")
    except CheckError as error:
        print(f"flat: {error}")
        print("FLAT FAIL: the sessions could not start")
        return 1

    folders = []
    for mode, corner in SESSIONS:
        folder = work / f"{mode}_{corner}"
        write_session(folder, mode, corner, args.stage, netlists, spefs,
                      measure_clocks=(mode == "func"), measure_budgets=(corner == BUDGET_CORNER),
                      measure_minimums=(corner == MINIMUM_CORNER))
        folders.append(folder)
    print(f"flat: {len(folders)} sessions at stage {args.stage} under {work.relative_to(ROOT)}")
    with ThreadPoolExecutor(max_workers=PARALLEL) as pool:
        problems = list(pool.map(run_session, folders))

    failures = []
    sessions = []
    for (mode, corner), folder, problem in zip(SESSIONS, folders, problems):
        session = Session(mode, corner, folder)
        try:
            if problem:
                raise CheckError(f"sta {problem}, log {folder / 'sta.log'}")
            judge_session(session, args.stage, budgets)
        except CheckError as error:
            failures.append(f"session {mode} {corner}: {error}")
            sessions.append(None)
            continue
        failures += session.misses
        sessions.append(session)

    lines = report(sessions, args.stage, failures, args.fault.name if case else None)
    verdict = "FAIL" if failures else ("PASS" if args.stage == "final" else "PARTIAL")
    lines.append(f"FLAT {verdict} stage {args.stage}: {len(failures)} misses"
                 + ("" if args.stage == "final" else ", clock limits not judged before the tree"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    (work / "summary.txt").write_text(text)
    if not case:
        (BUILD / "summary.txt").write_text(text)

    if case:
        missing = [expected for expected in case["expect"] if not any(text.startswith(expected) for text in failures)]
        if missing:
            print(f"flat: the fault was not caught: no miss starting with {', '.join(missing)}")
            return 1
        print(f"flat: fault caught by {', '.join(case['expect'])}")
        return 0
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
