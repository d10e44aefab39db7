#!/usr/bin/env python3
"""Hold placed levels to the floorplan and scan targets.

Reads the record that flow/place.tcl writes next to each placed database
(build/LEVEL/3_place.json) and exits non-zero on any miss.
"""

import json
import re
import sys

# TARGETS

START_UTILIZATION = {"otl_lane": 0.54, "otl_xbar": 0.50}
START_TOLERANCE = 0.03
MAX_PLACED_UTILIZATION = 0.75
MAX_TOP_ROW_UTILIZATION = 0.60

SRAM_MASTER = "fakeregfile_64x64"
SRAM_KEEPOUT_UM = 2.0
SRAM_CHANNEL_UM = 8.0
PARTITION_KEEPOUT_UM = 1.0
MAX_PARTITION_CHANNEL_UM = 12.0

MAX_CHAIN_FLOPS = 250

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
MAX_SIGNAL_LAYER = {"otl_lane": "M6", "otl_xbar": "M6", "otlrx": "M7"}
SUPPLY_PIN_LAYER = {"otl_lane": "M6", "otl_xbar": "M6", "otlrx": "M9"}


def xbar_stream_side(name):
    bit = int(re.search(r"\[(\d+)\]", name).group(1))
    return "west" if bit < 320 else "south"


# Side of every signal pin, by port group; the first pattern that matches
# the pin name decides. A callable picks the side from the name.
PIN_SIDES = {
    "otl_lane": [
        (r"rx_(data|valid|los|clk|rst_n)\b", "south"),
        (r".*", "north"),
    ],
    "otl_xbar": [
        (r"out_(data|valid|sof)\b", "east"),
        (r"stream_data\[", xbar_stream_side),
        (r".*", "west"),
    ],
    "otlrx": [
        (r"rx_(data|valid|los|clk|rst_n)\d", "south"),
        (r"out_(data|valid|sof)\b", "east"),
        (r"(mgmt_\w+|clk|rst_n)\b", "north"),
        (r"scan_(en|in|out)\b", "west"),
    ],
}


class Check:
    def __init__(self, path):
        self.path = path
        self.misses = []

    def miss(self, text):
        self.misses.append(f"{self.path}: {text}")


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def check_utilization(check, record):
    level = record["level"]
    if level in START_UTILIZATION:
        target = START_UTILIZATION[level]
        start = record["start_utilization"]
        if abs(start - target) > START_TOLERANCE:
            check.miss(f"start utilization {start:.1%} is not within "
                       f"{START_TOLERANCE:.0%} of the plan's {target:.0%}; "
                       "update the cell areas in flow/floorplan.tcl")
        if record["utilization"] > MAX_PLACED_UTILIZATION:
            check.miss(f"placed utilization {record['utilization']:.1%} is above "
                       f"{MAX_PLACED_UTILIZATION:.0%}")
    elif record["row_utilization"] > MAX_TOP_ROW_UTILIZATION:
        check.miss(f"top region utilization {record['row_utilization']:.1%} is above "
                   f"{MAX_TOP_ROW_UTILIZATION:.0%}")


def check_macros(check, record):
    level = record["level"]
    macros = record["macros"]
    srams = [m for m in macros if m["master"] == SRAM_MASTER]
    partitions = [m for m in macros if m["master"] != SRAM_MASTER]
    if level == "otl_lane" and len(srams) != 5:
        check.miss(f"expected 5 SRAMs, found {len(srams)}")
    if level == "otlrx" and len(partitions) != 5:
        check.miss(f"expected 5 partitions, found {len(partitions)}")

    for macro in macros:
        name = macro["name"]
        if macro["cells_inside"]:
            check.miss(f"{name}: {macro['cells_inside']} cells overlap the macro")
        keepout = SRAM_KEEPOUT_UM if macro in srams else PARTITION_KEEPOUT_UM
        for side, space in macro["space"].items():
            if space["clear"] is not None and space["clear"] < keepout - 0.001:
                check.miss(f"{name}: rows {space['clear']:.3f} um from its {side} "
                           f"side, keep-out is {keepout} um")

    for macro in srams:
        name = macro["name"]
        orientation = macro["orientation"]
        if orientation not in ("R0", "MY"):
            check.miss(f"{name}: orientation {orientation}, only R0 and MY face the pin channels")
            continue
        pin_side = "west" if orientation == "R0" else "east"
        space = macro["space"][pin_side]
        if space["clear"] is not None or space["open"] < SRAM_CHANNEL_UM:
            check.miss(f"{name}: its pin edge ({pin_side}) does not face a clear channel "
                       f"of {SRAM_CHANNEL_UM} um (open {space['open']:.3f} um)")

    # Each MY macro faces an R0 macro across its channel.
    for mirrored in (m for m in srams if m["orientation"] == "MY"):
        x_east = mirrored["box"][2] + mirrored["space"]["east"]["open"]
        partner = [m for m in srams if m["orientation"] == "R0"
                   and abs(m["box"][0] - x_east) < 0.01
                   and abs(m["box"][1] - mirrored["box"][1]) < 0.01]
        if not partner:
            check.miss(f"{mirrored['name']}: no R0 macro faces it across its channel")

    for macro in partitions:
        if macro["orientation"] != "R0":
            check.miss(f"{macro['name']}: partitions are placed R0, found {macro['orientation']}")
        for side, space in macro["space"].items():
            if space["to"] == "macro" and space["open"] > MAX_PARTITION_CHANNEL_UM:
                check.miss(f"{macro['name']}: channel of {space['open']:.3f} um on its {side} "
                           f"side, the limit is {MAX_PARTITION_CHANNEL_UM} um")


