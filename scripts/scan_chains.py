#!/usr/bin/env python3
# Scan chains traced through a stitched netlist

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Connectivity, evaluate, fail, main_guard, read_liberty, read_verilog  # noqa: E402


def shift_sense(cell, scan_in, scan_enable):
    # Return each output pin's sense with respect to the scan input while shifting
    ff = cell.ff
    if ff is None or "next_state" not in ff:
        fail(f"{cell.name} is not a flip-flop with a next state")
    state, *rest = ff["variables"]
    complement = rest[0] if rest else None
    senses = {}
    for output in cell.outputs:
        function = cell.functions.get(output)
        if function is None:
            fail(f"{cell.name}/{output} has no function")
        values = []
        for scan_value in (0, 1):
            # The result must not depend on the other inputs while shifting
            results = set()
            for others in (0, 1):
                inputs = {pin: others for pin in cell.inputs}
                inputs[scan_in] = scan_value
                inputs[scan_enable] = 1
                next_state = evaluate(ff["next_state"], inputs)
                variables = {state: next_state}
                if complement:
                    variables[complement] = 1 - next_state
                results.add(evaluate(function, variables))
            if len(results) != 1:
                fail(f"{cell.name}/{output} depends on other inputs while {scan_enable} is 1")
            values.append(results.pop())
        if values == [0, 1]:
            senses[output] = 1
        elif values == [1, 0]:
            senses[output] = -1
        else:
            fail(f"{cell.name}/{output} does not follow {scan_in} while {scan_enable} is 1")
    return senses


def scan_endpoints(connectivity, net, sense, scan_in, scan_out_ports, seen=None):
    # Follow a net through buffers and inverters to scan inputs and scan output ports
    seen = set() if seen is None else seen
    if net in seen:
        fail(f"buffer loop at net {net}")
    seen.add(net)
    found = []
    for instance, pin in connectivity.loads.get(net, []):
        if instance is None:
            if pin in scan_out_ports:
                found.append((None, pin, sense))
            continue
        cell = connectivity.cells[instance.cell]
        if cell.ff is not None and pin == scan_in:
            found.append((instance, pin, sense))
            continue
        buffer = cell.buffer_sense()
        if buffer is not None:
            following = connectivity.net_of(instance, cell.outputs[0])
            if following is not None:
                found.extend(scan_endpoints(connectivity, following, sense * buffer, scan_in,
                                            scan_out_ports, seen))
    return found


