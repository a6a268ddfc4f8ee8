#!/usr/bin/env python3
# Threshold-voltage mix of the standard cells

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import fail, main_guard, open_text, read_verilog  # noqa: E402
from metric_file import write_metrics  # noqa: E402

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def masters_from_def(path):
    # Take the master of every component in the COMPONENTS section
    masters = []
    inside = False
    declared = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
                continue
            if not inside:
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[0] == "-":
                if len(words) < 3:
                    fail(f"{path}:{number}: cannot parse component line: {line.strip()}")
                masters.append(words[2])
            elif not words[0].startswith("+") and words[0] != ";":
                fail(f"{path}:{number}: cannot parse component line: {line.strip()}")
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if not inside or len(masters) != declared:
        fail(f"{path}: COMPONENTS declares {declared} components but {len(masters)} were read")
    print(f"read {len(masters)} components from {path}", flush=True)
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("design", help="netlist (.v) or placed or routed layout (.def)")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--physical", default="TAPCELL*,FILLER*,DECAP*",
                        help="masters of physical cells, which are not counted")
    parser.add_argument("--out", required=True, help="result file (CSV)")
    arguments = parser.parse_args()

    print(f"SLVT share: reading {arguments.design}", flush=True)
    if not os.path.isfile(arguments.design):
        fail(f"missing file {arguments.design}")
    if re.search(r"\.def(\.gz)?$", arguments.design):
        masters = masters_from_def(arguments.design)
    elif re.search(r"\.v(\.gz)?$", arguments.design):
        masters = [instance.cell for instance in read_verilog(arguments.design).instances]
    else:
        fail(f"{arguments.design} is neither a .v netlist nor a .def layout")

    # Count cells by threshold voltage
    patterns = [pattern for pattern in arguments.physical.split(",") if pattern]
    counts = {name: 0 for name in VT_NAMES.values()}
    physical = 0
    macros = {}
    for master in masters:
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            physical += 1
            continue
        match = VT_SUFFIX.search(master)
        if match:
            counts[VT_NAMES[match.group(1)]] += 1
        else:
            macros[master] = macros.get(master, 0) + 1
    total = sum(counts.values())
    if total == 0:
        fail(f"{arguments.design} has no standard cell")
    share = 100.0 * counts["SLVT"] / total

    # Report
    print(f"standard cells {total} (physical cells left out: {physical}; "
          f"macros left out: {sum(macros.values())} {sorted(macros)})")
    for name, count in counts.items():
        print(f"  {name:5s} {count:7d}  {100.0 * count / total:6.2f}%")
    passed = share <= arguments.limit
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict}: SLVT share {share:.2f}% of {total} cells, limit {arguments.limit:g}%", flush=True)
    write_metrics(arguments.out, [{
        "metric": "slvt_share_pct", "figure": f"{share:.2f}", "unit": "%",
        "target": f"<= {arguments.limit:g}", "status": "pass" if passed else "fail",
        "input": arguments.design,
        "note": f"{counts['SLVT']} SLVT, {counts['LVT']} LVT, {counts['RVT']} RVT of {total} cells",
    }])
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main_guard(main)
