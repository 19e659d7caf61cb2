#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOLERANCE = 0.002  # um


def read_settings(level):
    settings = {}
    with open(os.path.join("flow", "config", f"{level}.mk")) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        width = int(count_x) * int(step_x) / units
        rows.append((int(x) / units, int(y) / units, width))
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if placed:
            components.append((name.replace("\\", ""), master, int(placed.group(1)) / units,
                               int(placed.group(2)) / units, placed.group(3)))
        else:
            components.append((name.replace("\\", ""), master, None, None, None))
    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for statement in section.split("\n    - ")[1:]:
        name = statement.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if "+ SPECIAL" in statement or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        if not layer or not placed:
            pins.append((name, None, None, None))
            continue
        pins.append((name, layer.group(1), int(placed.group(1)) / units, int(placed.group(2)) / units))
    supply = text[text.index("\nSPECIALNETS"):] if "\nSPECIALNETS" in text else ""
    special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d)", supply))
    segments = []
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", supply):
        layer, width, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = int(width) / 2
        segments.append((layer, (min(x1, x2) - half) / units, (min(y1, y2) - half) / units,
                         (max(x1, x2) + half) / units, (max(y1, y2) + half) / units))
    return die, rows, components, pins, special_layers, segments


def dimensions(master, orientation, sizes):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["bnc_bank", "bnc_top"])
    parser.add_argument("--def", dest="def_file", help="placed DEF; default build/LEVEL/place/place.def")
    parser.add_argument("--stage", default="place", choices=["floorplan", "pdn", "place"])
    arguments = parser.parse_args()

    settings = read_settings(arguments.level)
    build = os.environ.get("BUILD", os.path.join("build", arguments.level))
    def_file = arguments.def_file or os.path.join(build, arguments.stage, f"{arguments.stage}.def")
    if not os.path.exists(def_file):
        sys.exit(f"check_floorplan: {def_file} does not exist")

    lefs = [os.path.join(PLATFORM, "lef", name) for name in os.listdir(os.path.join(PLATFORM, "lef")) if name.endswith(".lef")]
    abstract = os.path.join("build", "bnc_bank", "views", "bnc_bank.lef")
    if arguments.level == "bnc_top":
        lefs.append(abstract)
    sizes = read_lef_sizes(lefs)
    die, rows, components, pins, special_layers, segments = read_def(def_file)
    check = Checker()

    # CORE AND UTILIZATION
    core = (min(x for x, y, w in rows), min(y for x, y, w in rows),
            max(x + w for x, y, w in rows), max(y for x, y, w in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = []
    cell_area = 0.0
    macro_area = 0.0
    for name, master, x, y, orientation in components:
        check.expect(x is not None or arguments.stage != "place", f"{name} is not placed")
        width, height = dimensions(master, orientation or "N", sizes)
        if x is None:
            cell_area += width * height
            continue
        if master.startswith(("fakeram", "bnc_bank")):
            macros.append((name, master, x, y, x + width, y + height, orientation))
            macro_area += width * height
        else:
            cell_area += width * height
    if arguments.level == "bnc_bank":
        plan = float(settings["CORE_UTILIZATION"])
        utilization = 100.0 * (cell_area + macro_area) / core_area
        allowed = (plan - 1.5, plan + 1.5) if arguments.stage != "place" else (plan - 1.5, plan + float(settings["PLACE_UTILIZATION_GROWTH"]))
        check.expect(allowed[0] <= utilization <= allowed[1],
                     f"utilization {utilization:.1f}% outside {allowed[0]:.1f} to {allowed[1]:.1f}%")
        print(f"utilization {utilization:.1f}% (plan {plan:.0f}%)")

    # KEEP-OUTS
    halo = float(settings["MACRO_ROW_HALO"])
    cells = [(name, master, x, y) + dimensions(master, orientation, sizes)
             for name, master, x, y, orientation in components if x is not None and not master.startswith(("fakeram", "bnc_bank"))]
    for name, master, x1, y1, x2, y2, orientation in macros:
        box = (x1 - halo + TOLERANCE, y1 - halo + TOLERANCE, x2 + halo - TOLERANCE, y2 + halo - TOLERANCE)
        inside = [cell for cell in cells
                  if cell[2] < box[2] and cell[2] + cell[4] > box[0] and cell[3] < box[3] and cell[3] + cell[5] > box[1]]
        check.expect(not inside, f"{len(inside)} cells inside the keep-out of {name}, first {inside[:1]}")
    for name, master, x1, y1, x2, y2, orientation in macros:
        for other in macros:
            if other[0] <= name:
                continue
            check.expect(not (x1 < other[4] and other[2] < x2 and y1 < other[5] and other[3] < y2), f"{name} overlaps {other[0]}")
        check.expect(core[0] - TOLERANCE <= x1 and x2 <= core[2] + TOLERANCE and core[1] - TOLERANCE <= y1 and y2 <= core[3] + TOLERANCE,
                     f"{name} lies outside the core")

    # ROUTING LAYERS
    top_layer = settings["MAX_ROUTING_LAYER"]
    expected_top = {"bnc_bank": "M6", "bnc_top": "M7"}[arguments.level]
    check.expect(top_layer == expected_top, f"MAX_ROUTING_LAYER is {top_layer}, the plan routes {arguments.level} to {expected_top}")
    check.expect(settings["MIN_ROUTING_LAYER"] in ("M1", "M2"), f"MIN_ROUTING_LAYER is {settings['MIN_ROUTING_LAYER']}")
    supply_top = {"bnc_bank": "M6", "bnc_top": "M9"}[arguments.level]
    check.expect(settings["PDN_TOP_LAYER"] == supply_top, f"PDN_TOP_LAYER is {settings['PDN_TOP_LAYER']}, the plan is {supply_top}")
    for layer in special_layers:
        check.expect(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(supply_top), f"supply wiring on {layer}, above {supply_top}")
    for name, layer, x, y in pins:
        check.expect(layer is not None, f"pin {name} is not placed")
        if layer is not None:
            check.expect(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_layer), f"pin {name} on {layer}, above {top_layer}")

    # LEVEL PLAN
    if arguments.level == "bnc_bank":
        check_bank(check, settings, die, pins, macros)
    else:
        check_top(check, settings, die, rows, cells, pins, macros, segments)

    for failure in check.failures[:40]:
        print(f"FAIL {failure}")
    if len(check.failures) > 40:
        print(f"... and {len(check.failures) - 40} more")
    print(f"check_floorplan {arguments.level} {arguments.stage}: {len(check.failures)} failures")
    return 1 if check.failures else 0


def check_bank(check, settings, die, pins, macros):
    layers = settings["PIN_LAYERS"].split()
    for name, layer, x, y in pins:
        if layer is None:
            continue
        check.expect(abs(x) < 1.0, f"pin {name} at x {x:.3f}, not on the left edge")
        check.expect(layer in layers, f"pin {name} on {layer}, not on {' or '.join(layers)}")
    lines = [macro for macro in macros if macro[1] == "fakeram_256x128"]
    tags = [macro for macro in macros if macro[1] == "fakeram7_64x28"]
    check.expect(len(lines) == 3 and len(tags) == 4, f"{len(lines)} line and {len(tags)} tag macros")
    for name, master, x1, y1, x2, y2, orientation in macros:
        check.expect(orientation in ("N", "FS"), f"{name} is {orientation}; its pins must face the logic on its left")
    if lines and tags:
        check.expect(min(macro[2] for macro in lines) > max(macro[4] for macro in tags),
                     "line macros are not right of the tag macros")
        check.expect(max(macro[4] for macro in lines) > die[2] - 10.0, "line macros are not against the right edge")
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["CORE_ASPECT"])
    check.expect(0.8 * aspect <= width / height <= 1.2 * aspect, f"aspect {width / height:.2f}, plan {aspect}")


