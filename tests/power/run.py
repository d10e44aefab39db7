#!/usr/bin/env python3
import argparse
import hashlib
import importlib.util
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from fnmatch import fnmatchcase
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "owncheck" / "power"

# The scan check already turns the kit's Liberty into simulation models.
_spec = importlib.util.spec_from_file_location("scan_check", ROOT / "tests" / "scan" / "run.py")
scan = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(scan)
CheckError = scan.CheckError

# The top goes first, because its SPEF must be read before the partitions'.
LEVELS = ["otlrx", "otl_lane", "otl_xbar"]
PARTITIONS = {"otl_lane": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"], "otl_xbar": ["u_xbar"]}
COPIES = PARTITIONS["otl_lane"] + PARTITIONS["otl_xbar"] + ["top"]
GROUPS = ["clock", "sequential", "combinational", "leakage", "cells", "sram"]
STAGES = {"final": ("6_final.v", "6_final.spef"), "synth": ("1_synth.v", None)}
SYNTH_CLOCK_SLEW_PS = 40

BENCH_FILES = [ROOT / "rtl" / "otl_pkg.sv", ROOT / "tb" / "otlrx_tb_pkg.sv", ROOT / "tb" / "otlrx_tb.sv"]
SRAM_MODEL = ROOT / "rtl" / "macros" / "fakeregfile_64x64.sv"
SDC = ROOT / "flow" / "sdc" / "otlrx_func.sdc"
COMMON_TCL = ROOT / "flow" / "common.tcl"
DUT_SCOPE = ["power_window", "tb", "dut"]
CORE_PERIOD_PS = 888.9
LANE_PERIOD_PS = 1430.6

# Each window and the bench run that holds it.
WINDOWS = {"full": "workload", "idle_los": "idle_los", "idle_enable": "idle_enable"}
IDLE_WINDOWS = ["idle_los", "idle_enable"]
IDLE_LIMIT_PCT = 15.0
SRAM_COUNT = 20
WINDOW_CYCLES = 2000
SETTLE_CYCLES = 200

THREADS = 4
BUILD_SECONDS = 1500
SIMULATION_SECONDS = 900
STA_SECONDS = 900


def run(command, log, seconds, env=None, cwd=None):
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                       cwd=cwd or log.parent, start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        try:
            process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{Path(command[0]).name} timed out after {seconds} s, log {log}")
    if process.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} failed with exit {process.returncode}, log {log}")
    return log.read_text()


# INPUTS
def inputs(stage):
    netlist_name, spef_name = STAGES[stage]
    netlists = {}
    parasitics = []
    for level in LEVELS:
        netlist = ROOT / "build" / level / netlist_name
        if not netlist.is_file():
            raise CheckError(f"{netlist.relative_to(ROOT)} does not exist")
        netlists[level] = netlist
        if spef_name:
            spef = ROOT / "build" / level / spef_name
            if not spef.is_file():
                raise CheckError(f"{spef.relative_to(ROOT)} does not exist")
            for path in PARTITIONS.get(level, ["."]):
                parasitics += [path, str(spef)]
    return netlists, parasitics


