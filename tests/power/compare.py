#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SIGNOFF = ROOT / "build" / "signoff"
CHECK = ROOT / "build" / "owncheck" / "power" / "final" / "levels.json"
CHECK_NETLISTS = CHECK.parent / "netlists"

# Each row of the check and the sign-off level that it is compared with.
ROWS = [("u_lane0", "otl_lane"), ("u_lane1", "otl_lane"), ("u_lane2", "otl_lane"), ("u_lane3", "otl_lane"),
        ("u_xbar", "otl_xbar"), ("top", "otlrx")]
GROUPS = ["clock", "sequential", "combinational", "leakage", "cells"]
KIT_CELL = "_ASAP7_75t_"
TOLERANCE_MW = 0.005


class CompareError(Exception):
    pass


def read_json(path):
    if not path.is_file():
        raise CompareError(f"{path.relative_to(ROOT)} does not exist")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CompareError(f"{path.relative_to(ROOT)}: {error}")


# SIGN-OFF
# The power step lists the sequential and clock cells of its level in its
# clock session and the power of every instance in its table. Leakage is
# taken out of each group, and whatever is not a kit cell is a macro.
def signoff_level(level):
    folder = SIGNOFF / level / "power"
    figures = read_json(SIGNOFF / level / "report.json").get("figures")
    if not isinstance(figures, dict):
        raise CompareError(f"{level}: report.json has no figures")
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                 "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise CompareError(f"{level}: report.json has no {name}")

    members = {"sequential": set(), "clock": set()}
    clocks = folder / "clocks.log"
    if not clocks.is_file():
        raise CompareError(f"{clocks.relative_to(ROOT)} does not exist")
    for line in clocks.read_text().splitlines():
        if line.startswith("GROUP "):
            fields = line.split(None, 2)
            if len(fields) != 3 or fields[1] not in members:
                raise CompareError(f"{clocks.relative_to(ROOT)}: unparsed line: {line[:100]}")
            members[fields[1]].add(fields[2].strip())
    if not members["sequential"] or not members["clock"]:
        raise CompareError(f"{clocks.relative_to(ROOT)}: no sequential or clock group")

    table = folder / "instances.tsv"
    if not table.is_file():
        raise CompareError(f"{table.relative_to(ROOT)} does not exist")
    sums = dict.fromkeys(GROUPS, 0.0)
    with_leakage = dict.fromkeys(["clock", "sequential", "combinational"], 0.0)
    macros = {}
    with open(table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for number, row in enumerate(reader, 2):
            try:
                internal, switching, leakage = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
                name, cell = row["instance"], row["cell"]
            except (KeyError, TypeError, ValueError):
                raise CompareError(f"{table.relative_to(ROOT)} line {number}: unparsed")
            if KIT_CELL not in cell:
                macros[cell] = macros.get(cell, 0.0) + internal + switching + leakage
                continue
            group = "clock" if name in members["clock"] else "sequential" if name in members["sequential"] else "combinational"
            sums[group] += internal + switching
            sums["leakage"] += leakage
            with_leakage[group] += internal + switching + leakage
    sums["cells"] = sum(with_leakage.values())

    for group, value in with_leakage.items():
        if abs(value - figures[f"{group}_power_mw"]) > TOLERANCE_MW:
            raise CompareError(f"{level}: {group} adds up to {value:.3f} mW, report.json gives "
                               f"{figures[f'{group}_power_mw']:.3f} mW")
    liberty = sum(macros.values())
    if abs(sums["cells"] + figures["macro_power_mw"] - figures["power_mw"]) > TOLERANCE_MW:
        raise CompareError(f"{level}: the groups and macros do not add up to {figures['power_mw']:.3f} mW")
    return {"groups": sums, "macro_liberty": liberty, "macro_added": figures["macro_power_mw"] - liberty,
            "total": figures["power_mw"], "workload_ns": figures["workload_ns"]}


# Both sides must have read the same netlist of every level, because a
# level rebuilt between the runs makes the comparison meaningless.
def same_netlists():
    for level in ("otl_lane", "otl_xbar", "otlrx"):
        ours = CHECK_NETLISTS / f"{level}.v"
        theirs = SIGNOFF / level / "layout" / "final.v"
        for path in (ours, theirs):
            if not path.is_file():
                raise CompareError(f"{path.relative_to(ROOT)} does not exist")
        if ours.read_bytes() != theirs.read_bytes():
            raise CompareError(f"{level}: the check and sign-off read different netlists "
                               f"({ours.relative_to(ROOT)}, {theirs.relative_to(ROOT)})")


# REPORT
def main():
    argparse.ArgumentParser(description="Full-load power of the idle power check against sign-off's, "
                                        "by level and group.").parse_args()
    try:
        check = read_json(CHECK)
        same_netlists()
        if "full" not in check:
            raise CompareError(f"{CHECK.relative_to(ROOT)} has no full window")
        full = check["full"]
        signoff = {level: signoff_level(level) for level in ("otl_lane", "otl_xbar", "otlrx")}
        for copy, _ in ROWS:
            if copy not in full or any(not isinstance(full[copy].get(group), (int, float)) for group in GROUPS + ["sram"]):
                raise CompareError(f"{CHECK.relative_to(ROOT)}: no full figures for {copy}")
        partitions = 4 * signoff["otl_lane"]["total"] + signoff["otl_xbar"]["total"]
        if abs(signoff["otlrx"]["macro_added"] - partitions) > TOLERANCE_MW:
            raise CompareError(f"otlrx: its macros come to {signoff['otlrx']['macro_added']:.3f} mW, "
                               f"not four lanes and the crossbar ({partitions:.3f} mW)")
    except CompareError as error:
        print(f"compare: {error}")
        print("COMPARE FAIL")
        return 1

    print("full-load power at TT, sign-off against the idle power check (mW)")
    print(f"sign-off: whole run test=workload, {signoff['otl_lane']['workload_ns'] / 1000:.1f} us, "
          "each level alone; check: window full, one session of the whole port")
    print()
    print(f"{'row':<8} {'level':<9} {'group':<14} {'signoff':>9} {'check':>9} {'difference':>10}")
    totals = {"signoff": dict.fromkeys(GROUPS, 0.0), "check": dict.fromkeys(GROUPS, 0.0)}
    for copy, level in ROWS:
        for group in GROUPS:
            ours = full[copy][group]
            theirs = signoff[level]["groups"][group]
            totals["signoff"][group] += theirs
            totals["check"][group] += ours
            print(f"{copy:<8} {level:<9} {group:<14} {theirs:>9.3f} {ours:>9.3f} {ours - theirs:>+10.3f}")
    for group in GROUPS:
        theirs, ours = totals["signoff"][group], totals["check"][group]
        print(f"{'port':<8} {'all':<9} {group:<14} {theirs:>9.3f} {ours:>9.3f} {ours - theirs:>+10.3f}")
    print()

    lane = signoff["otl_lane"]
    check_sram = sum(full[copy]["sram"] for copy, _ in ROWS)
    print(f"{'SRAM':<8} {'otl_lane':<9} {'liberty':<14} {lane['macro_liberty']:>9.3f} {full['u_lane0']['sram']:>9.3f}")
    print(f"{'SRAM':<8} {'otl_lane':<9} {'added':<14} {lane['macro_added']:>9.3f} {0.0:>9.3f}")
    print(f"{'SRAM':<8} {'port':<9} {'all':<14} {4 * (lane['macro_liberty'] + lane['macro_added']):>9.3f} "
          f"{check_sram:>9.3f}")
    print()
    print(f"COMPARE signoff_cells_mw={totals['signoff']['cells']:.3f} check_cells_mw={totals['check']['cells']:.3f} "
          f"signoff_lane_mw={lane['total']:.3f} signoff_lane_sram_mw={lane['macro_liberty'] + lane['macro_added']:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