def check_top(check, settings, die, rows, cells, pins, macros, segments):
    width, height = die[2] - die[0], die[3] - die[1]
    notch = (die[0] + width / 2, die[1] + height / 2, die[2], die[3])
    share = float(settings["NOTCH_SHARE"])
    notch_area = (notch[2] - notch[0]) * (notch[3] - notch[1])
    check.expect(abs(notch_area / (width * height) - share) < 1e-3, f"notch share {notch_area / (width * height):.4f}, plan {share}")
    for x, y, row_width in rows:
        check.expect(not (x < notch[2] - TOLERANCE and x + row_width > notch[0] + TOLERANCE and notch[1] - TOLERANCE <= y < notch[3]),
                     f"row at ({x:.2f}, {y:.2f}) reaches into the notch")
    inside = [cell[0] for cell in cells if cell[2] + cell[4] > notch[0] + TOLERANCE and cell[3] + cell[5] > notch[1] + TOLERANCE]
    check.expect(not inside, f"{len(inside)} cells in the notch, first {inside[:3]}")
    for name, master, x1, y1, x2, y2, orientation in macros:
        check.expect(not (x2 > notch[0] + TOLERANCE and y2 > notch[1] + TOLERANCE), f"{name} reaches into the notch")
    # The rails of the row under the notch run along its edge, so M1 and M2 may touch it.
    intruding = [segment for segment in segments if segment[0] not in ("M1", "M2")
                 and segment[3] > notch[0] + TOLERANCE and segment[4] > notch[1] + TOLERANCE]
    check.expect(not intruding, f"{len(intruding)} supply wires in the notch, first {intruding[:1]}")

    # pins by side
    sides = {
        "top": lambda x, y: abs(y - die[3]) < 1.0 and x < notch[0],
        "notch_left": lambda x, y: abs(x - notch[0]) < 1.0 and y > notch[1],
        "notch_bottom": lambda x, y: abs(y - notch[1]) < 1.0 and x > notch[0],
        "bottom": lambda x, y: abs(y - die[1]) < 1.0,
        "left": lambda x, y: abs(x - die[0]) < 1.0,
    }
    plan = [
        (r"req\d_", "top"),
        (r"ret[01]_", "notch_left"),
        (r"ret[23]_", "notch_bottom"),
        (r"(m_axi|ahb)_", "bottom"),
        # Banks 0 and 1 chain in and out on the top edge, next to the request pins (floorplan notes, "Pins").
        (r"scan_(in|out)\[[0-3]\]", "top"),
        (r"(clk|hclk|tck|rst_n|hresetn|trst_n|tms|tdi|tdo|scan_en|scan_in|scan_out)\b", "left"),
    ]
    for name, layer, x, y in pins:
        if layer is None:
            continue
        side = next((side for pattern, side in plan if re.match(pattern, name)), None)
        check.expect(side is not None, f"pin {name} has no side in the plan")
        if side:
            check.expect(sides[side](x, y), f"pin {name} at ({x:.2f}, {y:.2f}) is not on the {side.replace('_', ' ')} edge")

    # orientations
    expected = {"u_bank0": "FN", "u_bank1": "FN", "u_bank2": "N", "u_bank3": "N"}
    for name, master, x1, y1, x2, y2, orientation in macros:
        short = name.split("/")[-1]
        if short in expected:
            check.expect(orientation == expected[short], f"{name} is {orientation}, plan {expected[short]}")
        elif master.startswith("fakeram"):
            # The waiting store is mirrored, so that its pins face the notch's corner on its right.
            check.expect(orientation == "FN", f"{name} is {orientation}; its pins must face the notch's corner on its right")
    channel = float(settings["MAX_CHANNEL"])
    banks = sorted((macro for macro in macros if macro[1] == "bnc_bank"), key=lambda macro: macro[0])
    for first in banks:
        for second in banks:
            if first[0] >= second[0]:
                continue
            overlap_x = min(first[4], second[4]) - max(first[2], second[2])
            overlap_y = min(first[5], second[5]) - max(first[3], second[3])
            if overlap_x > 0:
                gap = max(first[3], second[3]) - min(first[5], second[5])
                check.expect(gap <= channel + TOLERANCE, f"channel {gap:.2f} um between {first[0]} and {second[0]}")
            if overlap_y > 0:
                gap = max(first[2], second[2]) - min(first[4], second[4])
                check.expect(gap <= channel + TOLERANCE, f"channel {gap:.2f} um between {first[0]} and {second[0]}")


if __name__ == "__main__":
    sys.exit(main())