# FAULT CASE
# A case ties one pin of every instance of the matching cells to a constant
# in the copies of all levels.
STATEMENT = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\([^;]*;", re.M)


def tie_pins(text, level, tie):
    count = 0
    pin = re.compile(rf"\.{re.escape(tie['pin'])}\s*\([^()]*\)")

    def edit(match):
        nonlocal count
        if not fnmatchcase(match[1], tie["cell"]):
            return match[0]
        edited, found = pin.subn(f".{tie['pin']}({tie['value']})", match[0], count=1)
        count += found
        return edited

    text = STATEMENT.sub(edit, text)
    print(f"power: {level}: {count} {tie['cell']} pins {tie['pin']} tied to {tie['value']}")
    return text, count


def copy_netlists(netlists, work, case):
    folder = work / "netlists"
    folder.mkdir(exist_ok=True)
    copies = {}
    tied = 0
    for level, path in netlists.items():
        text = path.read_text()
        if case:
            text, count = tie_pins(text, level, case["tie"])
            tied += count
        copy = folder / f"{level}.v"
        if not copy.is_file() or copy.read_text() != text:
            copy.write_text(text)
        copies[level] = copy
    if case and tied == 0:
        raise CheckError(f"the case matches no {case['tie']['cell']} pin {case['tie']['pin']} in any netlist")
    return copies


# SIMULATION
def other_models(copies, defined, work):
    stubs = set()
    files = []
    parsed = {level: scan.Netlist(path) for level, path in copies.items()}
    modules = {netlist.name for netlist in parsed.values()}
    for level, netlist in parsed.items():
        masters = {}
        for master, pins in netlist.instances.values():
            masters.setdefault(master, []).append(pins)
        for master, uses in sorted(masters.items()):
            if master in defined or master in modules:
                continue
            if master == SRAM_MODEL.stem:
                if SRAM_MODEL not in files:
                    files.append(SRAM_MODEL)
            elif scan.PHYSICAL_CELL.match(master) and not any(uses):
                stubs.add(f"module {master} ();\nendmodule\n")
            else:
                raise CheckError(f"{level}: no simulation model for {master}")
    stub_file = work / "physical_cells.v"
    text = "".join(sorted(stubs))
    if not stub_file.is_file() or stub_file.read_text() != text:
        stub_file.write_text(text)
    return files + [stub_file]


# The model is rebuilt only when a source or the command line changes,
# because a build of the whole port takes several minutes.
def build_simulation(work, copies):
    models, defined = scan.cell_models(work)[:2]
    files = [HERE / "power.vlt"] + models + other_models(copies, defined, work) + list(copies.values())
    files += BENCH_FILES + [HERE / "power_window.sv"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique",
               "--trace", "--trace-underscore",
               "--output-split", "20000", "--output-split-cfuncs", "2000", "--output-split-ctrace", "2000",
               "--top-module", "power_window", "-o", "power", "-j", str(THREADS),
               "-CFLAGS", "-O1", "-MAKEFLAGS", "OPT_SLOW=-O0"] + [str(path) for path in files]

    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        digest.update(path.read_bytes())
    stamp = work / "build.hash"
    binary = work / "obj_dir" / "power"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print("power: simulation model is up to date")
        return binary

    stamp.unlink(missing_ok=True)
    binary.unlink(missing_ok=True)
    started = time.monotonic()
    run(command, work / "build.log", BUILD_SECONDS, cwd=work)
    if not binary.is_file():
        raise CheckError(f"verilator made no binary, log {work / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"power: simulation model built in {time.monotonic() - started:.0f} s")
    return binary


DONE_LINE = re.compile(r"^POWER WINDOW DONE (\S+) from ([\d.]+) ns to ([\d.]+) ns, (\d+) cycles, "
                       r"(\d+) output words, (\d+) STATUS reads$", re.M)
PROBLEM_LINE = re.compile(r"^(BENCH FAIL|POWER WINDOW ERROR|%Error|%Fatal|%Warning).*$", re.M)


def simulate(binary, work, window):
    dump = work / f"{window}.vcd"
    dump.unlink(missing_ok=True)
    log = work / f"{window}_sim.log"
    command = [str(binary), f"+test={WINDOWS[window]}", f"+window={window}", f"+dump={dump}",
               f"+window_cycles={WINDOW_CYCLES}", f"+settle_cycles={SETTLE_CYCLES}"]
    started = time.monotonic()
    output = run(command, log, SIMULATION_SECONDS, cwd=ROOT)
    problem = PROBLEM_LINE.search(output)
    done = DONE_LINE.search(output)
    if problem:
        raise CheckError(f"{problem[0]}, log {log}")
    if done is None or done[1] != window or not dump.is_file():
        raise CheckError(f"the window did not complete, log {log}")
    return {"from_ns": float(done[2]), "to_ns": float(done[3]), "cycles": int(done[4]),
            "words": int(done[5]), "status_reads": int(done[6]),
            "sim_seconds": time.monotonic() - started, "dump": dump}


# ACTIVITY
# The dump starts when the window opens, so the first value of every bit is
# its level at the opening and not a transition.
VCD_RANGE = re.compile(r"\[(\d+)(?::(\d+))?\]")


def read_vcd(dump, window):
    open_ps = round(window["from_ns"] * 1000)
    close_ps = round(window["to_ns"] * 1000)
    length_ps = close_ps - open_ps
    scope = []
    codes = {}
    names = set()
    with open(dump) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "$timescale":
                unit = " ".join(tokens[1:-1]) if tokens[-1] == "$end" else next(handle).strip()
                if unit.replace(" ", "") != "1ps":
                    raise CheckError(f"{dump.name}: time unit {unit}, expected 1ps")
            elif tokens[0] == "$scope":
                scope.append(tokens[2])
            elif tokens[0] == "$upscope":
                scope.pop()
            elif tokens[0] == "$var":
                if tokens[-1] != "$end" or len(tokens) not in (6, 7):
                    raise CheckError(f"{dump.name}: unparsed line: {line.strip()[:100]}")
                if scope[:len(DUT_SCOPE)] != DUT_SCOPE:
                    continue
                width, code, name = int(tokens[2]), tokens[3], tokens[4]
                path = "/".join(scope[len(DUT_SCOPE):] + [name.lstrip("\\")])
                if len(tokens) == 7:
                    bounds = VCD_RANGE.fullmatch(tokens[5])
                    if bounds is None:
                        raise CheckError(f"{dump.name}: unparsed range: {line.strip()[:100]}")
                    msb = int(bounds[1])
                    lsb = int(bounds[2]) if bounds[2] is not None else msb
                    step = -1 if msb >= lsb else 1
                    bits = [f"{path}[{index}]" for index in range(msb, lsb + step, step)]
                else:
                    bits = [path]
                if len(bits) != width:
                    raise CheckError(f"{dump.name}: width of {path} does not match its range")
                for bit in bits:
                    if bit in names:
                        raise CheckError(f"{dump.name}: net {bit} appears twice")
                    names.add(bit)
                codes.setdefault(code, []).append(bits)
            elif tokens[0] == "$enddefinitions":
                break

        # Each code keeps its value, and for each bit the toggle count, the
        # time spent high and the time of the last rise.
        state = {code: [None, [0] * len(groups[0]), [0] * len(groups[0]), [0] * len(groups[0])]
                 for code, groups in codes.items()}
        now = None
        for line in handle:
            head = line[0:1]
            if head == "#":
                now = int(line[1:])
                if now < open_ps or now > close_ps:
                    raise CheckError(f"{dump.name}: time {now} ps outside the window")
                continue
            if head == "b":
                value, code = line[1:].split()
            elif head in "01xzXZ" and head:
                value, code = head, line[1:].strip()
            elif head in ("$", "r") or not line.strip():
                continue
            else:
                raise CheckError(f"{dump.name}: unparsed line: {line.strip()[:100]}")
            entry = state.get(code)
            if entry is None:
                continue
            if now is None:
                raise CheckError(f"{dump.name}: a value before the first time")
            if "x" in value or "z" in value or "X" in value or "Z" in value:
                raise CheckError(f"{dump.name}: unknown value on {codes[code][0][0]} at {now} ps")
            width = len(entry[1])
            value = value.rjust(width, "0")
            old, toggles, high, rise = entry
            if old is None:
                for index in range(width):
                    if value[index] == "1":
                        rise[index] = now
            else:
                for index in range(width):
                    if value[index] != old[index]:
                        toggles[index] += 1
                        if value[index] == "1":
                            rise[index] = now
                        else:
                            high[index] += now - rise[index]
            entry[0] = value

    if now is None:
        raise CheckError(f"{dump.name}: no value change")
    nets = {}
    for code, (value, toggles, high, rise) in state.items():
        if value is None:
            raise CheckError(f"{dump.name}: no value for {codes[code][0][0]}")
        for index in range(len(value)):
            level_high = high[index] + (close_ps - rise[index] if value[index] == "1" else 0)
            for bits in codes[code]:
                nets[bits[index]] = (toggles[index], level_high)
    if "clk" not in nets or abs(nets["clk"][0] - 2 * window["cycles"]) > 2:
        raise CheckError(f"{dump.name}: clk does not toggle twice in each of {window['cycles']} cycles")
    for lane in range(4):
        expected = 2 * length_ps / LANE_PERIOD_PS
        toggles = nets.get(f"rx_clk{lane}", (0, 0))[0]
        if abs(toggles - expected) > 0.01 * expected:
            raise CheckError(f"{dump.name}: rx_clk{lane} toggles {toggles} times, expected about {expected:.0f}")
    return nets, length_ps


def write_activity(nets, length_ps, path):
    seconds = length_ps * 1e-12
    with open(path, "w") as handle:
        for name, (toggles, high) in sorted(nets.items()):
            handle.write(f"{name} {toggles / seconds:.6e} {high / length_ps:.6f}\n")
    return sum(toggles for toggles, _ in nets.values()) / len(nets) / (length_ps / CORE_PERIOD_PS)


# POWER
POWER_LINE = re.compile(r"^POWER (\w+) (\S+)$", re.M)
POWER_KEYS = ["total_w", "groups_w", "internal_w", "switching_w", "leakage_w",
              "macro_w", "macro_internal_w", "macro_switching_w", "macro_leakage_w",
              "macros", "annotated", "unmatched", "kept", "clocked", "clamped", "lost", "behind_macro"]


def analyse(work, name, copies, parasitics, activity):
    clock_slew = "" if parasitics else str(SYNTH_CLOCK_SLEW_PS)
    environment = dict(os.environ,
                       POWER_CLOCK_SLEW=clock_slew,
                       POWER_COMMON=str(COMMON_TCL),
                       POWER_NETLISTS=" ".join(str(path) for path in copies.values()),
                       POWER_SDC=str(SDC),
                       POWER_SPEF=" ".join(parasitics),
                       POWER_ACTIVITY=str(activity),
                       POWER_OUT=str(work / f"{name}_power"))
    log = work / f"{name}_sta.log"
    output = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "power.tcl")],
                 log, STA_SECONDS, env=environment, cwd=ROOT)
    if re.search(r"^Error", output, re.M) or "POWER DONE" not in output:
        raise CheckError(f"sta did not finish the report, log {log}")
    figures = {key: float(value) for key, value in POWER_LINE.findall(output) if key in POWER_KEYS}
    missing = [key for key in POWER_KEYS if key not in figures]
    if missing:
        raise CheckError(f"missing report lines {', '.join(missing)}, log {log}")
    figures["levels"] = level_table(work / f"{name}_power.cells", figures)
    return figures


