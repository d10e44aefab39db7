#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HERE = Path(__file__).resolve().parent

LEVELS = ["otlrx", "otl_lane", "otl_xbar"]
STAGE_LOGS = ["4_cts", "5_route", "5_eco_func", "5_eco"]
ODB_SECONDS = 1200
MARK = "hold_buffers:"

CLASSES = {
    "serdes": "SerDes capture flops",
    "sram": "SRAM inputs",
    "stream_data": "crossbar stream_data inputs",
    "scan_si": "scan SI pins",
    "sync": "synchronizer first stages",
    "other_d": "other register D pins",
    "partition": "other partition pins",
    "other": "other pins and ports",
    "none": "no endpoint found",
}

INSERTED = re.compile(r"\[INFO RSZ-\d+\] Inserted (\d+) hold buffers\.")
NONE_NEEDED = re.compile(r"\[INFO RSZ-\d+\] No hold violations found\.")


class CheckError(Exception):
    pass


# FLOW COUNTS
# Every stage log that exists must end its hold repair with a count. A log
# written after the database belongs to a later run of the flow.
def counts_from_logs(folder, database):
    counts = {}
    for stage in STAGE_LOGS:
        log = folder / f"{stage}.log"
        if not log.is_file():
            continue
        if log.stat().st_mtime > database.stat().st_mtime:
            raise CheckError(f"{log} is newer than {database}, so it is from another run")
        text = log.read_text(errors="replace")
        inserted = [int(count) for count in INSERTED.findall(text)]
        if not inserted and not NONE_NEEDED.search(text):
            raise CheckError(f"{log} has no hold repair result")
        counts[stage] = sum(inserted)
    if not counts:
        raise CheckError(f"no stage log ({', '.join(s + '.log' for s in STAGE_LOGS)}) in {folder}; "
                         "give the flow's counts with --counts")
    return counts


def counts_from_file(path):
    record = json.loads(path.read_text())
    stages = record.get("stages") if isinstance(record, dict) else None
    if not isinstance(stages, dict) or not stages:
        raise CheckError(f"{path}: expected an object with a non-empty 'stages' table")
    for stage, count in stages.items():
        if stage not in STAGE_LOGS or not isinstance(count, int) or count < 0:
            raise CheckError(f"{path}: bad stage count {stage}={count!r}")
    return stages


