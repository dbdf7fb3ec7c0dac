#!/usr/bin/env python3
"""Hold a placed or routed level and its layout settings to the floorplan and scan targets."""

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

# The die is a 1.5:1 rectangle, long from west to east, or from south to
# north in a portrait outline, and partitions face each other across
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
                    if len(words) >= 3 and words[2] == "SPACER":
                        sizes[macro + ":spacer"] = True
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
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            orientation = re.search(r"\+\s+(?:PLACED|FIXED)\s+\([^)]*\)\s+(\S+)", entry)
            shape = None
            if placed and layer:
                x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
                if orientation and orientation.group(1) in ("E", "W", "FE", "FW"):
                    x0, y0, x1, y1 = y0, x0, y1, x1
                px, py = int(placed.group(1)), int(placed.group(2))
                shape = tuple(value / design["dbu"] for value in
                              (px + min(x0, -x1), py + min(y0, -y1), px + max(x1, -x0), py + max(y1, -y0)))
            design["pins"].append({
                "shape": shape,
                "name": name.group(1).replace("\\", ""),
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(1)) / design["dbu"] if placed else None,
                "y": int(placed.group(2)) / design["dbu"] if placed else None})

    # Supply straps: special wires of the supply nets, as rectangles by layer
    design["straps"] = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)",
                                section.group(1)):
            layer, width, x0, y0, x1, y1 = wire.groups()
            half = int(width) / 2
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            design["straps"].append((layer, tuple(value / design["dbu"] for value in (
                min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0)))))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if rect:
                    design["blockages"].append(tuple(int(value) / design["dbu"] for value in rect.groups()))
    return design


def gap(a, b):
    """Distance between two rectangles, 0 where they touch or overlap."""
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def read_routed_wires(path, layers):
    """Signal wire segments and vias of a routed DEF on the given layers, as
    (net, layer, rectangle), with a via counted on its lower layer."""
    wires = []
    in_nets = False
    net = None
    layer = None
    dbu = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|([A-Za-z_]\w*)")
    with open(path) as handle:
        for line in handle:
            if dbu is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    dbu = int(match.group(1))
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                net = words[1].replace("\\", "")
                continue
            statement = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)$", line)
            if not statement:
                continue
            layer = statement.group(1)
            last = None
            for match in point.finditer(statement.group(2)):
                x, y, word = match.groups()
                if word:
                    if word in ("RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "VIRTUAL"):
                        break
                    if last and layer in layers:
                        wires.append((net, layer, (last[0], last[1], last[0], last[1])))
                    continue
                x = last[0] if x == "*" else int(x) / dbu
                y = last[1] if y == "*" else int(y) / dbu
                if last and layer in layers:
                    wires.append((net, layer, (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))))
                last = (x, y)
    return wires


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


