#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_gating import NetlistError, read_netlist  # noqa: E402

FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_flavors(path, name):
    module = read_netlist(path).get(name)
    if module is None:
        raise NetlistError(f"{path}: no module {name}")
    counts = Counter()
    for cell, _, _ in module.instances:
        match = FLAVOR.search(cell)
        if match and not PHYSICAL_ONLY.match(cell):
            counts[match.group(1)] += 1
    copies = sum(1 for cell, _, _ in module.instances if cell == "bnc_bank")
    if not counts:
        raise NetlistError(f"{path}: no standard cells")
    return counts, copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--max", type=float, default=35.0, help="highest SLVT share of cells, percent")
    args = parser.parse_args()
    try:
        bank, _ = count_flavors(args.bank, "bnc_bank")
        top, copies = count_flavors(args.top, "bnc_top")
    except NetlistError as error:
        sys.exit(f"check_vt: {error}")
    if copies == 0:
        sys.exit("check_vt: bnc_top holds no bnc_bank")

    design = Counter(top)
    for flavor, count in bank.items():
        design[flavor] += copies * count
    failed = False
    print(f"{'level':36} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'cells':>7} {'SLVT %':>7}")
    for level, counts, path in (("bnc_bank", bank, args.bank), ("bnc_top", top, args.top),
                                (f"design ({copies} x bnc_bank + bnc_top)", design, "")):
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total
        verdict = "ok" if share <= args.max else f"FAIL (over {args.max:g}%)"
        failed |= share > args.max
        print(f"{level:36} {counts['L']:7d} {counts['R']:7d} {counts['SL']:7d} {total:7d} {share:6.1f}%  {verdict}  {path}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
