#!/usr/bin/env python3
# Net activity of a simulation turned into pin activity of a netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import fail, main_guard, read_verilog  # noqa: E402

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()"]+')


def parse_saif(path):
    # Read the SAIF file into nested lists
    with open(path) as handle:
        text = handle.read()
    stack = [[]]
    for match in SAIF_TOKEN.finditer(text):
        token = match.group()
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail(f"{path}: unbalanced parentheses")
            closed = stack.pop()
            stack[-1].append(closed)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        fail(f"{path}: not one SAIFILE")
    return stack[0][0]


def field(group, name):
    for item in group:
        if isinstance(item, list) and item[:1] == [name]:
            return item
    return None


def find_scope(group, scope):
    for name in scope:
        group = next((item for item in group if isinstance(item, list)
                      and item[:2] == ["INSTANCE", name]), None)
        if group is None:
            return None
    return group


def main():
    parser = argparse.ArgumentParser(description="copy each net's activity to the pins on the net")
    parser.add_argument("netlist")
    parser.add_argument("saif", help="activity of the netlist's nets")
    parser.add_argument("--scope", default="nleq_tb/dut", help="instance path of the netlist in the SAIF")
    parser.add_argument("--out", required=True, help="SAIF file with pin activity")
    parser.add_argument("--summary", help="file for the annotated and unknown shares")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.saif):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    netlist = read_verilog(arguments.netlist)
    saif = parse_saif(arguments.saif)
    duration = field(saif, "DURATION")
    timescale = field(saif, "TIMESCALE")
    if duration is None or timescale is None:
        fail(f"{arguments.saif}: no DURATION or TIMESCALE")
    scope = find_scope(saif, arguments.scope.split("/"))
    if scope is None:
        fail(f"{arguments.saif}: no instance {arguments.scope}")
    nets = field(scope, "NET")
    if nets is None:
        fail(f"{arguments.saif}: {arguments.scope} has no NET group")

    # Take each net's durations and toggle count
    activity = {}
    for entry in nets[1:]:
        if not isinstance(entry, list) or len(entry) < 2:
            fail(f"{arguments.saif}: cannot parse net entry {entry}")
        name = entry[0].replace("\\", "")
        values = {item[0]: item[1] for item in entry[1:] if isinstance(item, list) and len(item) == 2}
        if not {"T0", "T1", "TC"} <= set(values):
            fail(f"{arguments.saif}: net {name} lacks T0, T1 or TC")

        # Check that the states fill the run, since time not accounted for would hide unknowns
        try:
            covered = sum(int(values.get(key, "0")) for key in ("T0", "T1", "TX"))
        except ValueError:
            fail(f"{arguments.saif}: cannot parse the durations of net {name}")
        if covered != int(duration[1]):
            fail(f"{arguments.saif}: net {name} has T0, T1 and TX adding to {covered}, not {duration[1]}")
        activity[name] = values
    print(f"read {len(activity)} nets over {duration[1]} {' '.join(timescale[1:])} from {arguments.saif}",
          flush=True)

    # Give every pin the activity of its net
    lines = []
    pins = 0
    annotated = 0
    unknown_time = 0
    unknown_nets = {}
    for instance in netlist.instances:
        entries = []
        for pin, bits in instance.pins.items():
            names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            for name, bit in zip(names, bits):
                if bit.startswith("1'b"):
                    continue
                pins += 1
                values = activity.get(bit)
                if values is None:
                    continue
                annotated += 1
                unknown_time += int(values.get("TX", "0"))
                if int(values.get("TX", "0")):
                    unknown_nets[bit] = unknown_nets.get(bit, 0) + 1
                durations = " ".join(f"({key} {values[key]})" for key in ("T0", "T1", "TX", "TC")
                                     if key in values)
                entries.append(f"({name} {durations})")
        if entries:
            lines.append(f"(INSTANCE {instance.name}\n(NET\n" + "\n".join(entries) + "\n)\n)")
    ports = []
    for name in netlist.ports:
        for bit in netlist.expand(name):
            values = activity.get(bit)
            if values is not None:
                durations = " ".join(f"({key} {values[key]})" for key in ("T0", "T1", "TX", "TC")
                                     if key in values)
                ports.append(f"({bit} {durations})")
    if pins == 0:
        fail(f"{arguments.netlist} has no connected pin")
    if annotated == 0:
        fail(f"no pin of {arguments.netlist} is on a net of {arguments.saif}")

    # Write the pin activity under the same scope
    scope_names = arguments.scope.split("/")
    with open(arguments.out, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n'
                     f"(DIVIDER / )\n(TIMESCALE {' '.join(timescale[1:])})\n(DURATION {duration[1]})\n")
        for name in scope_names:
            handle.write(f"(INSTANCE {name}\n")
        handle.write("(NET\n" + "\n".join(ports) + "\n)\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(")\n" * len(scope_names) + ")\n")
    share = 100.0 * annotated / pins
    unknown = 100.0 * unknown_time / (annotated * int(duration[1]))
    print(f"{annotated} of {pins} connected pins take a net's activity ({share:.1f}%), "
          f"unknown for {unknown:.2f}% of their time; wrote {arguments.out}", flush=True)

    # Name the nets that leave the most pin time unknown
    worst = sorted(unknown_nets, key=lambda net: -unknown_nets[net] * int(activity[net]["TX"]))[:5]
    for net in worst:
        print(f"  unknown: net {net} on {unknown_nets[net]} pins for "
              f"{100.0 * int(activity[net]['TX']) / int(duration[1]):.1f}% of the window", flush=True)
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(f"annotated_pct {share:.2f}\nunknown_pct {unknown:.3f}\n"
                         f"annotated_pins {annotated}\nunknown_nets {len(unknown_nets)}\n")


if __name__ == "__main__":
    main_guard(main)
