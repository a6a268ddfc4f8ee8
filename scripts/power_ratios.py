#!/usr/bin/env python3
# Power of the bench runs and their ratios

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

# Loads as (role, part of the metric name, name in the notes)
LOADS = [("full", "full", "full load"), ("quarter", "quarter", "quarter load"),
         ("idle", "idle", "idle after reset"), ("known", "idle_known", "idle from a known state")]

# Target sets: the standard cells alone, or the block with its SRAMs
TARGET_SETS = {"cells": "standard-cell set", "block": "block set"}

# Ratios that each set judges; the cells set keeps the idle run after reset, as first measured
JUDGED_RATIOS = {"cells": ("quarter", "idle"), "block": ("quarter", "known")}

# Sets whose targets each set judges as well; the block set keeps every target of the cells set
INCLUDED_SETS = {"cells": ("cells",), "block": ("block", "cells")}


def read_power(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    for group in ALL_GROUPS:
        if group not in report or not isinstance(report[group].get("total"), (int, float)):
            fail(f"{path}: no {group} group with a total")

    # Check that the groups add up to the total, so that no group is left out
    parts = sum(report[group]["total"] for group in ALL_GROUPS if group != "Total")
    if abs(parts - report["Total"]["total"]) > 1e-3 * max(abs(report["Total"]["total"]), 1e-9):
        fail(f"{path}: the groups add up to {parts:.6e} W, the total is {report['Total']['total']:.6e} W")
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


def read_fields(path, names):
    # Lines of a name and a number
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"(\w+) (-?[0-9.]+)", line.strip())
            if match:
                values[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in values]
    if missing:
        fail(f"{path}: no {', '.join(missing)} line")
    return values


def judged(value, limit, strict):
    return value < limit if strict else value <= limit


