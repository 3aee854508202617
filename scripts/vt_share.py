#!/usr/bin/env python3
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 32.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    path = sys.argv[1]
    cell = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|R|L)\s+\S+\s*\(", re.M)
    counts = Counter(FLAVOURS[match.group(2)] for match in cell.finditer(open(path).read()))
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{path}: no ASAP7 cells found")
    for name in FLAVOURS.values():
        print(f"{name:5s} {counts[name]:7d} {100.0 * counts[name] / total:6.2f}%")
    share = 100.0 * counts["SLVT"] / total
    print(f"cells {total:7d}  SLVT share {share:.2f}% (limit {SLVT_LIMIT_PCT:.0f}%)")
    if share > SLVT_LIMIT_PCT:
        sys.exit("FAIL: SLVT share over the limit")


if __name__ == "__main__":
    main()
