#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

LEVELS = ["bnc_bank", "bnc_top"]
MODES = ["func", "shift", "mbist"]
CORNERS = ["SS", "TT", "FF"]


def expected(level):
    """Hand-off file -> (source in the build, first text that the file must hold); no source: written here."""
    final = f"build/{level}/final/{level}"
    files = {
        f"{level}.gds": (f"{final}.gds", None),
        f"{level}.v": (f"{final}.v", f"module {level}"),
        f"{level}.spef": (f"{final}.spef", "*SPEF"),
    }
    if level == "bnc_bank":
        files[f"{level}.lef"] = (f"build/{level}/views/{level}.lef", f"MACRO {level}")
        for corner in CORNERS:
            files[f"{level}_{corner}.lib"] = (f"build/{level}/views/{level}_{corner}.lib", f"library ({level}_{corner})")
    else:
        files[f"{level}.lef"] = (None, f"MACRO {level}")
    for mode in MODES:
        files[f"{level}_{mode}.sdc"] = (None, "create_clock")
    files[f"{level}_latency.txt"] = (None, "clk ")
    return files


def fail(message):
    sys.exit(f"handoff: {message}")


def copy(source, target):
    if not os.path.isfile(source):
        fail(f"missing {source}")
    if os.path.isfile(target):
        here, there = os.stat(source), os.stat(target)
        if here.st_size == there.st_size and int(here.st_mtime) == int(there.st_mtime):
            return "kept"
    shutil.copy2(source, target)
    return "copied"


# TOP ABSTRACT
# The notch is kept free by routing blockages on M3 to M9 and a placement blockage, inside a
# rectangular die. write_abstract_lef obstructs the whole die on every layer, which would forbid the
# intersection unit its quarter, so each layer's obstruction becomes the L. Where the top's wires
# reach into the notch (a few on M2 and M3 at its lower edge in run route-3), that layer's notch
# edge moves out to cover them.
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE_END = 20  # extension and half width of a signal wire, in database units, taken generously


def notch_intrusions(def_path):
    """The notch, and for each layer the farthest that the top's shapes reach into it, in microns."""
    units, die, notch = None, None, None
    reach = {}
    section = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
            elif words[0] in ("BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "BLOCKAGES" and "PLACEMENT" in words and "SOFT" not in words:
                # The notch is the one hard placement blockage; the soft ones keep the channels
                # between the banks and the notch's inner corner free of cells.
                notch = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
            elif section in ("NETS", "SPECIALNETS") and notch:
                match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)\s+(\d+)?", line)
                if not match:
                    continue
                points = []
                x = y = None
                for px, py in POINT.findall(line):
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    points.append((x, y))
                # Special wires end flush and spread by half their width across; signal wires spread both ways.
                across = int(match.group(2)) // 2 if section == "SPECIALNETS" and match.group(2) else WIRE_END
                along = 0 if section == "SPECIALNETS" else WIRE_END
                horizontal = len(points) == 2 and points[0][1] == points[1][1]
                for x, y in points:
                    grow_x = along if horizontal else across
                    grow_y = across if horizontal else along
                    if len(points) == 1:
                        grow_x = grow_y = WIRE_END
                    if x + grow_x > notch[0] and y + grow_y > notch[1]:
                        entry = reach.setdefault(match.group(1), [0, 0])
                        entry[0] = max(entry[0], x + grow_x - notch[0])
                        entry[1] = max(entry[1], y + grow_y - notch[1])
    if not (units and die and notch):
        sys.exit(f"handoff: no units, die or notch blockage in {def_path}")
    if (notch[2], notch[3]) != (die[2], die[3]):
        sys.exit(f"handoff: the placement blockage {notch} is not the die's upper right quadrant")
    return [value / units for value in notch], {layer: (dx / units, dy / units) for layer, (dx, dy) in reach.items()}


