#!/usr/bin/env python3
"""Port registers' clock arrival against the mean, and scan_en's hold.

Reads the clock reports of flow/scripts/clock_report.tcl: one for each corner
that sign-off times in the functional mode, and one for each of FF and SS in
the shift mode. In the functional mode every register on a port path must
arrive within the specification's 30 ps of the mean arrival over every
register of the clock. In the shift mode every scan flop is a port register
through scan_en, so the 30 ps does not apply there; scan_en's worst hold
slack must be positive at FF and SS. A missing report, line or figure fails.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metric_file import write_metrics  # noqa: E402


def read_report(path):
    if not os.path.isfile(path):
        raise ValueError(f"no clock report {path}")
    figures = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] != "CLOCK" or len(parts) < 3:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            figures[" ".join(parts[1:-1])] = parts[-1]
            if parts[1] == "port_offset_worst":
                figures["port_offset_worst"] = " ".join(parts[2:])
    return figures


def number(figures, key, path):
    if key not in figures:
        raise ValueError(f"{path}: no line {key}")
    try:
        return float(figures[key])
    except ValueError:
        raise ValueError(f"{path}: {key} is {figures[key]!r}, not a number")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--func", nargs="+", required=True, help="CORNER=REPORT in the functional mode")
    parser.add_argument("--shift", nargs="+", required=True, help="CORNER=REPORT in the shift mode")
    parser.add_argument("--limit-ps", type=float, default=30.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    failed = []
    for item in arguments.func:
        corner, path = item.split("=", 1)
        try:
            figures = read_report(path)
            if figures.get("corner") != corner:
                raise ValueError(f"{path}: corner {figures.get('corner')!r}, not {corner}")
            count = number(figures, "port_registers", path)
            offset = number(figures, "port_offset_max_ps", path)
            mean = number(figures, "latency_mean_ps", path)
            registers = number(figures, "registers", path)
            if count < 1:
                raise ValueError(f"{path}: no port register")
        except ValueError as error:
            print(f"FAIL: {error}")
            rows.append({"metric": f"port registers from mean, func {corner}", "figure": "none",
                         "unit": "ps", "target": f"<= {arguments.limit_ps:g}", "status": "fail",
                         "input": path, "note": str(error)})
            failed.append(corner)
            continue
        status = "pass" if offset <= arguments.limit_ps else "fail"
        worst = figures.get("port_offset_worst", "")
        line = (f"{count:.0f} port registers within {offset:.1f} ps of the mean {mean:.1f} ps over "
                f"{registers:.0f} registers at {corner} (functional mode), limit {arguments.limit_ps:g} ps; "
                f"furthest {worst}")
        print(f"{status.upper()}: {line}")
        if status == "fail":
            failed.append(corner)
        rows.append({"metric": f"port registers from mean, func {corner}", "figure": f"{offset:.1f}",
                     "unit": "ps", "target": f"<= {arguments.limit_ps:g}", "status": status, "input": path,
                     "note": f"furthest {worst}; mean over {registers:.0f} registers"})

    for item in arguments.shift:
        corner, path = item.split("=", 1)
        try:
            figures = read_report(path)
            if figures.get("corner") != corner:
                raise ValueError(f"{path}: corner {figures.get('corner')!r}, not {corner}")
            hold = number(figures, "port_hold_ps scan_en", path)
        except ValueError as error:
            print(f"FAIL: {error}")
            rows.append({"metric": f"scan_en hold, shift {corner}", "figure": "none", "unit": "ps",
                         "target": "> 0", "status": "fail", "input": path, "note": str(error)})
            failed.append(f"shift {corner}")
            continue
        status = "pass" if hold > 0 else "fail"
        print(f"{status.upper()}: scan_en holds by {hold:.1f} ps at {corner} in the shift mode, target above 0")
        if status == "fail":
            failed.append(f"shift {corner}")
        rows.append({"metric": f"scan_en hold, shift {corner}", "figure": f"{hold:.1f}", "unit": "ps",
                     "target": "> 0", "status": status, "input": path})

    write_metrics(arguments.out, rows)
    if failed:
        print(f"FAIL: port registers or scan_en missed at {', '.join(failed)}")
        sys.exit(1)
    print("PASS: port registers within the limit at every corner, scan_en holds in the shift mode")


if __name__ == "__main__":
    main()