def compare_order(path, traced, count):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    written = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            written.setdefault(int(words[0]), {})[int(words[1])] = words[2]
    if sorted(written) != list(range(count)):
        fail(f"{path} lists chains {sorted(written)}")
    for index in range(count):
        positions = written[index]
        if sorted(positions) != list(range(len(positions))):
            fail(f"{path}: chain {index} has gaps in its positions")
        order = [positions[position] for position in range(len(positions))]
        netlist_order = traced.get(index, [])
        if order != netlist_order:
            for position in range(max(len(order), len(netlist_order))):
                in_file = order[position] if position < len(order) else "nothing"
                in_netlist = netlist_order[position] if position < len(netlist_order) else "nothing"
                if in_file != in_netlist:
                    break
            fail(f"chain {index} differs from {path} at position {position}: the netlist has "
                 f"{in_netlist}, the file {in_file}")
    print(f"the traced chains agree with {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in-port", default="scan_in")
    parser.add_argument("--scan-out-port", default="scan_out")
    parser.add_argument("--scan-in-pin", default="SI", help="scan data input of the scan flip-flops")
    parser.add_argument("--scan-enable-pin", default="SE", help="scan enable of the scan flip-flops")
    parser.add_argument("--order", help="chain order written by the flow (chain, position, instance)")
    parser.add_argument("--table", required=True, help="chain table to write (simulator arguments)")
    arguments = parser.parse_args()

    print(f"scan chains: reading {arguments.netlist}", flush=True)
    for path in [arguments.netlist] + arguments.liberty:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    cells = read_liberty(arguments.liberty)
    netlist = read_verilog(arguments.netlist)
    connectivity = Connectivity(netlist, cells)
    scan_in_ports = [f"{arguments.scan_in_port}[{index}]" for index in range(arguments.chains)]
    scan_out_ports = {f"{arguments.scan_out_port}[{index}]": index for index in range(arguments.chains)}
    inputs = set(netlist.port_bits("input"))
    outputs = set(netlist.port_bits("output"))
    for port in scan_in_ports:
        if port not in inputs:
            fail(f"{arguments.netlist} has no input port {port}")
    for port in scan_out_ports:
        if port not in outputs:
            fail(f"{arguments.netlist} has no output port {port}")

    # Trace each chain from its scan input port
    senses = {}
    on_chain = {}
    chains = []
    traced = {}
    for index, port in enumerate(scan_in_ports):
        net = connectivity.root(port)
        sense = 1
        length = 0
        first = last = None
        while True:
            found = scan_endpoints(connectivity, net, sense, arguments.scan_in_pin, scan_out_ports)
            if not found:
                where = f"after {last.name}" if last else f"at {port}"
                fail(f"no stitched scan chain: chain {index} ends {where}, "
                     f"which reaches no scan input and no scan output port")
            if len(found) > 1:
                names = [f"{instance.name}/{pin}" if instance else pin for instance, pin, _ in found]
                fail(f"chain {index} forks after {last.name if last else port}: {', '.join(names[:4])}")
            instance, pin, sense = found[0]
            if instance is None:
                if length == 0:
                    fail(f"chain {index} joins {port} to {pin} with no flip-flop")
                chains.append({"index": index, "out": scan_out_ports[pin], "length": length,
                               "invert": int(sense < 0), "first": first, "last": last})
                break
            if instance.name in on_chain:
                fail(f"{instance.name} is on chain {on_chain[instance.name]} and again on chain {index}")
            on_chain[instance.name] = index
            traced.setdefault(index, []).append(instance.name)
            cell = cells[instance.cell]
            if cell.name not in senses:
                senses[cell.name] = shift_sense(cell, arguments.scan_in_pin, arguments.scan_enable_pin)
            enable = connectivity.net_of(instance, arguments.scan_enable_pin)
            if enable is None:
                fail(f"{instance.name} has no scan enable connection")
            outputs_used = [(output, connectivity.net_of(instance, output))
                            for output in cell.outputs if connectivity.net_of(instance, output)]
            if not outputs_used:
                fail(f"{instance.name} drives nothing")
            length += 1
            first = first or instance
            last = instance
            following = []
            for output, output_net in outputs_used:
                for entry in scan_endpoints(connectivity, output_net, sense * senses[cell.name][output],
                                            arguments.scan_in_pin, scan_out_ports):
                    following.append((output, output_net, entry))
            if len(following) != 1:
                if not following:
                    fail(f"no stitched scan chain: chain {index} ends after {instance.name}, "
                         f"which reaches no scan input and no scan output port")
                names = [f"{entry[0].name}/{entry[1]}" if entry[0] else entry[1] for _, _, entry in following]
                fail(f"chain {index} forks after {instance.name}: {', '.join(names[:4])}")
            output, net, _ = following[0]
            sense = sense * senses[cell.name][output]
        print(f"chain {index}: {length} flip-flops from {port} to {arguments.scan_out_port}"
              f"[{chains[-1]['out']}], {'inverting' if chains[-1]['invert'] else 'not inverting'}",
              flush=True)

    # Check the mapping and full scan
    outs = Counter(chain["out"] for chain in chains)
    if any(count > 1 for count in outs.values()):
        fail(f"several chains end at one scan output: {dict(outs)}")
    flops = [instance for instance in connectivity.instances if cells[instance.cell].ff is not None]
    off_chain = [instance.name for instance in flops if instance.name not in on_chain]
    lengths = [chain["length"] for chain in chains]
    print(f"{len(on_chain)} of {len(flops)} flip-flops on {len(chains)} chains, "
          f"lengths {min(lengths)} to {max(lengths)}")
    if off_chain:
        banks = Counter(re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*$", "", name)) for name in off_chain)
        listing = ", ".join(f"{bank} ({count})" for bank, count in banks.most_common(6))
        fail(f"{len(off_chain)} flip-flops are on no chain: {listing}")

    # Compare with the order that the flow wrote
    if arguments.order:
        compare_order(arguments.order, traced, arguments.chains)

    # Write the chain table as simulator arguments
    folder = os.path.dirname(arguments.table)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(arguments.table, "w") as handle:
        for chain in chains:
            handle.write(f"+chain{chain['index']}_length={chain['length']} "
                         f"+chain{chain['index']}_invert={chain['invert']} "
                         f"+chain{chain['index']}_out={chain['out']}\n")
    print(f"wrote {arguments.table}", flush=True)


if __name__ == "__main__":
    main_guard(main)
