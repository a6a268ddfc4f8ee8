#!/usr/bin/env python3
# Power of the full-load, quarter-load and idle runs and their ratios

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import fail, main_guard  # noqa: E402
from metric_file import write_metrics  # noqa: E402

CELL_GROUPS = ["Sequential", "Combinational", "Clock"]
ALL_GROUPS = CELL_GROUPS + ["Macro", "Pad", "Total"]


def read_power(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    for group in ALL_GROUPS:
        if group not in report or "total" not in report[group]:
            fail(f"{path}: no {group} group with a total")
    return report


def read_annotation(path):
    # Lines such as "saif 138004" and "unannotated 0"
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    counts = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
            if not match:
                fail(f"{path}: cannot parse {line.strip()!r}")
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or "saif" not in counts:
        fail(f"{path}: no saif or unannotated count")
    return counts


def read_unknown(path):
    # Share of pin time that the four-state simulation left unknown
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        match = re.search(r"^unknown_pct ([0-9.]+)$", handle.read(), re.M)
    if not match:
        fail(f"{path}: no unknown_pct line")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="power ratios of the three bench runs")
    parser.add_argument("--folder", required=True, help="folder of the runs' reports")
    parser.add_argument("--full", default="workload")
    parser.add_argument("--quarter", default="quarter")
    parser.add_argument("--idle", default="idle")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="idle share of full load in percent")
    parser.add_argument("--quarter-limit", type=float, default=40.0,
                        help="quarter-load share of full load in percent")
    parser.add_argument("--annotated", type=float, default=99.0,
                        help="smallest share of pins with simulated activity in percent")
    parser.add_argument("--netlist", required=True, help="netlist, for the record")
    parser.add_argument("--spef", default="", help="parasitics, for the record")
    parser.add_argument("--out", required=True, help="result file (CSV)")
    arguments = parser.parse_args()

    # Read each run
    power = {}
    macros = {}
    unknown = {}
    for role, name in (("full", arguments.full), ("quarter", arguments.quarter), ("idle", arguments.idle)):
        report = read_power(os.path.join(arguments.folder, f"{name}.json"))
        counts = read_annotation(os.path.join(arguments.folder, f"{name}.annotation"))
        total_pins = sum(counts.values())
        share = 100.0 * counts["saif"] / total_pins if total_pins else 0.0
        if share < arguments.annotated:
            fail(f"{name}: only {share:.1f}% of pins have simulated activity, "
                 f"{arguments.annotated:g}% needed")
        cells = sum(report[group]["total"] for group in CELL_GROUPS) * 1000.0
        power[role] = cells
        macros[role] = report["Macro"]["total"] * 1000.0
        unknown[role] = read_unknown(os.path.join(arguments.folder, f"{name}.pins.txt"))
        parts = ", ".join(f"{group.lower()} {report[group]['total'] * 1000.0:.3f}" for group in CELL_GROUPS)
        print(f"{name}: standard cells {cells:.3f} mW ({parts}); macros {report['Macro']['total'] * 1000.0:.3f} mW "
              f"left out; {share:.1f}% of pins annotated, unknown (X) for {unknown[role]:.1f}% of "
              f"their time", flush=True)
    if power["full"] <= 0:
        fail("full-load power is not positive")

    # Compare with full load
    idle_share = 100.0 * power["idle"] / power["full"]
    quarter_share = 100.0 * power["quarter"] / power["full"]
    idle_passed = idle_share <= arguments.idle_limit
    quarter_passed = quarter_share <= arguments.quarter_limit
    corner = ("TT estimate, macros left out, "
              + ("with extracted parasitics" if arguments.spef else "without parasitics"))
    source = arguments.netlist + (f" + {arguments.spef}" if arguments.spef else "")
    sram_note = ("SRAM macros alone, TT, from their typical Liberty, which charges every clock edge "
                 "whatever the enables; not in the ratios")
    rows = [
        {"metric": "power_full_mw", "figure": f"{power['full']:.3f}", "unit": "mW", "target": "",
         "status": "info", "input": source,
         "note": f"+test={arguments.full}; {corner}; unknown for {unknown['full']:.1f}% of pin time"},
        {"metric": "power_quarter_mw", "figure": f"{power['quarter']:.3f}", "unit": "mW", "target": "",
         "status": "info", "input": source,
         "note": f"+test={arguments.quarter}; {corner}; unknown for {unknown['quarter']:.1f}% of pin time"},
        {"metric": "power_idle_mw", "figure": f"{power['idle']:.3f}", "unit": "mW", "target": "",
         "status": "info", "input": source,
         "note": f"+test={arguments.idle}; {corner}; unknown for {unknown['idle']:.1f}% of pin time"},
        {"metric": "power_sram_full_mw", "figure": f"{macros['full']:.3f}", "unit": "mW", "target": "",
         "status": "info", "input": source, "note": f"+test={arguments.full}; {sram_note}"},
        {"metric": "power_sram_quarter_mw", "figure": f"{macros['quarter']:.3f}", "unit": "mW", "target": "",
         "status": "info", "input": source, "note": f"+test={arguments.quarter}; {sram_note}"},
        {"metric": "power_sram_idle_mw", "figure": f"{macros['idle']:.3f}", "unit": "mW", "target": "",
         "status": "info", "input": source, "note": f"+test={arguments.idle}; {sram_note}"},
        {"metric": "power_quarter_ratio_pct", "figure": f"{quarter_share:.1f}", "unit": "%",
         "target": f"<= {arguments.quarter_limit:g}% of full load", "status": "pass" if quarter_passed else "fail",
         "input": source, "note": corner},
        {"metric": "power_idle_ratio_pct", "figure": f"{idle_share:.1f}", "unit": "%",
         "target": f"<= {arguments.idle_limit:g}% of full load", "status": "pass" if idle_passed else "fail",
         "input": source, "note": corner},
    ]
    for passed, name, share, limit in ((quarter_passed, "quarter load", quarter_share, arguments.quarter_limit),
                                       (idle_passed, "idle", idle_share, arguments.idle_limit)):
        print(f"{'PASS' if passed else 'FAIL'}: {name} {share:.1f}% of full load, limit {limit:g}%")
    write_metrics(arguments.out, rows)
    if not (idle_passed and quarter_passed):
        sys.exit(1)


if __name__ == "__main__":
    main_guard(main)