def read_spares(path):
    """Names of the spare cells, the first column of the spare stage's cell list."""
    with open(path) as handle:
        return {line.split()[0].replace("\\", "") for line in handle if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--routed-def", help="routed DEF of the top, for its wires over the partitions")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet, so only rows are held to the keep-outs")
    parser.add_argument("--portrait", action="store_true", help="the die is long from south to north")
    parser.add_argument("--spares", help="the spare cells' list, whose share of the utilization is given apart "
                                         "and whose flops stay out of the chains")
    args = parser.parse_args()

    level = args.level
    settings = read_settings(args.settings)
    sizes = read_lef_sizes([path for pattern in args.lef for path in glob.glob(pattern)])
    design = read_def(args.def_file)
    checker = Checker()
    spares = read_spares(args.spares) if args.spares else set()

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
    # Fillers and decaps fill the rows after routing and are left out.
    if level in UTILIZATION_TARGET:
        area = lambda component: sizes[component["master"]][0] * sizes[component["master"]][1]
        used = sum(area(component) for component in macros + cells
                   if not sizes.get(component["master"] + ":spacer"))
        utilization = 100.0 * used / core_area
        target = UTILIZATION_TARGET[level]
        low = target - UTILIZATION_TOLERANCE - (0.0 if args.routed else PLACEMENT_GROWTH)
        high = target + UTILIZATION_TOLERANCE
        checker.check("utilization", low <= utilization <= high,
                      f"{utilization:.1f}% against {low:.1f}% to {high:.1f}% "
                      f"({'routed' if args.routed else 'placed'}, target {target:.0f}%)")
        if args.spares:
            spare_cells = [component for component in cells if component["name"] in spares]
            spare_area = sum(area(component) for component in spare_cells)
            print(f"utilization without spares: {100.0 * (used - spare_area) / core_area:.1f}%, "
                  f"the {len(spare_cells)} spare cells take {spare_area:.1f} um2, "
                  f"{100.0 * spare_area / core_area:.2f} points of the {utilization:.1f}%")

    # Outline and channels
    if level in ASPECT_RATIO:
        wanted = ASPECT_RATIO[level]
        if args.portrait:
            ratio = (die[3] - die[1]) / (die[2] - die[0])
            checker.check("outline", abs(ratio / wanted - 1.0) <= ASPECT_TOLERANCE,
                          f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um is 1:{ratio:.4f}, "
                          f"wanted 1:{wanted} long from south to north within {100 * ASPECT_TOLERANCE:.1f}%")
        else:
            ratio = (die[2] - die[0]) / (die[3] - die[1])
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

    # Signal pins clear of supply straps
    # A pin's access runs 1 um into the die along its layer; a strap of the
    # same layer on that run, or closer than 0.1 um to it, leaves the pin no
    # way in.
    blocked = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND") or not pin["shape"]:
            continue
        x0, y0, x1, y1 = pin["shape"]
        reach = 1.0
        run = {"west": (x0, y0, x1 + reach, y1), "east": (x0 - reach, y0, x1, y1),
               "south": (x0, y0, x1, y1 + reach), "north": (x0, y0 - reach, x1, y1)}
        edge = ("west" if abs(x0 - die[0]) < 0.1 else "east" if abs(x1 - die[2]) < 0.1
                else "south" if abs(y0 - die[1]) < 0.1 else "north")
        near = [box for layer, box in design["straps"] if layer == pin["layer"] and gap(run[edge], box) < 0.1]
        if near:
            blocked.append(f"{pin['name']} {gap(pin['shape'], near[0]):.3f} um from a strap at "
                           f"({near[0][0]:.3f}, {near[0][1]:.3f})")
    checker.check("pins off straps", not blocked and design["straps"],
                  "no supply strap in front of a signal pin" if not blocked and design["straps"]
                  else "no supply straps read" if not design["straps"]
                  else f"{len(blocked)} pins faced by a strap, such as {blocked[0]}")

    # Top-level wires over the partitions
    # Top nets cross a partition on M7 alone, so a partition rerouted later
    # cannot meet them. The 0.3 um inside each edge is left for pin access.
    if args.routed_def:
        layers = {f"M{index}" for index in range(1, 7)}
        outlines = [(macro["name"], footprint(macro, sizes)) for macro in macros]
        inside = []
        for net, layer, box in read_routed_wires(args.routed_def, layers):
            for name, outline in outlines:
                core_box = (outline[0] + 0.3, outline[1] + 0.3, outline[2] - 0.3, outline[3] - 0.3)
                if box[0] < core_box[2] and box[2] > core_box[0] and box[1] < core_box[3] and box[3] > core_box[1]:
                    inside.append(f"{net} on {layer} in {name}")
        checker.check("wires over partitions", not inside and outlines,
                      "no top-level signal wire on M1 to M6 inside a partition" if not inside and outlines
                      else "no partitions read" if not outlines
                      else f"{len(inside)} top-level wire pieces on M1 to M6 inside partitions, such as {inside[0]}")

    # Routing layers in the settings
    checker.check("top routing layer", settings.get("MAX_ROUTING_LAYER") == TOP_LAYER[level],
                  f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, wanted {TOP_LAYER[level]}")

    # Scan: every flop a scan flop, and the chains as planned
    # Spare flops have their scan input tied and stay out of the chains.
    plain = [cell["name"] for cell in cells if cell["master"].startswith("DFF")]
    scan = [cell for cell in cells if cell["master"].startswith("SDFH")]
    spare_flops = [cell for cell in scan if cell["name"] in spares]
    checker.check("scan flops", not plain and scan, f"{len(scan)} scan flops"
                  + (f", {len(plain)} plain flops such as {plain[0]}" if plain else ""))
    lengths = []
    if os.path.exists(args.chains):
        with open(args.chains) as handle:
            lengths = [int(line.split()[4]) for line in handle if line.startswith("chain ")]
    wanted = SCAN_CHAINS[level]
    checker.check("scan chains", len(lengths) == wanted == int(settings.get("SCAN_CHAINS", "0"))
                  and sum(lengths) == len(scan) - len(spare_flops),
                  f"{len(lengths)} chains of {', '.join(map(str, lengths))} flops, wanted {wanted} "
                  f"holding all {len(scan) - len(spare_flops)}"
                  + (f" (the {len(spare_flops)} spare flops left out)" if args.spares else ""))

    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