def main():
    parser = argparse.ArgumentParser(description="power and ratios of the bench runs")
    parser.add_argument("--folder", required=True, help="folder of the runs' reports")
    parser.add_argument("--full", default="workload")
    parser.add_argument("--quarter", default="quarter")
    parser.add_argument("--idle", default="idle")
    parser.add_argument("--known-idle", default="traffic_idle", help="run whose idle stretch follows traffic")
    parser.add_argument("--targets", choices=sorted(TARGET_SETS), default="cells",
                        help="judge the standard cells' ratios or the block's")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="idle share of full load in percent")
    parser.add_argument("--quarter-limit", type=float, default=40.0,
                        help="quarter-load share of full load in percent")
    parser.add_argument("--sram-idle-limit", type=float, default=1.0,
                        help="SRAM power at idle from a known state, mW, to stay below")
    parser.add_argument("--unknown-limit", type=float, default=1.0,
                        help="unknown share of pin time at idle from a known state, percent, to stay below")
    parser.add_argument("--annotated", type=float, default=99.0,
                        help="smallest share of pins with simulated activity in percent")
    parser.add_argument("--netlist", required=True, help="netlist, for the record")
    parser.add_argument("--spef", default="", help="parasitics, for the record")
    parser.add_argument("--out", required=True, help="result file (CSV)")
    arguments = parser.parse_args()

    # Read each run
    names = {"full": arguments.full, "quarter": arguments.quarter, "idle": arguments.idle,
             "known": arguments.known_idle}
    cells = {}
    srams = {}
    unknown = {}
    windows = {}
    for role, _, _ in LOADS:
        name = names[role]
        report = read_power(os.path.join(arguments.folder, f"{name}.json"))
        counts = read_annotation(os.path.join(arguments.folder, f"{name}.annotation"))
        total_pins = sum(counts.values())
        share = 100.0 * counts["saif"] / total_pins if total_pins else 0.0
        if share < arguments.annotated:
            fail(f"{name}: only {share:.1f}% of pins have simulated activity, "
                 f"{arguments.annotated:g}% needed")
        cells[role] = sum(report[group]["total"] for group in CELL_GROUPS) * 1000.0
        srams[role] = report["Macro"]["total"] * 1000.0
        pins = read_fields(os.path.join(arguments.folder, f"{name}.pins.txt"), ["annotated_pct", "unknown_pct"])
        if pins["annotated_pct"] < arguments.annotated:
            fail(f"{name}: only {pins['annotated_pct']:g}% of netlist pins are on simulated nets, "
                 f"{arguments.annotated:g}% needed")
        unknown[role] = pins["unknown_pct"]
        windows[role] = read_fields(os.path.join(arguments.folder, f"{name}.window"),
                                    ["start_cycle", "end_cycle", "beats"])
        parts = ", ".join(f"{group.lower()} {report[group]['total'] * 1000.0:.3f}" for group in CELL_GROUPS)
        print(f"{name}: standard cells {cells[role]:.3f} mW ({parts}); SRAMs {srams[role]:.3f} mW; "
              f"{share:.1f}% of pins annotated, unknown (X) for {unknown[role]:.2f}% of their time", flush=True)
    if cells["full"] <= 0:
        fail("full-load power of the standard cells is not positive")
    if windows["known"]["beats"] != 0:
        fail(f"{arguments.known_idle}: {windows['known']['beats']:g} data beats in the idle window")
    block = {role: cells[role] + srams[role] for role in cells}

    # Compare with full load
    corner = "TT, " + ("with extracted parasitics" if arguments.spef else "without parasitics")
    source = arguments.netlist + (f" + {arguments.spef}" if arguments.spef else "")
    other = {"cells": "block", "block": "cells"}[arguments.targets]
    rows = []

    def add(metric, figure, unit, note, limit=None, strict=False, target_set=None, decimals=3):
        row = {"metric": metric, "figure": f"{figure:.{decimals}f}", "unit": unit, "target": "",
               "status": "info", "input": source, "note": note}
        if limit is not None and (target_set is None or target_set in INCLUDED_SETS[arguments.targets]):
            passed = judged(figure, limit, strict)
            row["target"] = f"{'<' if strict else '<='} {limit:g}{' ' if unit == 'mW' else ''}{unit}"
            row["status"] = "pass" if passed else "fail"
            print(f"{'PASS' if passed else 'FAIL'}: {metric} {figure:.{decimals}f} {unit}, "
                  f"limit {row['target']}", flush=True)
        elif limit is not None:
            row["note"] += f"; judged with POWER_TARGETS={other}"
        rows.append(row)

    # Power at each load
    for role, part, title in LOADS:
        window = windows[role]
        cycles = int(window["end_cycle"] - window["start_cycle"])
        add(f"power_{part}_mw", cells[role], "mW",
            f"standard cells, +test={names[role]}, {cycles} cycles from cycle {window['start_cycle']:g}, "
            f"{corner}; unknown for {unknown[role]:.2f}% of pin time")
    for role, part, title in LOADS:
        add(f"power_sram_{part}_mw", srams[role], "mW",
            f"SRAMs at {title}, from their typical Liberty",
            limit=arguments.sram_idle_limit if role == "known" else None, strict=True, target_set="block")
    for role, part, title in LOADS:
        add(f"power_block_{part}_mw", block[role], "mW", f"standard cells and SRAMs at {title}")

    # Ratios to full load
    for label, power in (("", cells), ("block_", block)):
        what = "standard cells" if not label else "standard cells and SRAMs"
        target_set = "cells" if not label else "block"
        for role, part, title in LOADS[1:]:
            limit = arguments.quarter_limit if role == "quarter" else arguments.idle_limit
            if role not in JUDGED_RATIOS[target_set]:
                limit = None
            add(f"power_{label}{part}_ratio_pct", 100.0 * power[role] / power["full"], "%",
                f"{what}, {title} against full load", limit=limit, target_set=target_set, decimals=1)

    # Unknown share of the known-state idle window
    add("power_idle_known_unknown_pct", unknown["known"], "%",
        f"share of pin time left unknown (X) in the idle stretch of +test={names['known']}",
        limit=arguments.unknown_limit, strict=True, decimals=3)

    write_metrics(arguments.out, rows)
    failed = [row["metric"] for row in rows if row["status"] == "fail"]
    if failed:
        print(f"FAIL: {len(failed)} power targets of the {TARGET_SETS[arguments.targets]} missed: "
              f"{', '.join(failed)}", flush=True)
        sys.exit(1)
    print(f"PASS: every power target of the {TARGET_SETS[arguments.targets]} met", flush=True)


if __name__ == "__main__":
    main_guard(main)