# LEVEL TABLE
# Every partition copy and the top's own cells, by group, with leakage
# apart from the dynamic power of each group.
def level_table(path, figures):
    if not path.is_file():
        raise CheckError(f"{path.name} was not written")
    levels = {copy: dict.fromkeys(GROUPS, 0.0) for copy in COPIES}
    counts = dict.fromkeys(COPIES, 0)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in ("clock", "sequential", "combinational", "sram"):
                raise CheckError(f"{path.name} line {number}: unparsed: {line.strip()[:100]}")
            name, group = fields[0], fields[1]
            try:
                internal, switching, leakage = (float(value) for value in fields[2:])
            except ValueError:
                raise CheckError(f"{path.name} line {number}: unparsed: {line.strip()[:100]}")
            head = name.split("/", 1)[0]
            copy = head if "/" in name and head in COPIES else "top"
            counts[copy] += 1
            level = levels[copy]
            if group == "sram":
                level["sram"] += internal + switching + leakage
            else:
                level[group] += internal + switching
                level["leakage"] += leakage
                level["cells"] += internal + switching + leakage
    empty = [copy for copy in COPIES if counts[copy] == 0]
    if empty:
        raise CheckError(f"{path.name}: no instance in {', '.join(empty)}")
    total = sum(level["cells"] + level["sram"] for level in levels.values())
    if abs(total - figures["groups_w"]) > 1e-3 * figures["groups_w"]:
        raise CheckError(f"{path.name} adds up to {total * 1e3:.3f} mW, the report's groups to "
                         f"{figures['groups_w'] * 1e3:.3f} mW")
    sram = sum(level["sram"] for level in levels.values())
    if abs(sram - figures["macro_w"]) > 1e-3 * figures["macro_w"]:
        raise CheckError(f"{path.name} holds {sram * 1e3:.3f} mW of SRAM, the macro sum {figures['macro_w'] * 1e3:.3f} mW")
    return levels