def shape_top_abstract(lef_path, def_path):
    notch, reach = notch_intrusions(def_path)
    x0, y0, x1, y1 = notch
    with open(lef_path) as handle:
        text = handle.read()
    start = text.find("  OBS\n")
    if start < 0:
        sys.exit(f"handoff: no OBS in {lef_path}")
    full = f"RECT 0 0 {x1:g} {y1:g} ;"
    layer = None
    lines = []
    for line in text[start:].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif " ".join(words) == full:
            # The edge that moves less covers every shape of the layer inside the notch.
            dx, dy = reach.get(layer, (0.0, 0.0))
            nx, ny = x0, y0
            if dx and dx <= dy:
                nx = round(x0 + dx + 0.0005, 3)
            elif dy:
                ny = round(y0 + dy + 0.0005, 3)
            line = f"     POLYGON 0 0 {x1:g} 0 {x1:g} {ny:g} {nx:g} {ny:g} {nx:g} {y1:g} 0 {y1:g} ;"
        lines.append(line)
    with open(lef_path, "w") as handle:
        handle.write(text[:start] + "\n".join(lines) + "\n")
    moved = ", ".join(f"{layer} ({dx:.3f}, {dy:.3f}) um" for layer, (dx, dy) in sorted(reach.items())) or "none"
    print(f"bnc_top: abstract obstructs the L, notch ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}); "
          f"top shapes inside the notch (reach in x, y): {moved}")


def write_level(level, out):
    folder = os.path.join(out, level)
    os.makedirs(folder, exist_ok=True)
    for name, (source, _) in expected(level).items():
        if source:
            print(f"{level}: {copy(source, os.path.join(folder, name))} {source}")

    # SDC per mode, and the top's abstract in the first session, from the final database.
    for mode in MODES:
        environment = dict(os.environ, HANDOFF_MODE=mode, STAGE_DIR=folder, HANDOFF_LEF="")
        if level == "bnc_top" and mode == MODES[0]:
            environment["HANDOFF_LEF"] = os.path.join(folder, f"{level}.lef")
        log = os.path.join(folder, f"{level}_{mode}.log")
        command = ["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit", "scripts/handoff_views.tcl"]
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
        if status:
            fail(f"OpenROAD failed on {level} in {mode}, see {log}")
        print(f"{level}: wrote {level}_{mode}.sdc" + (f" and {level}.lef" if environment["HANDOFF_LEF"] else ""))
        if environment["HANDOFF_LEF"]:
            shape_top_abstract(environment["HANDOFF_LEF"], f"build/{level}/final/{level}.def")


def check(out):
    missing = []
    rows = []
    for level in LEVELS:
        for name, (source, text) in expected(level).items():
            path = os.path.join(out, level, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                missing.append(path)
                continue
            if text:
                with open(path, errors="replace") as handle:
                    head = handle.read(1 << 20)
                if text not in head:
                    missing.append(f"{path} (no '{text}')")
                    continue
            written = "scripts/handoff_views.tcl" + (", the notch from the DEF" if name.endswith(".lef") else "")
            rows.append((f"{level}/{name}", os.path.getsize(path), source or written))
    if missing:
        fail("missing or incomplete views:\n  " + "\n  ".join(missing))
    with open(os.path.join(out, "MANIFEST.txt"), "w") as handle:
        handle.write("Written by scripts/handoff.py (make views).\n")
        handle.write("The kit has one set of extraction rules, so each level's SPEF serves SS, TT and FF.\n\n")
        for name, size, source in rows:
            handle.write(f"{name:28} {size:12d}  {source}\n")
    print(f"handoff: {len(rows)} views in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--level", choices=LEVELS, help="collect and write this level's views")
    parser.add_argument("--check", action="store_true", help="fail on a missing view and write the manifest")
    args = parser.parse_args()
    if args.level:
        write_level(args.level, args.out)
    if args.check:
        check(args.out)


if __name__ == "__main__":
    main()
