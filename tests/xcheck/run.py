#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "owncheck" / "xcheck"

CASES = ["reset", "idle"]
BUILD_SECONDS = 300
RUN_SECONDS = 300

BENCH_FILES = ["rtl/macros/fakeregfile_64x64.sv", "tests/xcheck/icg_model.sv", "tests/xcheck/xcheck_tb.sv"]


def run(command, seconds, log):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {seconds} s: {' '.join(map(str, command))}\n")
        return None, f"timed out after {seconds} s"
    except FileNotFoundError as error:
        log.write_text(f"{error}\n")
        return None, str(error)
    log.write_text(result.stdout + result.stderr)
    return result, None


def tail(log, lines=20):
    for line in log.read_text().splitlines()[-lines:]:
        print(f"  {line}")


# SOURCES
# A fault patch is applied to a copy of the RTL, never to the checkout.
def sources(work, fault):
    files = json.loads((ROOT / "design.json").read_text())["files"] + BENCH_FILES
    if fault is None:
        return [ROOT / name for name in files]

    copy = work / "tree"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    result = subprocess.run(["patch", "-p1", "-s", "-d", str(copy), "-i", str(fault.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"xcheck: {fault} does not apply to the RTL:\n{result.stdout}{result.stderr}")
    return [copy / name if name.startswith("rtl/") else ROOT / name for name in files]


# BUILD
def build(work, files):
    image = work / "xcheck.vvp"
    image.unlink(missing_ok=True)
    log = work / "build.log"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "xcheck_tb", "-o", str(image)]
    result, problem = run(command + [str(name) for name in files], BUILD_SECONDS, log)
    if problem or result.returncode != 0 or not image.exists():
        print(f"xcheck: build failed ({problem or f'exit {result.returncode}'}), log {log}")
        tail(log)
        return None
    return image


# RUN
# The bench ends every case with one XCHECK line. No line, or a line that
# disagrees with the exit code, counts as a failure. The findings are the
# broken rules without their counts, so that two runs can be compared.
def simulate(work, image, case):
    log = work / f"{case}.log"
    result, problem = run(["vvp", "-n", str(image), f"+case={case}"], RUN_SECONDS, log)
    if problem:
        print(f"xcheck: case {case} did not finish ({problem})")
        return None
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    findings = set()
    for line in lines:
        if line.startswith("xcheck:"):
            print(line)
            rule = re.match(r"xcheck: (?:cycle \d+ after reset: )?(.*?)(?: on \d+ cycles, first at .*)?$", line)
            findings.add(rule.group(1))
    if len(verdicts) != 1:
        print(f"xcheck: case {case} gave {len(verdicts)} verdict lines (exit {result.returncode}), log {log}")
        tail(log)
        return None
    print(verdicts[0])
    passed = verdicts[0].startswith(f"XCHECK PASS case={case}:")
    if passed != (result.returncode == 0) or passed == bool(findings):
        print(f"xcheck: case {case} exit code {result.returncode} disagrees with its verdict")
        return None
    return findings


def check(name, fault, cases):
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    image = build(work, sources(work, fault))
    if image is None:
        return None
    return {case: simulate(work, image, case) for case in cases}


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of otlrx.")
    parser.add_argument("--case", choices=CASES + ["all"], default="all")
    parser.add_argument("--fault", type=Path,
                        help="patch for a copy of the RTL that must make the check fail")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp", "patch"):
        if shutil.which(tool) is None:
            sys.exit(f"xcheck: {tool} is not installed")

    cases = CASES if args.case == "all" else [args.case]
    design = check("design", None, cases)
    if args.fault is None:
        return 0 if design and all(findings == set() for findings in design.values()) else 1

    # A fault is caught when the faulted copy runs to a verdict in every case
    # and breaks a rule that the design itself keeps in at least one of them.
    print(f"xcheck: with fault {args.fault.name}")
    faulted = check(args.fault.stem, args.fault, cases)
    if not design or not faulted or None in design.values() or None in faulted.values():
        print(f"xcheck: fault {args.fault.name} not judged, a run did not finish")
        return 1
    new = {case: faulted[case] - design[case] for case in cases}
    if any(new.values()):
        for case in cases:
            for rule in sorted(new[case]):
                print(f"xcheck: fault {args.fault.name} caught in case {case}: {rule}")
        return 0
    print(f"xcheck: fault {args.fault.name} not caught")
    return 1


if __name__ == "__main__":
    sys.exit(main())