def window_run(binary, work, window, copies, parasitics):
    result = simulate(binary, work, window)
    nets, length_ps = read_vcd(result["dump"], result)
    activity = work / f"{window}.activity"
    result["mean_activity"] = write_activity(nets, length_ps, activity)
    result["nets"] = len(nets)
    started = time.monotonic()
    result.update(analyse(work, window, copies, parasitics, activity))
    result["sta_seconds"] = time.monotonic() - started
    return result


# REPORT
def standard_cells(figures):
    return sum(level["cells"] for level in figures["levels"].values())


def judge(windows):
    misses = []
    full = standard_cells(windows["full"])
    if windows["full"]["words"] == 0:
        misses.append("full: no output word in the window")
    for name, figures in windows.items():
        if figures["macros"] != SRAM_COUNT:
            misses.append(f"{name}: {int(figures['macros'])} SRAM instances, expected {SRAM_COUNT}")
        for key in ("unmatched", "lost", "clamped"):
            if figures[key]:
                misses.append(f"{name}: {int(figures[key])} {key} driver pins, list in {name}_power.{key}")
        if name in IDLE_WINDOWS:
            figures["ratio_pct"] = 100.0 * standard_cells(figures) / full
            if figures["ratio_pct"] > IDLE_LIMIT_PCT:
                misses.append(f"{name}: standard cells at {figures['ratio_pct']:.1f}% of full load, "
                              f"limit {IDLE_LIMIT_PCT:.0f}%")
    return misses


