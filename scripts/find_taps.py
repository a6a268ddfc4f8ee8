#!/usr/bin/env python3
# Nets of a routed netlist by their function

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Connectivity, evaluate, fail, main_guard, read_liberty, read_verilog  # noqa: E402

WIDTH = 1024

# The saturation may be built from the sum bits without a select net of its own
OPTIONAL = {"overflow_i", "overflow_q"}
MASK = (1 << WIDTH) - 1


# Turn a Liberty function into a Python expression over bit vectors
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|[01]", text)
    out = []
    for index, token in enumerate(tokens):
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "!":
            out.append("~")
        elif token in ("(", ")"):
            out.append(token)
        elif token == "'":
            fail(f"postfix complement in {text} is not handled")
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        else:
            out.append(f"v[{token!r}]")
        if index + 1 < len(tokens):
            following = tokens[index + 1]
            joins = token not in ("(", "!", "*", "&", "+", "|", "^") and following not in (")", "*", "&", "+",
                                                                                           "|", "^", "'")
            if joins:
                out.append("&")
    return eval(f"lambda v: ({' '.join(out)}) & MASK", {"MASK": MASK})


# Value of a flop's output from the value that it captured
# The kit's flops store the complement of D in their first state variable.
def flop_output(cell, pin, state):
    function = cell.functions.get(pin, "").replace(" ", "").strip("()")
    stored, complement = (cell.ff["variables"] + [None, None])[:2]
    inputs = {name: 0 for name in cell.inputs}
    inputs["D"] = 1
    first = state if evaluate(cell.ff["next_state"], inputs) == 1 else ~state & MASK
    if function == stored or function == f"!{complement}":
        return first
    if function == complement or function == f"!{stored}":
        return ~first & MASK
    fail(f"{cell.name}/{pin} has the function {function}, which is not its stored state")


