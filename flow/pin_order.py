#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

SIDES = ["north", "east", "south", "west", "area"]
SUPPLY_USES = {"POWER", "GROUND"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}

# Point (x, y) of a shape in pin coordinates, turned by the DEF orientation.
# A flipped orientation mirrors the turned shape about the y axis.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


# READING
def section(text, name):
    found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if found is None:
        raise DefError(f"no complete {name} section")
    return int(found.group(1)), found.group(2)


def die_area(text):
    found = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if found is None:
        raise DefError("no DIEAREA")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(1))
    if len(points) != 2:
        raise DefError(f"DIEAREA has {len(points)} points; only a rectangle is handled")
    (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def units(text):
    found = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if found is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    return int(found.group(1))


def point(tokens, index, context):
    if tokens[index:index + 4][0::3] != ["(", ")"]:
        raise DefError(f"{context}: expected ( x y ) at '{' '.join(tokens[index:index + 4])}'")
    try:
        return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4
    except ValueError:
        raise DefError(f"{context}: bad point '{' '.join(tokens[index:index + 4])}'")


# One pin statement: its name, net, direction, use and ports. A port is a
# list of shapes on layers and one placement.
def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"unparsed pin statement '{statement.strip()[:60]}'")
    pin = {"name": tokens[1], "net": None, "direction": None, "use": "SIGNAL", "ports": []}
    context = f"pin {pin['name']}"
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{context}: unparsed text at '{' '.join(tokens[index:index + 4])}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first, index = point(tokens, index, context)
            second, index = point(tokens, index, context)
            port["shapes"].append((layer, first, second))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None or port["place"] is not None:
                raise DefError(f"{context}: placement without shapes before it")
            origin, index = point(tokens, index, context)
            orientation = tokens[index] if index < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise DefError(f"{context}: unknown orientation '{orientation}'")
            port["place"] = (origin, orientation)
            index += 1
        else:
            raise DefError(f"{context}: unhandled keyword + {keyword}")

    if pin["direction"] not in DIRECTIONS:
        raise DefError(f"{context}: no direction")
    if not pin["ports"]:
        raise DefError(f"{context}: no shape")
    for port in pin["ports"]:
        if not port["shapes"]:
            raise DefError(f"{context}: a port without shapes")
        if port["place"] is None:
            raise DefError(f"{context}: a port without placement")
    return pin


def read_pins(path):
    text = Path(path).read_text()
    declared, body = section(text, "PINS")
    statements = [part for part in body.split(";") if part.strip()]
    pins = []
    for statement in statements:
        try:
            pins.append(parse_pin(statement))
        except IndexError:
            raise DefError(f"pin statement ends early: '{statement.strip()[:60]}'")
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(pins)} found")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    return (design.group(1) if design else None), units(text), die_area(text), pins


# PLACING
def side_of(box, die):
    x0, y0, x1, y1 = box
    left, bottom, right, top = die
    if x0 < left or y0 < bottom or x1 > right or y1 > top:
        return None
    touching = [name for name, touches in (("north", y1 == top), ("east", x1 == right),
                                           ("south", y0 == bottom), ("west", x0 == left)) if touches]
    if len(touching) > 1:
        raise DefError(f"shape {box} sits in a corner of the die ({', '.join(touching)})")
    return touching[0] if touching else "area"


def shapes(pins, die):
    rows = []
    for pin in pins:
        for port in pin["ports"]:
            (origin_x, origin_y), orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, first, second in port["shapes"]:
                corners = [turn(*first), turn(*second)]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                box = (min(xs), min(ys), max(xs), max(ys))
                side = side_of(box, die)
                if side is None:
                    raise DefError(f"pin {pin['name']}: shape {box} lies outside the die {die}")
                if side == "area" and pin["use"] not in SUPPLY_USES:
                    raise DefError(f"pin {pin['name']}: signal pin on {layer} at {box} is on no die edge")
                rows.append({"pin": pin["name"], "direction": pin["direction"], "use": pin["use"],
                             "layer": layer, "side": side, "box": box})
    return rows


# North and south run west to east, east and west run south to north, and
# supply shapes over the area by position.
def number(rows):
    for side in SIDES:
        members = [row for row in rows if row["side"] == side]
        if side in ("north", "south"):
            key = lambda row: (row["box"][0] + row["box"][2], row["pin"])
        elif side in ("east", "west"):
            key = lambda row: (row["box"][1] + row["box"][3], row["pin"])
        else:
            key = lambda row: (row["box"][0] + row["box"][2], row["box"][1] + row["box"][3], row["pin"])
        for order, row in enumerate(sorted(members, key=key), start=1):
            row["order"] = order
    return sorted(rows, key=lambda row: (SIDES.index(row["side"]), row["order"]))


def write_csv(rows, per_micron, out, source, command):
    digits = max(0, math.ceil(math.log10(per_micron)))
    microns = lambda value: f"{value / per_micron:.{digits}f}"
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w", newline="") as handle:
        handle.write(f"# Generated from {source} by {command}. Do not edit.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["side", "order", "pin", "direction", "use", "layer",
                         "x_um", "y_um", "width_um", "height_um"])
        for row in rows:
            x0, y0, x1, y1 = row["box"]
            writer.writerow([row["side"], row["order"], row["pin"], row["direction"].lower(),
                             row["use"].lower(), row["layer"], microns((x0 + x1) / 2), microns((y0 + y1) / 2),
                             microns(x1 - x0), microns(y1 - y0)])


def main():
    parser = argparse.ArgumentParser(description="Pin order of a level from its DEF, as CSV.")
    parser.add_argument("def_file", help="the level's DEF, for example build/otlrx/6_final.def")
    parser.add_argument("out", type=Path, help="the CSV to write, for example doc/pins/otlrx.csv")
    parser.add_argument("--command", default="flow/pin_order.py",
                        help="how the file is made, for its first line")
    args = parser.parse_args()

    try:
        design, per_micron, die, pins = read_pins(args.def_file)
        rows = number(shapes(pins, die))
    except (DefError, OSError) as error:
        print(f"pin_order: {args.def_file}: {error}", file=sys.stderr)
        return 1

    write_csv(rows, per_micron, args.out, args.def_file, args.command)
    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDES}
    print(f"pin_order: {design} {len(pins)} pins, {len(rows)} shapes, "
          + ", ".join(f"{side} {count}" for side, count in counts.items()) + f", written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
