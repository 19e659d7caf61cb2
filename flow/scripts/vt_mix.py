import re
import sys
from collections import Counter

counts = Counter()
areas = Counter()
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+(\S+)\s+\S+_ASAP7_75t_(SL|L|R)\s*$", line)
    if match:
        counts[match.group(3)] += int(match.group(1))
        areas[match.group(3)] += float(match.group(2))
total = sum(counts.values())
lines = []
for vt in ("L", "R", "SL"):
    share = 100.0 * counts[vt] / total if total else 0.0
    lines.append(f"{vt}VT {counts[vt]} cells {share:.1f}% area {areas[vt]:.1f} um2")
lines.append(f"standard cells {total}")
report = "\n".join(lines) + "\n"
print(report, end="")
if len(sys.argv) > 3:
    with open(sys.argv[3], "w") as handle:
        handle.write(report)
limit = float(sys.argv[2]) if len(sys.argv) > 2 else None
if limit is not None and total and 100.0 * counts["SL"] / total > limit:
    sys.exit(f"SLVT share over {limit}%")