# Simulate every combinational cell from random register, macro and port values
def simulate(netlist, cells, connectivity, seed):
    generator = random.Random(seed)
    values = {}
    registers = {}
    for net, drivers in connectivity.drivers.items():
        for instance, pin in drivers:
            if instance is None:
                values[net] = generator.getrandbits(WIDTH)
    order = []
    for instance in connectivity.instances:
        cell = cells[instance.cell]
        if cell.ff is not None or cell.latch or cell.clock_gate or cell.is_macro():
            state = generator.getrandbits(WIDTH)
            registers[instance.name] = state
            for pin in cell.outputs:
                net = connectivity.net_of(instance, pin)
                if net is None:
                    continue
                values[net] = flop_output(cell, pin, state) if cell.ff is not None else generator.getrandbits(WIDTH)
        else:
            order.append(instance)
    for net in ("1'b0",):
        values[net] = 0
    values["1'b1"] = MASK

    # Evaluate gates whose inputs are known until none is left
    compiled = {}
    pending = order
    while pending:
        left = []
        for instance in pending:
            cell = cells[instance.cell]
            inputs = {}
            ready = True
            for pin in cell.inputs:
                net = connectivity.net_of(instance, pin)
                if net is None:
                    inputs[pin] = 0
                elif net in values:
                    inputs[pin] = values[net]
                else:
                    ready = False
                    break
            if not ready:
                left.append(instance)
                continue
            for pin in cell.outputs:
                net = connectivity.net_of(instance, pin)
                if net is None:
                    continue
                function = cell.functions.get(pin)
                if function is None:
                    if cell.name.startswith("TIELO"):
                        values[net] = 0
                    elif cell.name.startswith("TIEHI"):
                        values[net] = MASK
                    else:
                        fail(f"{cell.name}/{pin} has no function")
                    continue
                key = (cell.name, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                values[net] = compiled[key](inputs)
        if len(left) == len(pending):
            fail(f"{len(left)} cells in a combinational loop or fed by an undriven net, such as {left[0].name}")
        pending = left
    return values, registers


def register_value(registers, name):
    matches = [key for key in registers if key.split("$")[0] == name]
    if len(matches) != 1:
        fail(f"{len(matches)} registers named {name}")
    return registers[matches[0]]


def word(registers, name, width):
    return [register_value(registers, f"{name}[{bit}]") for bit in range(width)]


# Reference functions of the taps, over the register values
def equal_constant(bits, constant):
    result = MASK
    for index, bit in enumerate(bits):
        result &= bit if (constant >> index) & 1 else (~bit & MASK)
    return result


def carries(early, delta):
    # Carry into each bit of the 16-bit sum, and out of its top bit
    carry = 0
    out = []
    for bit in range(16):
        a, b = early[bit], delta[bit]
        out.append(carry)
        carry = (a & b) | (a & carry) | (b & carry)
    out.append(carry)
    return out


def sum_bits(early, delta):
    # Bits 15 and 16 of the 17-bit signed sum, bit by bit over the vectors
    carry = 0
    sums = []
    for bit in range(16):
        a, b = early[bit], delta[bit]
        sums.append(a ^ b ^ carry)
        carry = (a & b) | (a & carry) | (b & carry)
    return sums[15], early[15] ^ delta[15] ^ carry


def carry_references(registers):
    # Overflow as a select on the carry into bit 15, for netlists without sum bit 15
    found = {}
    for lane in "iq":
        early = word(registers, f"u_update.early_{lane}", 16)
        delta = word(registers, f"u_update.delta_{lane}", 16)
        found[f"carry15_{lane}"] = carries(early, delta)[15]
        found[f"early15_{lane}"] = early[15]
        found[f"delta15_{lane}"] = delta[15]
        found[f"kill15_{lane}"] = ~(early[15] | delta[15]) & MASK
    return found


def references(registers):
    valid_b6 = register_value(registers, "u_config_pipe.early_valid[5]")
    word_b6 = word(registers, "u_config_pipe.g_early[5].word", 40)
    kind = word_b6[35:39]
    switch_b6 = valid_b6 & equal_constant(kind, 1) & word_b6[39]
    load_b6 = valid_b6 & equal_constant(kind, 2)
    status_b6 = valid_b6 & equal_constant(kind, 4)
    k_g3 = word(registers, "u_update.k_g3", 3)
    same_index = MASK
    for bit in range(3):
        same_index &= ~(word_b6[bit] ^ k_g3[bit]) & MASK
    cancel = switch_b6 | (load_b6 & same_index)
    update_write = register_value(registers, "u_update.adapt[10]") & ~cancel & MASK
    sum15_i, sum16_i = sum_bits(word(registers, "u_update.early_i", 16), word(registers, "u_update.delta_i", 16))
    sum15_q, sum16_q = sum_bits(word(registers, "u_update.early_q", 16), word(registers, "u_update.delta_q", 16))
    return {
        "sum15_i": sum15_i,
        "sum16_i": sum16_i,
        "overflow_i": sum15_i ^ sum16_i,
        "sum15_q": sum15_q,
        "sum16_q": sum16_q,
        "overflow_q": sum15_q ^ sum16_q,
        "update_write": update_write,
        "switch_b6": switch_b6,
        "status_readback_b6": status_b6,
        "reset_q": register_value(registers, "u_reset.g_copy[3].reset_q"),
    }


def main():
    parser = argparse.ArgumentParser(description="find the nets that carry the change's taps")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--pins", nargs="*", default=[], help="tap names as NAME=INSTANCE/PIN, taken by structure")
    parser.add_argument("--form", choices=["sum", "carry"], default="sum",
                        help="taps of the overflow: sum bits 15 and 16, or the carry into bit 15")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    optional = set(OPTIONAL)
    if arguments.form == "carry":
        optional |= {"sum15_i", "sum16_i", "sum15_q", "sum16_q"}

    cells = read_liberty(arguments.liberty, log=lambda text: None)
    netlist = read_verilog(arguments.netlist)
    connectivity = Connectivity(netlist, cells)
    print(f"find_taps: {len(connectivity.instances)} cells simulated over {WIDTH} random states", flush=True)

    # Match each reference, true or complemented, over two independent runs
    found = {}
    for seed in (1, 2):
        values, registers = simulate(netlist, cells, connectivity, seed)
        wanted = references(registers)
        if arguments.form == "carry":
            wanted.update(carry_references(registers))
        for name, reference in wanted.items():
            complement = ~reference & MASK
            if reference in (0, MASK):
                fail(f"{name} is constant over the random states")
            nets = {(net, "+") for net, value in values.items() if value == reference}
            nets |= {(net, "-") for net, value in values.items() if value == complement}
            found[name] = nets if name not in found else found[name] & nets
    lines = ["# tap polarity nets", "# + carries the function, - its complement"]
    for name in sorted(found):
        for polarity in "+-":
            nets = sorted(net for net, sign in found[name] if sign == polarity)
            if nets:
                lines.append(f"{name} {polarity} {' '.join(nets)}")
        count = len(found[name])
        print(f"find_taps: {name}: {count} nets", flush=True)
        if not found[name] and name not in optional:
            fail(f"no net carries {name} or its complement")

    # Take the pins named by structure
    for entry in arguments.pins:
        name, _, pin_path = entry.partition("=")
        instance_name, _, pin = pin_path.rpartition("/")
        instance = next((item for item in connectivity.instances if item.name == instance_name), None)
        if instance is None:
            fail(f"no instance {instance_name} for {name}")
        net = connectivity.net_of(instance, pin)
        if net is None:
            fail(f"{instance_name}/{pin} is not connected")
        lines.append(f"{name} + {net}")
        print(f"find_taps: {name}: {net} at {pin_path}", flush=True)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"find_taps: written {arguments.out}", flush=True)


if __name__ == "__main__":
    main_guard(main)