def report(windows, stage, case_name, misses):
    heading = f"idle power of otlrx at TT, stage {stage}"
    if case_name:
        heading += f", fault case {case_name}"
    out = [heading]
    if stage == "synth":
        out.append(f"estimate: synthesized netlists without clock tree or wires, {SYNTH_CLOCK_SLEW_PS} ps "
                   "on every clock pin")
    out.append("")
    out.append(f"{'window':<12} {'run':<12} {'from_ns':>10} {'to_ns':>10} {'cycles':>6} {'words':>6} "
               f"{'cells_mw':>9} {'sram_mw':>8} {'ratio':>7}")
    for name, figures in windows.items():
        ratio = f"{figures['ratio_pct']:.2f}%" if "ratio_pct" in figures else "-"
        out.append(f"{name:<12} {WINDOWS[name]:<12} {figures['from_ns']:>10.1f} {figures['to_ns']:>10.1f} "
                   f"{figures['cycles']:>6} {figures['words']:>6} "
                   f"{standard_cells(figures) * 1e3:>9.3f} {figures['macro_w'] * 1e3:>8.3f} {ratio:>7}")
    out.append("")
    out.append(f"{'window':<12} {'level':<8} " + " ".join(f"{group:>13}" for group in GROUPS) + "   (mW)")
    for name, figures in windows.items():
        for copy in COPIES:
            level = figures["levels"][copy]
            out.append(f"{name:<12} {copy:<8} " + " ".join(f"{level[group] * 1e3:>13.3f}" for group in GROUPS))
    out.append("")
    out.append(f"{'window':<12} {'nets':>7} {'annotated':>9} {'unmatched':>9} {'lost':>5} {'sram_fed':>8} "
               f"{'clock':>6} {'clamped':>7} {'mean_toggle':>11} {'sim_s':>6} {'sta_s':>6}")
    for name, figures in windows.items():
        out.append(f"{name:<12} {figures['nets']:>7} {int(figures['annotated']):>9} {int(figures['unmatched']):>9} "
                   f"{int(figures['lost']):>5} {int(figures['behind_macro']):>8} "
                   f"{int(figures['clocked']):>6} {int(figures['clamped']):>7} "
                   f"{figures['mean_activity']:>11.4f} {figures['sim_seconds']:>6.0f} {figures['sta_seconds']:>6.0f}")
    out.append("")
    figures_line = [f"stage={stage}"]
    for name, figures in windows.items():
        figures_line.append(f"{name}_cells_mw={standard_cells(figures) * 1e3:.3f}")
    for name in IDLE_WINDOWS:
        figures_line.append(f"{name}_pct={windows[name]['ratio_pct']:.2f}")
    figures_line.append(f"full_sram_mw={windows['full']['macro_w'] * 1e3:.3f}")
    out.append("FIGURES " + " ".join(figures_line))
    for miss in misses:
        out.append(f"miss {miss}")
    verdict = "FAIL" if misses else "PASS"
    suffix = ", an estimate without the clock tree" if stage == "synth" else ""
    out.append(f"POWER {verdict} stage {stage}: {len(misses)} misses{suffix}")
    return out


