#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

MAX_CHANNEL_UM = 12.0
PARTITION_MASTERS = ("otl_lane", "otl_xbar")
ODB_SECONDS = 600
MARK = "channels:"


# DATABASE READER
# Runs inside openroad -python and prints every instance of class BLOCK with
# its box in microns.
def dump_database(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    print(f"{MARK} level {block.getName()}")
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        corners = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        print(f"{MARK} block {inst.getName()} {master.getName()} {inst.getPlacementStatus()} "
              + " ".join(f"{value / units:.4f}" for value in corners))
    print(f"{MARK} end")


def read_database(path):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise RuntimeError("openroad is not installed")
    command = [openroad, "-python", "-exit", "-no_splash", __file__, "--dump", str(path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=ODB_SECONDS)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"openroad timed out after {ODB_SECONDS} s on {path}")

    record = {"level": None, "blocks": []}
    ended = False
    for line in result.stdout.splitlines():
        if not line.startswith(MARK):
            continue
        fields = line.split()
        if fields[1] == "level" and len(fields) == 3:
            record["level"] = fields[2]
        elif fields[1] == "block" and len(fields) == 9:
            record["blocks"].append({"name": fields[2], "master": fields[3], "status": fields[4],
                                     "box": [float(value) for value in fields[5:9]]})
        elif fields[1:] == ["end"]:
            ended = True
        else:
            raise RuntimeError(f"unparsed line from the database reader: {line}")
    if result.returncode != 0 or not ended:
        raise RuntimeError(f"openroad could not read {path} (exit {result.returncode}):\n"
                           + "\n".join((result.stdout + result.stderr).splitlines()[-10:]))
    return record


# CHANNELS
# Two partitions are neighbours when their facing edges overlap and no other
# partition lies in the space between them. That space is a plain channel.
def channels(partitions):
    found = []
    for first in partitions:
        for second in partitions:
            if first is second:
                continue
            ax0, ay0, ax1, ay1 = first["box"]
            bx0, by0, bx1, by1 = second["box"]
            candidates = [
                ("east", bx0 - ax1, (ax1, max(ay0, by0), bx0, min(ay1, by1)), min(ay1, by1) - max(ay0, by0)),
                ("north", by0 - ay1, (max(ax0, bx0), ay1, min(ax1, bx1), by0), min(ax1, bx1) - max(ax0, bx0)),
            ]
            for side, width, space, overlap in candidates:
                if overlap <= 0 or width < 0:
                    continue
                blocked = any(other is not first and other is not second and intersects(other["box"], space)
                              for other in partitions)
                if not blocked:
                    found.append({"from": first["name"], "to": second["name"], "side": side,
                                  "width": width, "overlap": overlap})
    return found


def intersects(box, space):
    x0, y0, x1, y1 = space
    return box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0


def main():
    parser = argparse.ArgumentParser(description="Plain channels between the partitions of the top level.")
    parser.add_argument("input", type=Path, nargs="?", default=ROOT / "build" / "otlrx" / "3_place.odb",
                        help="placed top database (.odb), or a record of partition boxes (.json)")
    parser.add_argument("--dump", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump_database(str(args.input))
        return 0

    misses = []
    try:
        if not args.input.is_file():
            raise RuntimeError(f"{args.input} does not exist")
        if args.input.suffix == ".odb":
            record = read_database(args.input)
        elif args.input.suffix == ".json":
            record = json.loads(args.input.read_text())
        else:
            raise RuntimeError(f"{args.input}: expected a .odb database or a .json record")
        partitions = [block for block in record["blocks"] if block["master"] in PARTITION_MASTERS]
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        print(f"channels: {error}")
        print("CHANNELS FAIL: the top level could not be read")
        return 1

    # PARTITIONS
    print(f"{'partition':<10}{'master':<10}{'x0':>9}{'y0':>9}{'x1':>9}{'y1':>9}")
    for block in partitions:
        print(f"{block['name']:<10}{block['master']:<10}" + "".join(f"{value:>9.3f}" for value in block["box"]))
        if block.get("status", "PLACED") not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            misses.append(f"{block['name']} is not placed ({block['status']})")
    if len(partitions) < 2:
        misses.append(f"{len(partitions)} partitions found, so no channel can be measured")

    # WIDTHS
    found = channels(partitions)
    print(f"\n{'channel':<22}{'side':<7}{'width um':>10}{'length um':>11}")
    for channel in sorted(found, key=lambda item: (item["from"], item["side"])):
        print(f"{channel['from'] + ' to ' + channel['to']:<22}{channel['side']:<7}"
              f"{channel['width']:>10.3f}{channel['overlap']:>11.3f}")
        if channel["width"] > MAX_CHANNEL_UM:
            misses.append(f"channel from {channel['from']} to {channel['to']} is {channel['width']:.3f} um wide")
    if len(partitions) >= 2 and not found:
        misses.append("no two partitions face each other")

    # UTILIZATION
    # Each partition type reports its own, from the record its place stage wrote.
    print(f"\n{'partition type':<16}{'start':>8}{'placed':>8}")
    for master in sorted({block["master"] for block in partitions}):
        path = ROOT / "build" / master / "3_place.json"
        try:
            placement = json.loads(path.read_text())
            print(f"{master:<16}{placement['start_utilization']:>8.1%}{placement['utilization']:>8.1%}")
        except (OSError, ValueError, KeyError, TypeError) as error:
            misses.append(f"no utilization for {master} in {path} ({type(error).__name__}: {error})")

    for text in misses:
        print(f"channels: {text}")
    if misses:
        print(f"CHANNELS FAIL: {len(misses)} misses, the limit is {MAX_CHANNEL_UM} um")
        return 1
    print(f"CHANNELS PASS: {len(found)} channels, none wider than {MAX_CHANNEL_UM} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
