#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 0.35
FLAVOURS = ["L", "R", "SL", "SRAM"]
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")

# Taps, fillers and decaps carry no logic. Leaving them out can only raise
# the SLVT share, because the flow places them in LVT and RVT.
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

ODB_SECONDS = 600
MARK = "vt_share:"


# DATABASE READER
# Runs inside openroad -python, which has the odb module, and prints one
# line a master for the main script to read.
def dump_database(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    counts = Counter(inst.getMaster().getName() for inst in block.getInsts())
    print(f"{MARK} module {block.getName()}")
    for master, count in sorted(counts.items()):
        print(f"{MARK} instances {master} {count}")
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

    modules = {}
    current = None
    ended = False
    for line in result.stdout.splitlines():
        if not line.startswith(MARK):
            continue
        fields = line.split()
        if fields[1:2] == ["module"] and len(fields) == 3:
            current = modules.setdefault(fields[2], Counter())
        elif fields[1:2] == ["instances"] and len(fields) == 4 and current is not None:
            current[fields[2]] += int(fields[3])
        elif fields[1:] == ["end"]:
            ended = True
        else:
            raise RuntimeError(f"unparsed line from the database reader: {line}")
    if result.returncode != 0 or not ended:
        raise RuntimeError(f"openroad could not read {path} (exit {result.returncode}):\n"
                           + "\n".join((result.stdout + result.stderr).splitlines()[-10:]))
    return modules


# NETLIST READER
# Structural Verilog as Yosys or OpenROAD writes it: every cell instance
# starts a line with its master and instance name.
NOT_INSTANCE = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                "supply0", "supply1", "tri", "parameter", "localparam", "specify", "endspecify"}
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_netlist(path):
    modules = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("//")[0]
        match = MODULE.match(line)
        if match:
            current = modules.setdefault(match.group(1), Counter())
            continue
        if line.strip() == "endmodule":
            current = None
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in NOT_INSTANCE:
            if current is None:
                raise RuntimeError(f"{path}:{number}: instance outside a module")
            current[match.group(1)] += 1
    return modules


# COUNTS
def own_counts(instances):
    flavours = Counter()
    macros = Counter()
    for master, count in instances.items():
        match = KIT_CELL.search(master)
        if match is None:
            macros[master] += count
        elif not PHYSICAL_CELL.match(master):
            flavours[match.group(1)] += count
    return flavours, macros


def assembled_counts(name, modules, seen=()):
    if name in seen:
        raise RuntimeError(f"module {name} instantiates itself")
    flavours, macros = own_counts(modules[name])
    missing = Counter()
    for master, count in list(macros.items()):
        if master in modules:
            inner, inner_missing = assembled_counts(master, modules, seen + (name,))
            for flavour, cells in inner.items():
                flavours[flavour] += count * cells
            for other, cells in inner_missing.items():
                missing[other] += count * cells
        else:
            missing[master] += count
    return flavours, missing


def share_row(label, flavours):
    total = sum(flavours.values())
    share = flavours["SL"] / total if total else 0.0
    columns = "".join(f"{flavours[flavour]:>9}" for flavour in FLAVOURS)
    return f"{label:<22}{total:>9}{columns}{share:>10.1%}", total, share


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells, against the specification's cap.")
    parser.add_argument("inputs", nargs="+", type=Path, help="placed database (.odb) or netlist (.v)")
    parser.add_argument("--dump", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump_database(str(args.inputs[0]))
        return 0

    # READ
    modules = {}
    try:
        for path in args.inputs:
            if not path.is_file():
                raise RuntimeError(f"{path} does not exist")
            if path.suffix == ".odb":
                found = read_database(path)
            elif path.suffix in (".v", ".sv"):
                found = read_netlist(path)
            else:
                raise RuntimeError(f"{path}: expected a .odb database or a .v netlist")
            if not found:
                raise RuntimeError(f"{path} holds no module")
            modules.update(found)
    except (RuntimeError, OSError, ValueError) as error:
        print(f"vt_share: {error}")
        print("VT SHARE FAIL: inputs could not be read")
        return 1

    # EACH MODULE ON ITS OWN
    header = f"{'module':<22}{'cells':>9}" + "".join(f"{FLAVOUR_NAMES[f]:>9}" for f in FLAVOURS) + f"{'SLVT':>10}"
    print(header)
    misses = []
    for name, instances in modules.items():
        flavours, macros = own_counts(instances)
        row, total, share = share_row(name, flavours)
        print(row)
        if total == 0:
            misses.append(f"{name} has no standard cells")
        elif share > SLVT_LIMIT:
            misses.append(f"{name}: SLVT is {share:.1%} of its own cells")
        for master, count in sorted(macros.items()):
            print(f"  {master} x {count}")

    # ASSEMBLED
    # Modules that no other input instantiates are tops. A partition given
    # as an input is counted once for every instance of it.
    instantiated = {master for instances in modules.values() for master in instances}
    for name in (name for name in modules if name not in instantiated):
        flavours, missing = assembled_counts(name, modules)
        if not missing and sum(flavours.values()) == sum(own_counts(modules[name])[0].values()):
            continue
        row, total, share = share_row(f"{name} assembled", flavours)
        print(row)
        if share > SLVT_LIMIT:
            misses.append(f"{name} assembled: SLVT is {share:.1%} of all cells")
        for master, count in sorted(missing.items()):
            print(f"  {master} x {count} not counted (macro, or a partition not given)")

    for text in misses:
        print(f"vt_share: {text}")
    if misses:
        print(f"VT SHARE FAIL: {len(misses)} misses against the cap of {SLVT_LIMIT:.0%} SLVT")
        return 1
    print(f"VT SHARE PASS: SLVT within {SLVT_LIMIT:.0%} of standard cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
