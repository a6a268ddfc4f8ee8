#!/usr/bin/env python3
# Threshold-voltage mix of the standard cells

import argparse
import csv
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Connectivity, fail, main_guard, open_text, read_liberty, read_verilog  # noqa: E402
from metric_file import write_metrics  # noqa: E402

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9_]+)\.")
TOP_UNIT = "top"
UNIT_FIELDS = ["unit", "cells", "slvt_cells", "slvt_share_pct"]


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


def clock_nets(connectivity):
    # Mark the clock tree: from every clock pin back through buffers, inverters and clock gates
    cells = connectivity.cells
    pending = []
    for instance in connectivity.instances:
        for pin in cells[instance.cell].clock_pins:
            net = connectivity.net_of(instance, pin)
            if net is not None:
                pending.append(net)
    nets = set()
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        driver = connectivity.driver(net)
        if driver is None or driver[0] is None:
            continue
        instance, _ = driver
        cell = cells[instance.cell]
        if cell.clock_gate:
            sources = sorted(cell.clock_pins)
        elif cell.buffer_sense() is not None:
            sources = cell.inputs
        else:
            continue
        for pin in sources:
            source = connectivity.net_of(instance, pin)
            if source is not None:
                pending.append(source)
    return nets


def unit_labels(connectivity):
    # Give each cell the unit of the nearest named cell that it drives
    # The walk is that of flow/scripts/units.tcl. Where a cell is equally near two
    # units, the first in the netlist's order takes it, while the layout database
    # goes by its own order, so a few such cells can land in the other unit.
    cells = connectivity.cells
    clocks = clock_nets(connectivity)
    labels = {}
    frontier = []
    for instance in connectivity.instances:
        match = UNIT_NAME.match(instance.name)
        if match:
            labels[instance.name] = match.group(1)
            frontier.append(instance)
    named = len(frontier)
    while frontier:
        following = []
        for instance in frontier:
            unit = labels[instance.name]
            cell = cells[instance.cell]
            for pin, bits in instance.pins.items():
                if cell.directions.get(pin) not in ("input", "inout"):
                    continue
                for name in Connectivity.pin_names(cell, pin, len(bits)):
                    net = connectivity.net_of(instance, name)
                    if net is None or net in clocks:
                        continue
                    for source, _ in connectivity.drivers.get(net, []):
                        if source is None or source.name in labels:
                            continue
                        source_cell = cells[source.cell]
                        if source_cell.sequential or source_cell.is_macro():
                            continue
                        labels[source.name] = unit
                        following.append(source)
        frontier = following
    print(f"units: {named} named cells, {len(labels) - named} more reached back from them, "
          f"{len(clocks)} clock nets passed over", flush=True)
    return labels


def unit_table(netlist, liberty, patterns):
    # Count the standard cells and SLVT cells of each unit
    cells = read_liberty(liberty)
    connectivity = Connectivity(netlist, cells)
    labels = unit_labels(connectivity)
    table = {}
    for instance in netlist.instances:
        if any(fnmatch.fnmatchcase(instance.cell, pattern) for pattern in patterns):
            continue
        match = VT_SUFFIX.search(instance.cell)
        if not match:
            continue
        row = table.setdefault(labels.get(instance.name, TOP_UNIT), [0, 0])
        row[0] += 1
        if match.group(1) == "SL":
            row[1] += 1
    units = sorted(unit for unit in table if unit != TOP_UNIT)
    if TOP_UNIT in table:
        units.append(TOP_UNIT)
    return [(unit, *table[unit]) for unit in units]


def write_units(path, rows):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(UNIT_FIELDS)
        for unit, cells, slvt in rows:
            writer.writerow([unit, cells, slvt, f"{100.0 * slvt / cells:.2f}"])
    print(f"wrote {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("design", help="netlist (.v) or placed or routed layout (.def)")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--physical", default="TAPCELL*,FILLER*,DECAP*",
                        help="masters of physical cells, which are not counted")
    parser.add_argument("--out", required=True, help="result file (CSV)")
    parser.add_argument("--units-out", help="per-unit result file (CSV), from a netlist only")
    parser.add_argument("--liberty", nargs="+", default=[],
                        help="Liberty files, whose pin directions the per-unit walk needs")
    arguments = parser.parse_args()

    # Remove old results, so that a failed run leaves none behind
    for path in (arguments.out, arguments.units_out):
        if path and os.path.isfile(path):
            os.remove(path)

    print(f"SLVT share: reading {arguments.design}", flush=True)
    if not os.path.isfile(arguments.design):
        fail(f"missing file {arguments.design}")
    is_netlist = re.search(r"\.v(\.gz)?$", arguments.design)
    if arguments.units_out:
        if not is_netlist:
            fail(f"the per-unit table needs a .v netlist, not {arguments.design}")
        if not arguments.liberty:
            fail("the per-unit table needs the Liberty files (--liberty)")
        for path in arguments.liberty:
            if not os.path.isfile(path):
                fail(f"missing file {path}")
    netlist = None
    if re.search(r"\.def(\.gz)?$", arguments.design):
        masters = masters_from_def(arguments.design)
    elif is_netlist:
        netlist = read_verilog(arguments.design)
        masters = [instance.cell for instance in netlist.instances]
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

    # Split the counts by unit
    units = None
    if arguments.units_out:
        print(f"SLVT share by unit: walking {arguments.design}", flush=True)
        units = unit_table(netlist, arguments.liberty, patterns)
    else:
        print("SLVT share by unit: not asked for (--units-out)")

    # Report
    print(f"standard cells {total} (physical cells left out: {physical}; "
          f"macros left out: {sum(macros.values())} {sorted(macros)})")
    for name, count in counts.items():
        print(f"  {name:5s} {count:7d}  {100.0 * count / total:6.2f}%")
    if units:
        print(f"  {'unit':18s} {'cells':>7s} {'SLVT':>7s} {'share':>7s}")
        for unit, cells, slvt in units:
            print(f"  {unit:18s} {cells:7d} {slvt:7d} {100.0 * slvt / cells:6.2f}%")
        print(f"  {'total':18s} {total:7d} {counts['SLVT']:7d} {share:6.2f}%")
        write_units(arguments.units_out, units)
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
