#!/usr/bin/env python3
# The slicer's cosine mend (COS[2] = 3956) as a netlist for a change of the
# routed layout
#
# In each slicer, the logic that computes the point registers' inputs (the
# S3 stage: the ring radius, the cosine table, both point multipliers and
# their trees) is taken out of the routed netlist and the same logic of the
# mended RTL's synthesis (--reference) is put in, under names of its own
# (prefix SLICER_mend_). A gate of the routed stage leaves only where every
# load it has lies in that stage, so logic that the stage shares with the
# rest of the design stays. The new logic reads the same registers and ports
# as the reference, found in the routed netlist by their names and pins, and
# drives the point registers' D pins. Every other line of the routed netlist
# is written again as it was, but for the fill cells, which are laid again
# after the change.
#
# The script fails where the reference's stage reads a register or pin that
# the routed netlist lacks, or where a point register differs between them.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Connectivity, fail, main_guard, read_liberty, read_verilog  # noqa: E402

LANE_MARKERS = ("s3_point_i_", "s3_point_q_")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    if name in ("1'b0", "1'b1"):
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", name)
    if match and match.group(1) in PORT_BUSES:
        return name
    return "\\" + name + " "


PORT_BUSES = set()


class Side:
    def __init__(self, path, cells):
        self.netlist = read_verilog(path, log=lambda *_: None)
        self.connectivity = Connectivity(self.netlist, cells)
        self.cells = cells
        self.by_name = {plain(instance.name): instance for instance in self.connectivity.instances}

    def sequential(self, instance):
        cell = self.cells[instance.cell]
        return cell.sequential or cell.is_macro()

    def point_registers(self, slicer):
        return sorted(name for name, instance in self.by_name.items()
                      if name.startswith(slicer + ".") and self.sequential(instance)
                      and any(marker in name for marker in LANE_MARKERS))

    def fan_in(self, nets):
        gates = {}
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            driver = self.connectivity.driver(net)
            if driver is None or driver[0] is None:
                continue
            instance = driver[0]
            if self.sequential(instance) or id(instance) in gates:
                continue
            gates[id(instance)] = instance
            for pin in self.cells[instance.cell].inputs:
                stack.append(self.connectivity.net_of(instance, pin))
        return gates


def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("--reference", required=True, help="synthesis of the mended RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--slicer", nargs="+", default=["u_slicer0", "u_slicer1"])
    parser.add_argument("--out", required=True, help="changed netlist")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty, log=lambda *_: None)
    routed = Side(args.netlist, cells)
    reference = Side(args.reference, cells)
    PORT_BUSES.update(routed.netlist.buses)
    report = []
    removed = set()
    d_nets = {}
    new_instances = []
    new_wires = []

    for slicer in args.slicer:
        registers = routed.point_registers(slicer)
        if not registers or registers != reference.point_registers(slicer):
            fail(f"{slicer}: point registers differ between the routed netlist and the reference")
        routed_d = {name: routed.connectivity.net_of(routed.by_name[name], "D") for name in registers}
        reference_d = {name: reference.connectivity.net_of(reference.by_name[name], "D") for name in registers}

        # Routed gates of the stage that serve it alone
        stage = routed.fan_in(routed_d.values())
        endpoints = {(name, "D") for name in registers}
        changed = True
        while changed:
            changed = False
            for key, instance in list(stage.items()):
                for pin in routed.cells[instance.cell].outputs:
                    net = routed.connectivity.net_of(instance, pin)
                    for load, load_pin in routed.connectivity.loads.get(net, []):
                        inside = load is not None and (id(load) in stage
                                                       or (plain(load.name), load_pin) in endpoints)
                        if not inside:
                            del stage[key]
                            changed = True
                            break
                    if key not in stage:
                        break
                if key not in stage:
                    continue
        removed |= {plain(instance.name) for instance in stage.values()}

        # The reference's stage under new names
        prefix = f"{slicer}_mend_"
        gates = reference.fan_in(reference_d.values())
        internal = set()
        for instance in gates.values():
            for pin in cells[instance.cell].outputs:
                net = reference.connectivity.net_of(instance, pin)
                if net is not None:
                    internal.add(net)

        def mapped(net):
            if net is None or net in ("1'b0", "1'b1"):
                return net
            if net in internal:
                return prefix + net
            driver = reference.connectivity.driver(net)
            if driver is None:
                fail(f"{slicer}: reference net {net} has no driver")
            instance, pin = driver
            if instance is None:
                return net
            name = plain(instance.name)
            if name not in routed.by_name:
                fail(f"{slicer}: the routed netlist has no {name}")
            routed_net = routed.connectivity.net_of(routed.by_name[name], pin)
            if routed_net is None:
                fail(f"{slicer}: {name}/{pin} is not connected in the routed netlist")
            return routed_net

        for instance in sorted(gates.values(), key=lambda item: plain(item.name)):
            cell = cells[instance.cell]
            pins = []
            for pin in cell.outputs + cell.inputs:
                net = reference.connectivity.net_of(instance, pin)
                if net is not None:
                    pins.append(f".{pin}({escaped(mapped(net))})")
            new_instances.append(f" {instance.cell} {escaped(prefix + plain(instance.name))} ({', '.join(pins)});")
        new_wires.extend(sorted(prefix + net for net in internal))
        for name in registers:
            d_nets[name] = mapped(reference_d[name])
        report.append(f"{slicer}: {len(stage)} routed gates leave, {len(gates)} gates of the reference come in, "
                      f"{len(registers)} point registers rewired")

    # Write the routed netlist again with the change
    with open(args.netlist) as handle:
        text = handle.read()
    statements = re.split(r"(?<=;)\n", text)
    out = []
    wires_written = False
    dropped = 0
    for statement in statements:
        body = statement.strip()
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", body)
        if body.startswith("wire") or body.startswith("input") or body.startswith("output") or body.startswith("module"):
            out.append(statement)
            continue
        if body == "endmodule" or body.startswith("endmodule"):
            out.append("\n".join(new_instances))
            out.append(statement)
            continue
        if match:
            name = plain(match.group(2))
            if not wires_written:
                out.append("\n".join(f" wire {escaped(net)};" for net in new_wires))
                wires_written = True
            if name in removed:
                dropped += 1
                continue
            # Fill cells are laid again after the change
            if match.group(1).startswith("FILLER"):
                continue
            if name in d_nets:
                statement, count = re.subn(r"\.D\((\\\S+ |[^)\s]+)\s*\)", f".D({escaped(d_nets[name])})", statement)
                if count != 1:
                    fail(f"{name}: its D pin was not found in the routed netlist")
        out.append(statement)
    if dropped != len(removed):
        fail(f"{len(removed)} gates to take out, {dropped} found")
    with open(args.out, "w") as handle:
        handle.write("// Written by scripts/slicer_swap.py: the routed netlist with the slicers' S3 stage of the"
                     " mended RTL's synthesis\n")
        handle.write("\n".join(out))
        if not text.endswith("\n"):
            handle.write("\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("slicer_swap: " + "; ".join(report))


if __name__ == "__main__":
    main_guard(run)
