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
def simulate(netlist, cells, connectivity, seed, bias=None):
    generator = random.Random(seed)

    # Draw state bits, each 1 with a probability of one half, or of 1/32 or
    # 31/32 where a bias is given, so that wide comparisons also come out true
    def draw():
        if bias is None:
            return generator.getrandbits(WIDTH)
        word = generator.getrandbits(WIDTH)
        for _ in range(4):
            other = generator.getrandbits(WIDTH)
            word = word & other if bias == "low" else word | other
        return word

    values = {}
    registers = {}
    for net, drivers in connectivity.drivers.items():
        for instance, pin in drivers:
            if instance is None:
                values[net] = draw()
    order = []
    for instance in connectivity.instances:
        cell = cells[instance.cell]
        if cell.ff is not None or cell.latch or cell.clock_gate or cell.is_macro():
            state = draw()
            registers[instance.name] = state
            for pin in cell.outputs:
                net = connectivity.net_of(instance, pin)
                if net is None:
                    continue
                values[net] = flop_output(cell, pin, state) if cell.ff is not None else draw()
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


class Reading(dict):
    """Register values that note which registers were read."""

    def __init__(self, values):
        super().__init__(values)
        self.read = set()

    def __getitem__(self, key):
        self.read.add(key)
        return super().__getitem__(key)


def cone_registers(connectivity, cells, net, memo):
    """Registers, macros and ports in a net's combinational fan-in."""
    if net in memo:
        return memo[net]
    memo[net] = set()
    found = set()
    for instance, pin in connectivity.drivers.get(net, []):
        if instance is None:
            found.add(net)
            continue
        cell = cells[instance.cell]
        if cell.ff is not None or cell.latch or cell.clock_gate or cell.is_macro():
            found.add(instance.name)
            continue
        for input_pin in cell.inputs:
            source = connectivity.net_of(instance, input_pin)
            if source is not None:
                found |= cone_registers(connectivity, cells, source, memo)
    memo[net] = found
    return found


def main():
    parser = argparse.ArgumentParser(description="find the nets that carry the change's taps")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--pins", nargs="*", default=[], help="tap names as NAME=INSTANCE/PIN, taken by structure")
    parser.add_argument("--strict", action="store_true",
                        help="also draw biased states, and keep only nets whose registers the reference reads")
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
    # A net that differs from a signal only where two wide fields are equal
    # (a switch to the context already active) matches it on states drawn at
    # even odds; the biased draws catch it
    found = {}
    runs = [(1, None), (2, None)]
    if arguments.strict:
        runs += [(3, "low"), (4, "high"), (5, "low"), (6, "high")]
    for seed, bias in runs:
        values, registers = simulate(netlist, cells, connectivity, seed, bias)
        reading = Reading(registers)
        wanted = references(reading)
        if arguments.form == "carry":
            wanted.update(carry_references(reading))
        read = reading.read
        for name, reference in wanted.items():
            complement = ~reference & MASK
            if reference in (0, MASK):
                if bias is not None:
                    continue
                fail(f"{name} is constant over the random states")
            nets = {(net, "+") for net, value in values.items() if value == reference}
            nets |= {(net, "-") for net, value in values.items() if value == complement}
            found[name] = nets if name not in found else found[name] & nets
    # A net whose cone reads a register that no reference reads only looks
    # equal on the drawn states
    if arguments.strict:
        memo = {}
        for name in found:
            kept = set()
            for net, sign in found[name]:
                extra = cone_registers(connectivity, cells, net, memo) - read
                extra = {item for item in extra if item in registers}
                if extra:
                    print(f"find_taps: {name}: {net} left out, its cone reads {sorted(extra)[0]} and "
                          f"{len(extra) - 1} more registers that the reference does not", flush=True)
                else:
                    kept.add((net, sign))
            found[name] = kept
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
