#!/usr/bin/env python3
# Power breakdown of a routed netlist

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Connectivity, fail, main_guard, read_liberty, read_verilog  # noqa: E402
from saif_pins import field, find_scope, parse_saif  # noqa: E402
from vt_share import clock_nets, unit_labels  # noqa: E402

GROUP_FIELDS = ["group", "cells", "internal_mW", "switching_mW", "leakage_mW", "total_mW",
                "toggles_per_cycle"]
REGISTER_FIELDS = ["register", "flops", "clocked_cycles", "data_changes", "steady_share_pct",
                   "clock_internal_mW", "clock_pin_mW", "steady_clock_mW", "note"]
HOLD_NAME = re.compile(r"hold\d+$")
REPAIR_NAME = re.compile(r"(rebuffer|split|load_slew|max_cap|max_length|wire|input|output)\d+$")
TREE_NAME = re.compile(r"(clkbuf|clkload|sram_clock_buffer)_")


def plain(name):
    return name.replace("\\", "")


def read_instances(path):
    # Read the timer's per-instance JSON report into internal, switching and leakage in mW
    # Escaped instance names keep their backslashes, which JSON does not allow
    try:
        with open(path) as handle:
            data = json.loads(handle.read().replace("\\", "\\\\"))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    rows = data if isinstance(data, list) else data.get("instances") if isinstance(data, dict) else None
    if not rows:
        fail(f"{path}: no instance rows")
    power = {}
    for row in rows:
        try:
            name = plain(row["name"])
            values = [float(row[key]) * 1e3 for key in ("internal", "switching", "leakage")]
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: cannot parse the row {row}")
        power[name] = values
    return power


def read_caps(path):
    caps = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["net", "pin_fF", "wire_fF"]:
            fail(f"{path}: header {reader.fieldnames}")
        for row in reader:
            caps[plain(row["net"])] = (float(row["pin_fF"]), float(row["wire_fF"]))
    if not caps:
        fail(f"{path}: no nets")
    return caps


def read_toggles(path, scope):
    saif = parse_saif(path)
    duration = field(saif, "DURATION")
    if duration is None:
        fail(f"{path}: no DURATION")
    group = find_scope(saif, scope.split("/"))
    nets = field(group, "NET") if group is not None else None
    if nets is None:
        fail(f"{path}: no NET group under {scope}")
    toggles = {}
    for entry in nets[1:]:
        values = {item[0]: item[1] for item in entry[1:] if isinstance(item, list) and len(item) == 2}
        if "TC" not in values:
            fail(f"{path}: net {entry[0]} has no TC")
        toggles[plain(entry[0])] = int(values["TC"])
    return int(duration[1]), toggles