# DATABASE READER
def read_database(path):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise CheckError("openroad is not installed")
    env = dict(os.environ, HOLD_DATABASE=str(path), OMP_NUM_THREADS="4")
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = [openroad, "-no_init", "-no_splash", "-threads", "4", "-exit", str(HERE / "hold_buffers.tcl")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=ODB_SECONDS, env=env, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad timed out after {ODB_SECONDS} s on {path}")

    record = {"level": None, "buffers": [], "count": None, "skipped": [], "unlinked": [], "sequential": 0}
    ended = False
    for line in result.stdout.splitlines():
        if not line.startswith(MARK):
            continue
        fields = line.split()
        kind = fields[1] if len(fields) > 1 else ""
        if kind == "level" and len(fields) == 3:
            record["level"] = fields[2]
        elif kind == "sequential_masters" and len(fields) == 3:
            record["sequential"] = int(fields[2])
        elif kind == "unlinked" and len(fields) == 3:
            record["unlinked"].append(fields[2])
        elif kind == "not_buffer" and len(fields) == 4:
            record["skipped"].append((fields[2], fields[3]))
        elif kind == "buffer" and len(fields) == 9 and fields[4] in CLASSES:
            record["buffers"].append({"name": fields[2], "master": fields[3], "class": fields[4],
                                      "stage": int(fields[5]), "endpoint": fields[6],
                                      "distance": float(fields[7]), "classes": fields[8].split(",")})
        elif kind == "buffers" and len(fields) == 3:
            record["count"] = int(fields[2])
        elif fields[1:] == ["end"]:
            ended = True
        else:
            raise CheckError(f"unparsed line from the database reader: {line}")
    if result.returncode != 0 or not ended:
        raise CheckError(f"openroad could not read {path} (exit {result.returncode}):\n"
                         + "\n".join((result.stdout + result.stderr).splitlines()[-10:]))
    if record["count"] != len(record["buffers"]):
        raise CheckError(f"the reader counted {record['count']} hold buffers but listed {len(record['buffers'])}")
    return record


def endpoint_group(endpoint):
    name = endpoint.replace("\\", "")
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"\$_[A-Z0-9_]+_(/\w+)$", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed level, by the class of endpoint they serve.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--database", type=Path, help="routed database, build/LEVEL/6_final.odb by default")
    parser.add_argument("--counts", type=Path,
                        help="the flow's hold buffer counts by stage (JSON), when its logs are not beside the database")
    parser.add_argument("--groups", type=int, default=3, help="endpoint groups listed per class")
    args = parser.parse_args()
    database = args.database or ROOT / "build" / args.level / "6_final.odb"

    # READ
    try:
        if not database.is_file():
            raise CheckError(f"{database} does not exist")
        if args.counts:
            flow = counts_from_file(args.counts)
            source = str(args.counts)
        else:
            flow = counts_from_logs(database.parent, database)
            source = f"stage logs in {database.parent}"
        record = read_database(database.resolve())
    except (CheckError, OSError, ValueError) as error:
        print(f"hold_buffers: {error}")
        print("HOLD BUFFERS FAIL: the level could not be read")
        return 1

    misses = []
    if record["level"] != args.level:
        misses.append(f"{database} holds {record['level']}, not {args.level}")
    if record["sequential"] == 0:
        misses.append("no master is sequential, so the Liberty was not read")
    for master in record["unlinked"]:
        misses.append(f"{master} has no Liberty cell")

    # TABLE
    buffers = record["buffers"]
    by_class = defaultdict(list)
    for buffer in buffers:
        by_class[buffer["class"]].append(buffer)
    total = len(buffers)
    flow_total = sum(flow.values())

    print(f"level {args.level}, database {database}")
    print("flow: " + ", ".join(f"{stage} {count}" for stage, count in flow.items())
          + f", {flow_total} in all ({source})")
    print(f"\n{'class':<30}{'buffers':>8}{'share':>8}{'direct':>8}{'endpoints':>11}")
    for key, label in CLASSES.items():
        members = by_class.get(key, [])
        if key in ("partition", "none") and not members:
            continue
        share = len(members) / total if total else 0.0
        direct = sum(1 for buffer in members if buffer["stage"] == 0)
        endpoints = len({buffer["endpoint"] for buffer in members})
        print(f"{label:<30}{len(members):>8}{share:>8.1%}{direct:>8}{endpoints:>11}")
    print(f"{'total':<30}{total:>8}")

    mixed = [buffer for buffer in buffers if len(buffer["classes"]) > 1]
    print(f"\n{len(mixed)} buffers reach endpoints of more than one class at their nearest stage, "
          "and are counted under the endpoint closest to their output pin")
    masters = Counter(buffer["master"] for buffer in buffers)
    print("masters: " + (", ".join(f"{name} {count}" for name, count in masters.most_common()) or "none"))
    if record["skipped"]:
        print(f"{len(record['skipped'])} instances named hold* are not buffers, for example "
              f"{record['skipped'][0][0]} ({record['skipped'][0][1]})")

    # ENDPOINT GROUPS
    if args.groups > 0 and buffers:
        print(f"\n{'class':<30}{'buffers':>8}  endpoint group")
        for key, label in CLASSES.items():
            groups = Counter(endpoint_group(buffer["endpoint"]) for buffer in by_class.get(key, []))
            for group, count in groups.most_common(args.groups):
                print(f"{label:<30}{count:>8}  {group}")

    # VERDICT
    if by_class.get("none"):
        misses.append(f"{len(by_class['none'])} hold buffers reach no endpoint, "
                      f"for example {by_class['none'][0]['name']}")
    if total == 0 and flow_total > 0:
        misses.append(f"no hold buffer in {database}, but the flow inserted {flow_total}")
    if total > flow_total:
        misses.append(f"{total} hold buffers in {database}, more than the {flow_total} the flow inserted")
    elif 0 < total < flow_total:
        print(f"\n{flow_total - total} of the buffers the flow inserted are no longer in the database")

    for text in misses:
        print(f"hold_buffers: {text}")
    if misses:
        print(f"HOLD BUFFERS FAIL: {len(misses)} misses")
        return 1
    print(f"HOLD BUFFERS PASS: {total} hold buffers classified, the flow inserted {flow_total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