def check_pins(check, record):
    level = record["level"]
    rules = PIN_SIDES[level]
    max_signal = layer_index(MAX_SIGNAL_LAYER[level])
    for pin in record["pins"]:
        name = pin["name"]
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != SUPPLY_PIN_LAYER[level]:
                check.miss(f"supply pin {name} on {pin['layer']}, "
                           f"expected {SUPPLY_PIN_LAYER[level]}")
            continue
        if layer_index(pin["layer"]) > max_signal:
            check.miss(f"pin {name} on {pin['layer']}, above {MAX_SIGNAL_LAYER[level]}")
        for pattern, side in rules:
            if re.match(pattern, name):
                expected = side(name) if callable(side) else side
                if pin["side"] != expected:
                    check.miss(f"pin {name} on the {pin['side']} side, expected {expected}")
                break
        else:
            check.miss(f"pin {name} belongs to no port group")


def check_layers(check, record):
    level = record["level"]
    low, high = record["signal_layers"]
    if high != MAX_SIGNAL_LAYER[level]:
        check.miss(f"signal routing ends on {high}, the plan gives {MAX_SIGNAL_LAYER[level]}")
    if layer_index(low) < 0 or layer_index(high) < 0:
        check.miss(f"unknown routing layers {low} to {high}")
    supply_top = max((layer_index(layer) for layer in record["supply_layers"]), default=-1)
    if supply_top != layer_index(SUPPLY_PIN_LAYER[level]):
        check.miss(f"the power grid ends on {LAYERS[supply_top] if supply_top >= 0 else 'nothing'}, "
                   f"expected {SUPPLY_PIN_LAYER[level]}")


def check_scan(check, record):
    chains = record.get("scan_chains")
    if not chains:
        check.miss("no stitched scan chain found")
        return
    for chain in chains:
        if chain.get("into"):
            continue
        if chain["flops"] > MAX_CHAIN_FLOPS:
            check.miss(f"chain from {chain['scan_in']} has {chain['flops']} flops, "
                       f"the limit is {MAX_CHAIN_FLOPS}")
        if len(chain["domains"]) != 1:
            check.miss(f"chain from {chain['scan_in']} spans clock domains "
                       f"{', '.join(chain['domains']) or 'none'}")
        if not chain["scan_out"]:
            check.miss(f"chain from {chain['scan_in']} reaches no scan output")


def check_file(path):
    check = Check(path)
    try:
        with open(path) as handle:
            record = json.load(handle)
        level = record["level"]
        if level not in PIN_SIDES:
            check.miss(f"unknown level {level}")
            return check.misses
        check_utilization(check, record)
        check_macros(check, record)
        check_pins(check, record)
        check_layers(check, record)
        check_scan(check, record)
    except FileNotFoundError:
        check.miss("no placement record; run the place stage first")
    except (json.JSONDecodeError, KeyError, TypeError, ValueError, AttributeError) as error:
        check.miss(f"unreadable placement record ({type(error).__name__}: {error})")
    return check.misses


def main(paths):
    if not paths:
        print("usage: check_floorplan.py build/LEVEL/3_place.json ...", file=sys.stderr)
        return 2
    misses = []
    for path in paths:
        misses.extend(check_file(path))
    for text in misses:
        print(f"MISS {text}")
    print(f"floorplan: {len(paths)} records, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
