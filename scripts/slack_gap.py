#!/usr/bin/env python3
# Setup slack of the flow's timer against sign-off's, endpoint by endpoint

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import fail, main_guard  # noqa: E402


def read_signoff(path):
    # Take the setup slack of every endpoint from sign-off's table, in ps
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "max", "setup"]:
                continue
            if len(fields) < 6:
                fail(f"{path}: cannot parse {line.strip()}")
            endpoint = fields[5]
            slack = float(fields[4]) * 1000.0
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        fail(f"{path}: no setup slack rows")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="slack gap between the flow's timer and sign-off")
    parser.add_argument("--signoff", required=True, help="sign-off's timing table of the slow corner")
    parser.add_argument("--count", type=int, default=1000, help="worst endpoints to compare")
    parser.add_argument("--endpoints", help="write the worst endpoints' names to this file and stop")
    parser.add_argument("--flow", help="the flow's slack of those endpoints, in ps")
    parser.add_argument("--out", help="comparison table (TSV)")
    arguments = parser.parse_args()

    signoff = read_signoff(arguments.signoff)
    worst = sorted(signoff, key=signoff.get)[:arguments.count]
    if len(worst) < arguments.count:
        fail(f"{arguments.signoff} holds {len(worst)} endpoints, {arguments.count} asked for")
    if arguments.endpoints:
        with open(arguments.endpoints, "w") as handle:
            handle.write("\n".join(worst) + "\n")
        print(f"gap: {len(worst)} endpoints from {signoff[worst[0]]:.1f} to {signoff[worst[-1]]:.1f} ps "
              f"written to {arguments.endpoints}", flush=True)
        return
    if not arguments.flow or not arguments.out:
        fail("give --endpoints, or --flow and --out")

    flow = {}
    with open(arguments.flow) as handle:
        for line in handle:
            name, value = line.rstrip("\n").split("\t")
            flow[name] = float(value)
    missing = [name for name in worst if name not in flow]
    if missing:
        fail(f"{len(missing)} endpoints have no flow slack, such as {missing[0]}")

    # The gap is how much the flow's timer reads better than sign-off
    gaps = [flow[name] - signoff[name] for name in worst]
    ordered = sorted(gaps)
    with open(arguments.out, "w") as handle:
        handle.write("endpoint\tsignoff_ps\tflow_ps\tgap_ps\n")
        for name, gap in zip(worst, gaps):
            handle.write(f"{name}\t{signoff[name]:.1f}\t{flow[name]:.1f}\t{gap:.1f}\n")
    print(f"gap: {len(gaps)} worst endpoints, sign-off {signoff[worst[0]]:.1f} to {signoff[worst[-1]]:.1f} ps",
          flush=True)
    print(f"gap: flow minus sign-off mean {statistics.mean(gaps):.1f} ps, median {statistics.median(gaps):.1f}, "
          f"99th percentile {ordered[int(0.99 * (len(ordered) - 1))]:.1f}, largest {ordered[-1]:.1f}, "
          f"smallest {ordered[0]:.1f}", flush=True)
    print(f"gap: {sum(1 for gap in gaps if gap > 0)} endpoints read better in the flow, "
          f"{sum(1 for gap in gaps if gap > 5)} by over 5 ps; wrote {arguments.out}", flush=True)


if __name__ == "__main__":
    main_guard(main)
