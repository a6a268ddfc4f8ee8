#!/usr/bin/env python3
# Adaptation loop length in register stages

import argparse
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Connectivity, fail, main_guard, read_liberty, read_verilog  # noqa: E402
from metric_file import write_metrics  # noqa: E402


def glob_regex(pattern):
    # Only * and ? are wildcards, so that brackets in names match themselves
    parts = []
    for character in pattern:
        if character == "*":
            parts.append(".*")
        elif character == "?":
            parts.append(".")
        else:
            parts.append(re.escape(character))
    return re.compile("".join(parts) + r"\Z")


def bank_name(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def stage_graph(connectivity, scan_pins):
    cells = connectivity.cells

    # Number the register stages: flip-flops, latches other than clock gates, and macros
    stages = []
    stage_of = {}
    combinational = []
    for instance in connectivity.instances:
        cell = cells[instance.cell]
        if cell.clock_gate:
            continue
        if cell.sequential or cell.is_macro():
            stage_of[instance.name] = len(stages)
            stages.append(instance)
        elif cell.outputs:
            combinational.append(instance)
    print(f"{len(stages)} register stages (flip-flops and macros), "
          f"{len(combinational)} combinational cells", flush=True)

    # Mark the nets that stages drive
    sources = {}
    for index, instance in enumerate(stages):
        cell = cells[instance.cell]
        for pin in instance.pins:
            if cell.directions.get(pin) != "output":
                continue
            for name in Connectivity.pin_names(cell, pin, len(instance.pins[pin])):
                net = connectivity.net_of(instance, name)
                if net is not None:
                    sources[net] = sources.get(net, 0) | (1 << index)

    # Propagate through combinational cells in topological order
    pending = {}
    for instance in combinational:
        cell = cells[instance.cell]
        inputs = []
        for pin in cell.inputs:
            if pin in instance.pins:
                inputs.extend(connectivity.net_of(instance, name)
                              for name in Connectivity.pin_names(cell, pin, len(instance.pins[pin])))
        pending[instance.name] = (instance, [net for net in inputs if net is not None])
    driver_of = {}
    for instance in combinational:
        cell = cells[instance.cell]
        for pin in cell.outputs:
            if pin in instance.pins:
                for name in Connectivity.pin_names(cell, pin, len(instance.pins[pin])):
                    net = connectivity.net_of(instance, name)
                    if net is not None:
                        driver_of[net] = instance.name
    state = {}
    for start in list(pending):
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in state and state[name] == "done":
                continue
            instance, inputs = pending[name]
            if not expanded:
                if state.get(name) == "open":
                    fail(f"combinational loop through {name}")
                state[name] = "open"
                stack.append((name, True))
                for net in inputs:
                    before = driver_of.get(net)
                    if before is not None and state.get(before) != "done":
                        if state.get(before) == "open":
                            fail(f"combinational loop through {before} and {name}")
                        stack.append((before, False))
                continue
            value = 0
            for net in inputs:
                value |= sources.get(net, 0)
            cell = cells[instance.cell]
            for pin in cell.outputs:
                if pin in instance.pins:
                    for pin_name in Connectivity.pin_names(cell, pin, len(instance.pins[pin])):
                        net = connectivity.net_of(instance, pin_name)
                        if net is not None:
                            sources[net] = sources.get(net, 0) | value
            state[name] = "done"

    # Collect the stage-to-stage edges through data inputs
    edges = [[] for _ in stages]
    edge_count = 0
    for index, instance in enumerate(stages):
        cell = cells[instance.cell]
        excluded = set(cell.clock_pins) | set(scan_pins)
        if cell.ff is not None:
            excluded.add(cell.ff.get("clocked_on", "").strip())
        value = 0
        for pin in cell.inputs:
            if pin in excluded or pin not in instance.pins:
                continue
            for name in Connectivity.pin_names(cell, pin, len(instance.pins[pin])):
                net = connectivity.net_of(instance, name)
                if net is not None:
                    value |= sources.get(net, 0)
        while value:
            low = value & -value
            edges[low.bit_length() - 1].append(index)
            value ^= low
            edge_count += 1
    print(f"{edge_count} stage-to-stage edges", flush=True)
    return stages, edges


def register_name(name):
    # Strip the bit index and the register suffix, keeping the indices of arrays
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def shortest_loop(members, edges, marks, waypoint_count, limit):
    # Breadth-first search over (stage, waypoints passed) from every bit of one register;
    # each stage entered is one cycle, and the loop ends on any bit of the same register
    parent = {}
    queue = deque()
    for member in members:
        parent[(member, 0)] = None
        queue.append((member, 0, 0))
    while queue:
        stage, passed, distance = queue.popleft()
        if distance >= limit:
            break
        for following in edges[stage]:
            reached = passed
            if reached < waypoint_count and marks[following][reached]:
                reached += 1
            if following in members and reached == waypoint_count:
                path = [following, stage]
                node = (stage, passed)
                while parent[node] is not None:
                    node = parent[node]
                    path.append(node[0])
                return distance + 1, list(reversed(path))
            key = (following, reached)
            if key not in parent:
                parent[key] = (stage, passed)
                queue.append((following, reached, distance + 1))
    return None, None


def main():
    parser = argparse.ArgumentParser(description="adaptation loop length in register stages")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="registers the loop starts and ends at (glob)")
    parser.add_argument("--through", nargs="+", required=True,
                        help="register groups the loop passes in this order (globs)")
    parser.add_argument("--scan-pins", default="SI,SE", help="flip-flop inputs that are not data")
    parser.add_argument("--maximum", type=int, default=14, help="longest allowed loop in cycles")
    parser.add_argument("--out", required=True, help="result file (CSV)")
    arguments = parser.parse_args()

    print(f"loop length: reading {arguments.netlist}", flush=True)
    for path in [arguments.netlist] + arguments.liberty:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    cells = read_liberty(arguments.liberty)
    netlist = read_verilog(arguments.netlist)
    connectivity = Connectivity(netlist, cells)
    stages, edges = stage_graph(connectivity, [pin for pin in arguments.scan_pins.split(",") if pin])

    # Mark the start registers and the waypoint groups
    start = glob_regex(arguments.start)
    waypoints = [glob_regex(pattern) for pattern in arguments.through]
    marks = [[bool(pattern.match(stage.name)) for pattern in waypoints] for stage in stages]
    sources = [index for index, stage in enumerate(stages) if start.match(stage.name)]
    if not sources:
        fail(f"no register matches {arguments.start}")
    for position, pattern in enumerate(arguments.through):
        count = sum(1 for mark in marks if mark[position])
        if count == 0:
            fail(f"no register matches {pattern}")
        print(f"waypoint {position + 1}: {pattern} ({count} registers)")
    print(f"start and end: {arguments.start} ({len(sources)} registers)", flush=True)

    # Measure the shortest loop of every start register
    registers = {}
    for source in sources:
        registers.setdefault(register_name(stages[source].name), set()).add(source)
    lengths = {}
    paths = {}
    limit = 4 * arguments.maximum
    for name, members in sorted(registers.items()):
        length, path = shortest_loop(members, edges, marks, len(waypoints), limit)
        lengths[name] = length
        paths[name] = path
        print(f"  {name} ({len(members)} bits): "
              + (f"{length} cycles" if length else f"no loop within {limit} stages"), flush=True)
    missing = [name for name, length in lengths.items() if length is None]
    if missing:
        fail(f"{len(missing)} start registers have no loop through every waypoint within "
             f"{limit} stages: {', '.join(missing[:4])}")
    shortest = min(lengths.values())
    longest = max(lengths.values())
    worst = max(sorted(lengths), key=lambda name: lengths[name])

    # Report
    print(f"loop of {worst} ({longest} cycles):")
    for cycle, index in enumerate(paths[worst][1:], 1):
        print(f"  {cycle:3d}  {bank_name(stages[index].name)}")
    passed = longest <= arguments.maximum
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict}: adaptation loop {longest} cycles at most over {len(registers)} registers "
          f"(shortest {shortest}), limit {arguments.maximum}", flush=True)
    write_metrics(arguments.out, [{
        "metric": "adaptation_loop_cycles", "figure": str(longest), "unit": "cycles",
        "target": f"<= {arguments.maximum}", "status": "pass" if passed else "fail",
        "input": arguments.netlist,
        "note": f"register stages from each of {len(registers)} coefficient registers back to "
                f"itself through {len(waypoints)} waypoints; {shortest} to {longest}",
    }])
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main_guard(main)
