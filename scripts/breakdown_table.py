#!/usr/bin/env python3
# Power breakdown of two layouts side by side

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import fail, main_guard  # noqa: E402


def read_groups(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path, newline="") as handle:
        rows = {row["group"]: row for row in csv.DictReader(handle)}
    for name in ("standard cells", "block"):
        if name not in rows:
            fail(f"{path} has no {name} row")
    return rows


def main():
    parser = argparse.ArgumentParser(description="change of each power group between two layouts")
    parser.add_argument("--before", required=True, help="groups of the reference layout (CSV)")
    parser.add_argument("--after", required=True, help="groups of the new layout (CSV)")
    parser.add_argument("--target-pct", type=float, required=True,
                        help="largest standard-cell power of the new layout, in percent of the reference's")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    before = read_groups(arguments.before)
    after = read_groups(arguments.after)
    names = [name for name in before if name not in ("standard cells", "block")]
    names += [name for name in after if name not in before and name not in ("standard cells", "block")]
    names.sort(key=lambda name: -float(before.get(name, after.get(name))["total_mW"]))
    lines = [f"{'group':40s} {'cells':>7s} {'cells':>7s} {'mW':>8s} {'mW':>8s} {'change':>8s}",
             f"{'':40s} {'before':>7s} {'after':>7s} {'before':>8s} {'after':>8s} {'mW':>8s}"]
    for name in names + ["standard cells", "block"]:
        first = before.get(name, {})
        second = after.get(name, {})
        power_before = float(first.get("total_mW") or 0.0)
        power_after = float(second.get("total_mW") or 0.0)
        lines.append(f"{name:40s} {first.get('cells', ''):>7s} {second.get('cells', ''):>7s} "
                     f"{power_before:8.3f} {power_after:8.3f} {power_after - power_before:+8.3f}")
    cells_before = float(before["standard cells"]["total_mW"])
    cells_after = float(after["standard cells"]["total_mW"])
    share = 100.0 * cells_after / cells_before
    status = "PASS" if share <= arguments.target_pct else "FAIL"
    lines.append("")
    lines.append(f"{status}: standard cells at full load {cells_after:.3f} mW, {share:.1f}% of "
                 f"{cells_before:.3f} mW, target at most {arguments.target_pct:.0f}%")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    if status != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main_guard(main)
