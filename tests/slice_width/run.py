#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "owncheck" / "slice_width"

# Sign-off runs the bench at the package's width. These are the other ends
# of the accepted range: three slices with 16 pad bits, and four slices
# with 32 pad bits.
WIDTHS = [48, 40]
THREADS = 4
PARALLEL_COPIES = 2
BUILD_SECONDS = 1200
RUN_SECONDS = 300

MODELS = ["rtl/macros/fakeregfile_64x64.sv", "tests/xcheck/icg_model.sv"]
WIDTH_LINE = re.compile(r"^(\s*localparam int SLICE_WIDTH\s*=\s*)(\d+)(\s*;)", re.M)
PROBLEM_LINE = re.compile(r"^(BENCH FAIL.*|%Error.*|%Fatal.*|.*Assertion failed.*)$", re.M)


class CheckError(Exception):
    pass


def run(command, log, seconds, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        try:
            process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None
    return process.returncode


# SOURCES
# The width is set, and a fault applied, in a copy of the RTL, never in the checkout.
def sources(work, width, fault):
    design = json.loads((ROOT / "design.json").read_text())
    copy = work / "tree"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")

    package = copy / "rtl" / "otl_pkg.sv"
    text, count = WIDTH_LINE.subn(rf"\g<1>{width}\g<3>", package.read_text())
    if count != 1:
        raise CheckError(f"rtl/otl_pkg.sv holds {count} SLICE_WIDTH lines, expected one")
    package.write_text(text)

    if fault is not None:
        result = subprocess.run(["patch", "-p1", "-s", "-d", str(copy), "-i", str(fault.resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"{fault} does not apply to the RTL:\n{result.stdout}{result.stderr}")

    files = [copy / name for name in MODELS[:1]] + [ROOT / name for name in MODELS[1:]]
    files += [copy / name if name.startswith("rtl/") else ROOT / name for name in design["files"]]
    files += [ROOT / name for name in design["bench"]["files"]]
    return files


# BUILD
# A binary is kept while its sources and command line stay the same.
def build(work, files, top):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top, "-o", "bench",
               "-j", str(THREADS), "--Mdir", str(work / "obj")] + [str(path) for path in files]
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        digest.update(path.read_bytes())
    stamp = work / "build.hash"
    binary = work / "obj" / "bench"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary

    stamp.unlink(missing_ok=True)
    binary.unlink(missing_ok=True)
    log = work / "build.log"
    code = run(command, log, BUILD_SECONDS)
    if code is None:
        raise CheckError(f"verilator timed out after {BUILD_SECONDS} s, log {log}")
    if code != 0 or not binary.is_file():
        lines = [line for line in log.read_text().splitlines() if line.startswith("%Error")]
        raise CheckError(f"verilator failed with exit {code}, log {log}\n  " + "\n  ".join(lines[:5]))
    stamp.write_text(digest.hexdigest())
    return binary


# RUNS
# A run passes as sign-off's bench does: BENCH PASS as its last bench line,
# and no BENCH FAIL, error or failed assertion. A time-out fails.
def simulate(binary, work, index, plusargs, period_ns):
    log = work / f"run{index:02d}.log"
    code = run([str(binary)] + plusargs.split() + [f"+period_ns={period_ns}"], log, RUN_SECONDS)
    if code is None:
        return f"timed out after {RUN_SECONDS} s"
    text = log.read_text()
    problem = PROBLEM_LINE.search(text)
    if problem:
        return problem.group(1).strip()
    bench_lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if code != 0:
        return f"exit {code}"
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS line"
    return None


def check(name, width, fault):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    if not bench["plusargs"]:
        raise CheckError("design.json names no bench run")
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)

    started = time.monotonic()
    binary = build(work, sources(work, width, fault), bench["top"])
    built = time.monotonic() - started
    with ThreadPoolExecutor(THREADS) as pool:
        jobs = [pool.submit(simulate, binary, work, index, plusargs, period_ns)
                for index, plusargs in enumerate(bench["plusargs"])]
        verdicts = {plusargs: job.result() for plusargs, job in zip(bench["plusargs"], jobs)}
    return verdicts, (built, time.monotonic() - started - built, work)


def report(width, fault, verdicts, times):
    built, simulated, work = times
    print(f"slice width {width}{f' with fault {fault.name}' if fault else ''}: "
          f"built in {built:.0f} s, runs in {simulated:.0f} s, logs in {work.relative_to(ROOT)}")
    for plusargs, problem in verdicts.items():
        print(f"  {'FAIL' if problem else 'pass'}  {plusargs}{f'  {problem}' if problem else ''}")


def main():
    parser = argparse.ArgumentParser(description="The otlrx bench at other accepted slice widths.")
    parser.add_argument("--width", type=int, action="append",
                        help=f"SLICE_WIDTH for the copy of the RTL (default {' and '.join(map(str, WIDTHS))})")
    parser.add_argument("--fault", type=Path,
                        help="patch for a copy of the RTL that must make a run fail that passes without it")
    args = parser.parse_args()

    for tool in ("verilator", "patch"):
        if shutil.which(tool) is None:
            print(f"slice width: {tool} is not installed")
            return 1

    widths = args.width or WIDTHS
    copies = [(width, None) for width in widths]
    if args.fault is not None:
        copies += [(width, args.fault) for width in widths]
    try:
        with ThreadPoolExecutor(PARALLEL_COPIES) as pool:
            jobs = [pool.submit(check, f"w{width}" + (f"_{fault.stem}" if fault else ""), width, fault)
                    for width, fault in copies]
            results = {copy: job.result() for copy, job in zip(copies, jobs)}
    except CheckError as error:
        print(f"slice width: {error}")
        return 1
    for (width, fault), (runs, times) in results.items():
        report(width, fault, runs, times)
    verdicts = {copy: runs for copy, (runs, _) in results.items()}

    designs = {width: verdicts[(width, None)] for width in widths}
    if args.fault is None:
        failed = [width for width in widths if any(designs[width].values())]
        print(f"slice width: {'FAIL at ' + ', '.join(map(str, failed)) if failed else 'PASS'}")
        return 1 if failed else 0

    # A fault is caught when a run that passes on the design fails with it.
    caught = []
    for width in widths:
        faulted = verdicts[(width, args.fault)]
        caught += [f"{plusargs} at width {width}" for plusargs in faulted
                   if faulted[plusargs] and not designs[width][plusargs]]
    for run in caught:
        print(f"slice width: fault {args.fault.name} caught by {run}")
    if not caught:
        print(f"slice width: fault {args.fault.name} not caught")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
