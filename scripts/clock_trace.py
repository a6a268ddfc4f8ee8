#!/usr/bin/env python3
"""Port registers' clock arrivals by group, from the clock report's register tables.

Each table (one a corner, written by flow/scripts/clock_report.tcl with
REGISTERS set) lists every register of the clock with its arrival, its offset
from the mean over every register, its port groups and the tree cells from the
clock port to it. This script groups the port registers (stream_in, stream_out,
reset, scan; body for the rest) and gives, for each group and corner, its count,
its side of the mean and by how much, its place and the tree levels that reach
it, with the tree cells of its furthest register.
"""

import argparse
import csv
import statistics
import sys

GROUP_ORDER = ["stream_in", "stream_out", "reset", "scan", "body"]


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"clock trace: {path} has no register")
    for row in rows:
        for key in ("x_um", "y_um", "arrival_ps", "offset_ps"):
            row[key] = float(row[key])
        row["levels"] = int(row["levels"])
    return rows


def primary_group(groups):
    for group in GROUP_ORDER:
        if group in groups.split("+"):
            return group
    sys.exit(f"clock trace: unknown group {groups}")


def summary(rows):
    lines = []
    header = (f"{'group':<11} {'regs':>5} {'mean':>7} {'min':>7} {'max':>7} {'x um':>13} "
              f"{'levels':>7}  furthest register and its tree (root first)")
    lines.append(header)
    lines.append("-" * len(header))
    for group in GROUP_ORDER:
        members = [row for row in rows if primary_group(row["groups"]) == group]
        if not members:
            continue
        offsets = [row["offset_ps"] for row in members]
        xs = [row["x_um"] for row in members]
        levels = sorted({row["levels"] for row in members})
        furthest = max(members, key=lambda row: abs(row["offset_ps"]))
        tree = " > ".join(cell.split(":")[-1] for cell in furthest["tree"].split())
        lines.append(f"{group:<11} {len(members):>5} {statistics.mean(offsets):>+7.1f} {min(offsets):>+7.1f} "
                     f"{max(offsets):>+7.1f} {min(xs):>6.1f}-{max(xs):<6.1f} "
                     f"{levels[0]:>3}-{levels[-1]:<3}  {furthest['register']} {furthest['offset_ps']:+.1f}: {tree}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="LABEL=CORNER=PATH of a register table")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lines = []
    for item in arguments.tables:
        label, corner, path = item.split("=", 2)
        rows = read_table(path)
        ports = [row for row in rows if row["groups"] != "body"]
        mean = statistics.mean(row["arrival_ps"] for row in rows)
        worst = max(ports, key=lambda row: abs(row["offset_ps"]))
        lines.append(f"{label} at {corner}: {len(rows)} registers, mean arrival {mean:.1f} ps, "
                     f"{len(ports)} port registers, furthest {worst['register']} {worst['offset_ps']:+.1f} ps")
        lines.extend(summary(rows))
        lines.append("")
    text = "\n".join(lines)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    main()
