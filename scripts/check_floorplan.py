#!/usr/bin/env python3
"""Hold a placed level and its layout settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# Routed utilization targets, and how far placement may sit below them
# before the clock tree, timing repair and hold buffers fill the rows
UTILIZATION_TARGET = {"sge_lane": 54.0, "sge_ingress": 52.0}
UTILIZATION_TOLERANCE = 2.0
PLACEMENT_GROWTH = 3.0

TOP_LAYER = {"sge_lane": "M6", "sge_ingress": "M6", "sge": "M7"}
PIN_LAYERS = {"sge_lane": {"M4", "M5"}, "sge_ingress": {"M4", "M5"}, "sge": {"M4", "M5"}}
SUPPLY_PIN_LAYER = {"sge_lane": "M6", "sge_ingress": "M6", "sge": "M9"}
SCAN_CHAINS = {"sge_lane": 4, "sge_ingress": 4, "sge": 2}

# The die is a 1.5:1 rectangle, and partitions face each other across
# channels of at most 12 um
ASPECT_RATIO = {"sge": 1.5}
ASPECT_TOLERANCE = 0.005
CHANNEL_LIMIT = 12.0

# Edge of each port group, first match wins; "south-west" keeps the pins in
# the west fifth of the south edge, "south-east" in the east fifth
PIN_SIDES = {
    "sge_lane": [
        (r"(row|blk|coef|part)_", "west"),
        (r"(rg|cg)_", "east"),
        (r"(clk|rst_n|scan_)", "south-west"),
    ],
    "sge_ingress": [
        (r"w_(valid|ready|data)", "west"),
        (r"(row|blk|coef|part|crd)_", "east"),
        (r"(clk|rst_n|w_rst_n|scan_)", "south-east"),
    ],
    "sge": [
        (r"w_", "west"),
        (r"e_", "east"),
        (r"(clk|rst_n|scan_)", "south-west"),
    ],
}

DEF_ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                   "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    sizes[macro + ":class"] = words[1]
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "blockages": [], "rows": []}
    with open(path) as handle:
        text = handle.read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / design["dbu"] for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / design["dbu"], y / design["dbu"],
                               (x + count_x * step_x) / design["dbu"], y / design["dbu"] + 0.27))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            design["components"].append({
                "name": name.replace("\\", ""), "master": master, "status": status,
                "x": int(x) / design["dbu"], "y": int(y) / design["dbu"], "orientation": orientation})

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not name:
                continue
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            design["pins"].append({
                "name": name.group(1).replace("\\", ""),
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(1)) / design["dbu"] if placed else None,
                "y": int(placed.group(2)) / design["dbu"] if placed else None})

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if rect:
                    design["blockages"].append(tuple(int(value) / design["dbu"] for value in rect.groups()))
    return design


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet, so only rows are held to the keep-outs")
    args = parser.parse_args()

    level = args.level
    settings = read_settings(args.settings)
    sizes = read_lef_sizes([path for pattern in args.lef for path in glob.glob(pattern)])
    design = read_def(args.def_file)
    checker = Checker()

    core = tuple(float(value) for value in settings["CORE_AREA"].split())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die = design["die"]
    macros = [component for component in design["components"]
              if sizes.get(component["master"] + ":class") == "BLOCK"]
    cells = [component for component in design["components"]
             if sizes.get(component["master"] + ":class") == "CORE"]
    unknown = sorted({component["master"] for component in design["components"]
                      if component["master"] not in sizes})
    checker.check("masters", not unknown, "every master has a LEF size" if not unknown
                  else f"no LEF for {', '.join(unknown[:5])}")
    if unknown:
        print(f"{checker.passed} passed, {checker.failed} failed")
        return 1

    # Utilization: cells, taps and macros over the core
    if level in UTILIZATION_TARGET:
        used = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
                   for component in macros + cells)
        utilization = 100.0 * used / core_area
        target = UTILIZATION_TARGET[level]
        low = target - UTILIZATION_TOLERANCE - (0.0 if args.routed else PLACEMENT_GROWTH)
        high = target + UTILIZATION_TOLERANCE
        checker.check("utilization", low <= utilization <= high,
                      f"{utilization:.1f}% against {low:.1f}% to {high:.1f}% "
                      f"({'routed' if args.routed else 'placed'}, target {target:.0f}%)")

    # Outline and channels
    if level in ASPECT_RATIO:
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        wanted = ASPECT_RATIO[level]
        checker.check("aspect ratio", abs(ratio / wanted - 1.0) <= ASPECT_TOLERANCE,
                      f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um is {ratio:.4f}:1, "
                      f"wanted {wanted}:1 within {100 * ASPECT_TOLERANCE:.1f}%")
        wide = []
        boxes = [(macro["name"], footprint(macro, sizes)) for macro in macros]
        for name, box in boxes:
            east = [other[0] - box[2] for _, other in boxes
                    if other[0] >= box[2] - 1e-3 and other[1] < box[3] and box[1] < other[3]]
            north = [other[1] - box[3] for _, other in boxes
                     if other[1] >= box[3] - 1e-3 and other[0] < box[2] and box[0] < other[2]]
            for side, gaps in (("east", east), ("north", north)):
                if gaps and min(gaps) > CHANNEL_LIMIT + 1e-3:
                    wide.append(f"{min(gaps):.3f} um {side} of {name}")
        checker.check("channels", not wide, f"every channel between partitions at most {CHANNEL_LIMIT:.0f} um"
                      if not wide else f"{len(wide)} wider, such as {wide[0]}")

    # Macros: fixed, R0 or MY, inside the core, apart, and kept clear of cells
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    for macro in macros:
        box = footprint(macro, sizes)
        orientation = DEF_ORIENTATION.get(macro["orientation"], macro["orientation"])
        checker.check(f"macro {macro['name']}",
                      macro["status"] in ("FIXED", "FIRM") and orientation in ("R0", "MY")
                      and box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3
                      and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3,
                      f"{macro['status']} {orientation} at ({box[0]:.3f}, {box[1]:.3f})")
        inside = lambda other: (other[0] < box[2] + halo - 0.01 and other[2] > box[0] - halo + 0.01
                                and other[1] < box[3] + halo - 0.01 and other[3] > box[1] - halo + 0.01)
        rows = [row for row in design["rows"] if inside(row)]
        near = [] if args.global_placement else [
            cell["name"] for cell in cells
            if not cell["master"].startswith("TAPCELL") and inside(footprint(cell, sizes))]
        checker.check(f"keep-out {macro['name']}", not near and not rows,
                      f"no row or cell within {halo} um" if not near and not rows
                      else f"{len(rows)} rows and {len(near)} cells inside"
                      + (f", such as {near[0]}" if near else ""))
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a = footprint(macros[first], sizes)
            b = footprint(macros[second], sizes)
            if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3:
                checker.check("macro overlap", False, f"{macros[first]['name']} and {macros[second]['name']}")
    if level == "sge_lane":
        checker.check("pin channels", len(design["blockages"]) >= 3,
                      f"{len(design['blockages'])} placement blockages between the macros")

    # Pins: sides and layers
    width = die[2] - die[0]
    wrong_side = []
    wrong_layer = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != SUPPLY_PIN_LAYER[level]:
                wrong_layer.append(f"{pin['name']} on {pin['layer']}")
            continue
        if pin["layer"] not in PIN_LAYERS[level]:
            wrong_layer.append(f"{pin['name']} on {pin['layer']}")
        side = next((side for pattern, side in PIN_SIDES[level] if re.match(pattern, pin["name"])), None)
        if side is None or pin["x"] is None:
            wrong_side.append(f"{pin['name']} unplaced or unexpected")
            continue
        on = {"west": abs(pin["x"] - die[0]) < 0.5, "east": abs(pin["x"] - die[2]) < 0.5,
              "south": abs(pin["y"] - die[1]) < 0.5}
        good = {"west": on["west"], "east": on["east"],
                "south-west": on["south"] and pin["x"] < die[0] + 0.25 * width,
                "south-east": on["south"] and pin["x"] > die[2] - 0.25 * width}[side]
        if not good:
            wrong_side.append(f"{pin['name']} at ({pin['x']:.2f}, {pin['y']:.2f}), wanted {side}")
    checker.check("pin sides", not wrong_side, "every port on its edge" if not wrong_side
                  else f"{len(wrong_side)} off their edge, such as {wrong_side[0]}")
    checker.check("pin layers", not wrong_layer, "signals on M4/M5, supplies on "
                  + SUPPLY_PIN_LAYER[level] if not wrong_layer
                  else f"{len(wrong_layer)} on other layers, such as {wrong_layer[0]}")

    # Routing layers in the settings
    checker.check("top routing layer", settings.get("MAX_ROUTING_LAYER") == TOP_LAYER[level],
                  f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, wanted {TOP_LAYER[level]}")

    # Scan: every flop a scan flop, and the chains as planned
    plain = [cell["name"] for cell in cells if cell["master"].startswith("DFF")]
    scan = [cell for cell in cells if cell["master"].startswith("SDFH")]
    checker.check("scan flops", not plain and scan, f"{len(scan)} scan flops"
                  + (f", {len(plain)} plain flops such as {plain[0]}" if plain else ""))
    lengths = []
    if os.path.exists(args.chains):
        with open(args.chains) as handle:
            lengths = [int(line.split()[4]) for line in handle if line.startswith("chain ")]
    wanted = SCAN_CHAINS[level]
    checker.check("scan chains", len(lengths) == wanted == int(settings.get("SCAN_CHAINS", "0"))
                  and sum(lengths) == len(scan),
                  f"{len(lengths)} chains of {', '.join(map(str, lengths))} flops, wanted {wanted} "
                  f"holding all {len(scan)}")

    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