def unmeasured(stage, case_name, problems, verdict):
    heading = f"idle power of otlrx at TT, stage {stage}" + (f", fault case {case_name}" if case_name else "")
    names = [f"{name}_cells_mw" for name in WINDOWS] + [f"{name}_pct" for name in IDLE_WINDOWS] + ["full_sram_mw"]
    return ([heading, ""] + [f"error {problem}" for problem in problems]
            + ["FIGURES " + " ".join([f"stage={stage}"] + [f"{name}=none" for name in names]),
               f"POWER FAIL stage {stage}: {verdict}"])


def main():
    parser = argparse.ArgumentParser(description="Idle to full-load standard-cell power ratio at TT.")
    parser.add_argument("--stage", choices=sorted(STAGES), default="final",
                        help="final: routed netlists and SPEF (default); synth: synthesized netlists, no tree")
    parser.add_argument("--fault", type=Path,
                        help="case file under tests/cases; the faulted run must miss the windows it names")
    args = parser.parse_args()

    started = time.monotonic()
    case = json.loads(args.fault.read_text()) if args.fault else None
    case_name = args.fault.name if case else None
    work = BUILD / (args.stage + (f"_fault_{args.fault.stem}" if case else ""))
    work.mkdir(parents=True, exist_ok=True)
    (work / "summary.txt").unlink(missing_ok=True)
    (work / "levels.json").unlink(missing_ok=True)

    windows = {}
    try:
        for tool in ("verilator", "sta", "yosys"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        netlists, parasitics = inputs(args.stage)
        copies = copy_netlists(netlists, work, case)
        binary = build_simulation(work, copies)
    except CheckError as error:
        lines = unmeasured(args.stage, case_name, [str(error)], "no window was measured")
    else:
        # One simulation and one single-threaded sta session for each window.
        failed = []
        with ThreadPoolExecutor(max_workers=min(THREADS, len(WINDOWS))) as pool:
            jobs = {window: pool.submit(window_run, binary, work, window, copies, parasitics) for window in WINDOWS}
            for window, job in jobs.items():
                try:
                    windows[window] = job.result()
                except CheckError as error:
                    failed.append(f"{window}: {error}")
        if failed:
            lines = unmeasured(args.stage, case_name, failed, "a window could not be measured")
            windows = {}
        else:
            misses = judge(windows)
            lines = report(windows, args.stage, case_name, misses)

    lines.append(f"run time {time.monotonic() - started:.0f} s")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    (work / "summary.txt").write_text(text)
    if windows:
        levels = {name: {copy: {group: round(value * 1e3, 4) for group, value in level.items()}
                         for copy, level in figures["levels"].items()} for name, figures in windows.items()}
        (work / "levels.json").write_text(json.dumps(levels, indent=1) + "\n")
    if not case:
        (BUILD / "summary.txt").write_text(text)
        return 0 if windows and not misses else 1

    if not windows:
        print("power: the fault case could not be shown")
        return 1
    missing = [name for name in case["expect"] if not any(miss.startswith(f"{name}: standard cells") for miss in misses)]
    if missing:
        print(f"power: the fault was not caught in {', '.join(missing)}")
        return 1
    print(f"power: fault caught in {', '.join(case['expect'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
