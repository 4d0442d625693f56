#!/usr/bin/env python3
"""Summarize build/diag/clock_map_ss.csv: the core clock's arrival at the top's own registers by place and by unit.
A report for reading the tree, not a check. Stops with an error if the file is missing or holds no such register."""

import collections
import csv
import re
import statistics
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/diag/clock_map_ss.csv"
try:
    rows = [row for row in csv.DictReader(open(path)) if row["clock"] == "core_clk"
            and row["master"] != "remap_bank" and not row["master"].startswith("fake")]
except OSError as error:
    sys.exit(f"clock-map: can't read {path}: {error}")
if not rows:
    sys.exit(f"clock-map: no register of core_clk in {path}")
for row in rows:
    row["a"], row["x"], row["y"] = float(row["arrival"]), float(row["x"]), float(row["y"])


def table(title, key):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[key(row)].append(row["a"])
    print(f"{title}: registers, mean, min, max (ps)")
    for name in sorted(groups):
        values = groups[name]
        print(f"  {name!s:<28} {len(values):6d} {statistics.mean(values):7.1f} {min(values):7.1f} {max(values):7.1f}")


arrivals = [row["a"] for row in rows]
print(f"core_clk at {len(rows)} top registers: mean {statistics.mean(arrivals):.1f}, "
      f"min {min(arrivals):.1f}, max {max(arrivals):.1f} ps")
table("by x, 50 um columns", lambda row: int(row["x"] // 50) * 50)
table("by y, 10 um rows", lambda row: int(row["y"] // 10) * 10)


def unit(row):
    name = row["inst"]
    return ".".join(name.split(".")[:2]) if name.startswith("u_") else re.sub(r"\[.*", "", name)


groups = collections.defaultdict(list)
for row in rows:
    groups[unit(row)].append(row["a"])
print("by unit, 20 registers or more, latest first: registers, mean, min, max (ps)")
for name, values in sorted(groups.items(), key=lambda item: -statistics.mean(item[1])):
    if len(values) >= 20:
        print(f"  {name:<28} {len(values):6d} {statistics.mean(values):7.1f} {min(values):7.1f} {max(values):7.1f}")