def register_name(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def main():
    parser = argparse.ArgumentParser(description="power of a netlist by group and flops clocked without new data")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--instances", required=True, help="per-instance power (JSON) with the run's activity")
    parser.add_argument("--clock-only", required=True, help="per-instance power with flop data pins held still")
    parser.add_argument("--nets", required=True, help="pin and wire load of every net (CSV)")
    parser.add_argument("--saif", required=True, help="net activity of the run")
    parser.add_argument("--scope", default="nleq_tb/dut")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--design-report", required=True, help="the design's power report (JSON) of the same run")
    parser.add_argument("--out", required=True, help="groups (CSV)")
    parser.add_argument("--registers", required=True, help="registers clocked without a change of data (CSV)")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.instances, arguments.clock_only, arguments.nets,
                 arguments.saif, arguments.design_report] + arguments.liberty:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    print(f"breakdown: reading {arguments.netlist}", flush=True)
    cells = read_liberty(arguments.liberty)
    netlist = read_verilog(arguments.netlist)
    connectivity = Connectivity(netlist, cells)
    power = read_instances(arguments.instances)
    quiet = read_instances(arguments.clock_only)
    caps = read_caps(arguments.nets)
    duration, toggles = read_toggles(arguments.saif, arguments.scope)
    cycles = duration / (arguments.period_ns * 1000.0)
    print(f"breakdown: {len(power)} instances, {len(caps)} nets, {cycles:.0f} cycles", flush=True)

    # Label the cells
    clocks = clock_nets(connectivity)
    units = unit_labels(connectivity)
    scan_inputs = set()
    for instance in connectivity.instances:
        if cells[instance.cell].ff is not None and "SI" in cells[instance.cell].directions:
            net = connectivity.net_of(instance, "SI")
            if net is not None:
                scan_inputs.add(net)

    def reaches_scan_only(net, depth=0):
        # Follow buffers forward and tell whether every load is a scan input
        loads = connectivity.loads.get(net, [])
        if not loads or depth > 40:
            return False
        for load, pin in loads:
            if load is None:
                return False
            load_cell = cells[load.cell]
            if load_cell.ff is not None and pin == "SI":
                continue
            if load_cell.buffer_sense() is not None and HOLD_NAME.search(load.name):
                if reaches_scan_only(connectivity.net_of(load, load_cell.outputs[0]), depth + 1):
                    continue
            return False
        return True

    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0])
    flops = {}
    missing = []
    for instance in connectivity.instances:
        name = plain(instance.name)
        cell = cells[instance.cell]
        if name not in power:
            missing.append(name)
            continue
        internal, switching, leakage = power[name]
        outputs = [connectivity.net_of(instance, pin) for pin in cell.outputs]
        outputs = [net for net in outputs if net is not None]
        output_toggles = sum(toggles.get(plain(net), 0) for net in outputs)
        if cell.is_macro():
            group = "SRAM macros"
        elif cell.clock_gate:
            group = "clock gates"
        elif cell.ff is not None:
            group = "flops"
            flops[name] = instance
        elif any(net in clocks for net in outputs):
            group = "clock tree cells"
        elif HOLD_NAME.search(name):
            group = "hold buffers, scan paths" if outputs and reaches_scan_only(outputs[0]) \
                else "hold buffers, data paths"
        elif REPAIR_NAME.match(name) and cell.buffer_sense() is not None:
            group = "repair buffers"
        else:
            group = f"logic, {units.get(instance.name, 'top')}"

        # Split the switching power of clock nets into wire and pin loads
        if any(net in clocks for net in outputs):
            pin_cap = sum(caps.get(plain(net), (0.0, 0.0))[0] for net in outputs)
            wire_cap = sum(caps.get(plain(net), (0.0, 0.0))[1] for net in outputs)
            total = pin_cap + wire_cap
            if total > 0:
                wire = switching * wire_cap / total
                for target, share in (("clock wires", wire), ("clock sink pins", switching - wire)):
                    entry = groups[target]
                    entry[2] += share
                    entry[4] += share
                switching = 0.0
        entry = groups[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += internal + switching + leakage
        entry[5] += output_toggles
    if missing:
        fail(f"{len(missing)} instances have no power row, such as {missing[0]}")

    # Split the flops into clock-pin internal power and their own
    flop_entry = groups.pop("flops")
    clock_internal = sum(quiet[name][0] for name in flops)
    groups["flops, clock pin internal"] = [len(flops), clock_internal, 0.0, 0.0, clock_internal, 0]
    groups["flops, own (data, output, leakage)"] = [len(flops), flop_entry[1] - clock_internal, flop_entry[2],
                                                   flop_entry[3], flop_entry[4] - clock_internal, flop_entry[5]]

    # Check the sum against the design report
    try:
        with open(arguments.design_report) as handle:
            design = json.load(handle)
        design_total = float(design["Total"]["total"]) * 1e3
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the design total from {arguments.design_report}: {error}")
    total = sum(entry[4] for entry in groups.values())
    if abs(total - design_total) > 0.005 * design_total:
        fail(f"groups add to {total:.4f} mW, the design report says {design_total:.4f} mW")
    print(f"breakdown: groups add to {total:.4f} mW against {design_total:.4f} mW in the design report", flush=True)

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(GROUP_FIELDS)
        for group in sorted(groups, key=lambda key: -groups[key][4]):
            count, internal, switching, leakage, group_total, output_toggles = groups[group]
            rate = output_toggles / cycles / count if count else 0.0
            writer.writerow([group, count, f"{internal:.4f}", f"{switching:.4f}", f"{leakage:.5f}",
                             f"{group_total:.4f}", f"{rate:.4f}"])
        writer.writerow(["standard cells", sum(groups[key][0] for key in groups if key != "SRAM macros"
                                               and not key.startswith("flops, own")),
                         "", "", f"{sum(groups[key][3] for key in groups if key != 'SRAM macros'):.5f}",
                         f"{sum(groups[key][4] for key in groups if key != 'SRAM macros'):.4f}", ""])
        writer.writerow(["block", "", "", "", f"{sum(entry[3] for entry in groups.values()):.5f}",
                         f"{total:.4f}", ""])
    print(f"wrote {arguments.out}", flush=True)

    # Count the cycles in which each register is clocked and its data stays
    banks = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for name, instance in flops.items():
        cell = cells[instance.cell]
        clock_pin = cell.ff.get("clocked_on", "").strip()
        clock_net = connectivity.net_of(instance, clock_pin)
        output = next((connectivity.net_of(instance, pin) for pin in cell.outputs
                       if connectivity.net_of(instance, pin) is not None), None)
        if clock_net is None or output is None:
            fail(f"{name}: clock or output not connected")
        clocked = toggles.get(plain(clock_net), 0) // 2
        changes = toggles.get(plain(output), 0)
        pin_cap, wire_cap = caps.get(plain(clock_net), (0.0, 0.0))
        bank = banks[register_name(name)]
        bank[0] += 1
        bank[1] += clocked
        bank[2] += min(changes, clocked)
        bank[3] += quiet[name][0]

        # Give the flop its share of the clock net's switching power by pin load
        driver = connectivity.driver(clock_net)
        if driver and driver[0] is not None and pin_cap + wire_cap > 0:
            driver_power = power[plain(driver[0].name)][1]
            loads = len(connectivity.loads.get(clock_net, [])) or 1
            bank[4] += driver_power * (pin_cap / (pin_cap + wire_cap)) / loads
    rows = []
    for register, (count, clocked, changes, internal, pin_power) in banks.items():
        steady = 1.0 - changes / clocked if clocked else 0.0
        rows.append([register, count, clocked / count, changes / count, 100.0 * steady, internal, pin_power,
                     (internal + pin_power) * steady])
    rows.sort(key=lambda row: -row[7])
    with open(arguments.registers, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(REGISTER_FIELDS)
        for register, count, clocked, changes, steady, internal, pin_power, wasted in rows:
            writer.writerow([register, count, f"{clocked:.1f}", f"{changes:.1f}", f"{steady:.1f}",
                             f"{internal:.5f}", f"{pin_power:.5f}", f"{wasted:.5f}",
                             "per flop over the run"])
    steady_total = sum(row[7] for row in rows)
    print(f"wrote {arguments.registers}: {len(rows)} registers, {steady_total:.3f} mW of clock power "
          f"in cycles without a change of data", flush=True)
    for row in rows[:12]:
        print(f"  {row[0]:50s} {row[1]:5d} flops  clocked {row[2]:8.1f}  changes {row[3]:8.1f}  "
              f"steady {row[4]:5.1f}%  {row[7]:.4f} mW", flush=True)


if __name__ == "__main__":
    main_guard(main)
