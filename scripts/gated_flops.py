#!/usr/bin/env python3
# Share of flip-flops behind clock gates

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Connectivity, fail, main_guard, read_liberty, read_verilog  # noqa: E402
from metric_file import write_metrics  # noqa: E402


def clock_source(connectivity, net):
    # Follow a clock net back through buffers and inverters to its source
    hops = 0
    while True:
        driver = connectivity.driver(net)
        if driver is None:
            return "undriven", net, hops
        instance, pin = driver
        if instance is None:
            return "port", pin, hops
        cell = connectivity.cells[instance.cell]
        if cell.clock_gate:
            return "gate", instance.name, hops
        if cell.buffer_sense() is None:
            return "logic", f"{instance.name} ({instance.cell})", hops
        net = connectivity.net_of(instance, cell.inputs[0])
        if net is None:
            return "undriven", f"{instance.name}/{cell.inputs[0]}", hops
        hops += 1
        if hops > 200:
            fail(f"clock path through {instance.name} is longer than 200 buffers")


def group_name(name):
    # Strip bit indices and the register suffix to name a register bank
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def main():
    parser = argparse.ArgumentParser(description="share of flip-flops behind clock gates")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--minimum", type=float, default=92.0, help="smallest gated share in percent")
    parser.add_argument("--out", required=True, help="result file (CSV)")
    arguments = parser.parse_args()

    print(f"gated flops: reading {arguments.netlist}", flush=True)
    for path in [arguments.netlist] + arguments.liberty:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    cells = read_liberty(arguments.liberty)
    netlist = read_verilog(arguments.netlist)
    connectivity = Connectivity(netlist, cells)

    # Trace every flip-flop's clock pin
    kinds = Counter()
    ungated = Counter()
    gates = Counter()
    depth = Counter()
    flops = 0
    for instance in connectivity.instances:
        cell = cells[instance.cell]
        if cell.ff is None:
            continue
        flops += 1
        clock_pin = cell.ff.get("clocked_on", "").strip()
        if not re.fullmatch(r"\w+", clock_pin):
            fail(f"{instance.name}: {cell.name} is clocked on {clock_pin!r}, not on a pin")
        net = connectivity.net_of(instance, clock_pin)
        if net is None:
            fail(f"{instance.name}: clock pin {clock_pin} is not connected")
        kind, source, hops = clock_source(connectivity, net)
        kinds[kind] += 1
        depth[hops] += 1
        if kind == "gate":
            gates[source] += 1
        else:
            ungated[(kind, source, group_name(instance.name))] += 1
    if flops == 0:
        fail(f"{arguments.netlist} has no flip-flop")
    for kind in ("undriven", "logic"):
        if kinds[kind]:
            examples = [f"{group} from {source}" for (found, source, group), _ in ungated.items()
                        if found == kind][:5]
            fail(f"{kinds[kind]} flip-flops have a clock from {kind}: {'; '.join(examples)}")

    # Report
    share = 100.0 * kinds["gate"] / flops
    print(f"flip-flops {flops}: {kinds['gate']} behind {len(gates)} clock gates, "
          f"{kinds['port']} straight from a clock port")
    print("buffers between source and flip-flop: "
          + ", ".join(f"{hops}: {count}" for hops, count in sorted(depth.items())))
    print("ungated register banks:")
    for (kind, source, group), count in sorted(ungated.items(), key=lambda item: -item[1]):
        print(f"  {count:5d}  {group}  (clock from {kind} {source})")
    passed = share >= arguments.minimum
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict}: {share:.2f}% of flip-flops behind clock gates, minimum {arguments.minimum:g}%",
          flush=True)
    write_metrics(arguments.out, [{
        "metric": "gated_flops_pct", "figure": f"{share:.2f}", "unit": "%",
        "target": f">= {arguments.minimum:g}", "status": "pass" if passed else "fail",
        "input": arguments.netlist,
        "note": f"{kinds['gate']} of {flops} flip-flops behind {len(gates)} clock gates",
    }])
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main_guard(main)
