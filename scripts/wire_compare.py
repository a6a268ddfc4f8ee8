#!/usr/bin/env python3
"""Compare the signal wires of two DEF files of one layout, net by net.

A metal-only change may rewire only the nets whose pins it changes, and on
those it may only add wire (a net that gains pins) or only take wire away (a
net that loses pins). This script reads both DEF files' NETS sections, sorts
every net by what happened to its pins, and checks that:

- a net whose pins are unchanged has exactly the same wires and vias;
- a net that only gained pins keeps every wire and via that it had (its old
  segments lie within its new ones on the same layer and track);
- a net that only lost pins gained no wire or via (what it has lies within
  what it had);
- no net both gained and lost pins, unless it is named with --moved (a net
  that lost a D pin and gained a tap, or a tie that gained a branch to a pin
  that had no landing; its wires are counted, not judged).

It also lists every V1 cut (the VIA12 vias) that is new, gone, or kept in its
place on another net, which is how a change of the V1 and M1 masks shows up.
A line or item that it cannot read fails the run.

Usage: wire_compare.py START.def FINAL.def [--moved NET ...] [--out REPORT]
"""

import argparse
import re
import sys
from collections import defaultdict

KEYWORDS_SKIP_ONE = {"TAPERRULE", "STYLE", "MASK"}


class DefError(Exception):
    pass


def read_nets(path):
    """Return {net: (pins, elements)} from the NETS section of a DEF file."""
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"{path}: {error}")
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise DefError(f"{path}: no NETS section")
    nets = {}
    for entry in match.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise DefError(f"{path}: unparsed net entry: {entry[:80]}")
        head, _, rest = entry[2:].partition(" ")
        name = head
        pins = set()
        # Pins come before the first '+'
        pin_text, plus, options = rest.partition("+")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pin_text):
            pins.add(f"{inst} {pin}")
        elements = set()
        options = plus + options
        routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*)", options, re.S)
        if routed:
            body = routed.group(2)
            # Drop other options that follow the routing
            body = re.split(r"\s\+\s(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", " " + body)[0]
            for statement in re.split(r"\bNEW\b", body):
                elements |= read_statement(path, name, statement)
        elif re.search(r"\+ (ROUTED|FIXED|COVER)", options):
            raise DefError(f"{path}: net {name}: unparsed routing")
        nets[name] = (frozenset(pins), frozenset(elements))
    return nets


def read_statement(path, net, statement):
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    if not tokens:
        return set()
    layer = tokens[0]
    if not re.match(r"^M\d+$|^Pad$", layer):
        raise DefError(f"{path}: net {net}: unparsed routing statement: {statement.strip()[:80]}")
    elements = set()
    last = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"{path}: net {net}: unparsed point {values}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last:
                (x1, y1), (x2, y2) = sorted([last, (x, y)])
                elements.add(("seg", layer, x1, y1, x2, y2))
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            if tokens[index + 1] != "(":
                raise DefError(f"{path}: net {net}: unparsed RECT")
            close = tokens.index(")", index + 1)
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:close])
            elements.add(("rect", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index = close + 1
        elif token == "TAPER":
            index += 1
        elif token in KEYWORDS_SKIP_ONE:
            index += 2
        elif token == "VIRTUAL":
            raise DefError(f"{path}: net {net}: virtual wire not read")
        elif re.match(r"^[A-Za-z][\w]*$", token) and last is not None:
            elements.add(("via", token, last[0], last[1]))
            layer = other_layer(path, net, token, layer)
            index += 1
        else:
            raise DefError(f"{path}: net {net}: unparsed item {token}")
    return elements


def other_layer(path, net, via, layer):
    """The layer on the via's other side, from its name (VIA12, via1_2_..., VIA23_1_3_...)."""
    match = re.match(r"^(?:VIA|via)(\d)_?(\d)", via)
    if not match:
        raise DefError(f"{path}: net {net}: via {via} of unknown layers")
    low, high = f"M{match.group(1)}", f"M{match.group(2)}"
    if layer == low:
        return high
    if layer == high:
        return low
    raise DefError(f"{path}: net {net}: via {via} does not touch {layer}")


def covered(old, new):
    """Are all of old's elements within new's (segments by collinear union)?"""
    lines = defaultdict(list)
    for element in new:
        if element[0] == "seg":
            _, layer, x1, y1, x2, y2 = element
            if y1 == y2:
                lines[(layer, "h", y1)].append((x1, x2))
            elif x1 == x2:
                lines[(layer, "v", x1)].append((y1, y2))
    missing = []
    for element in old:
        if element[0] != "seg":
            if element not in new:
                missing.append(element)
            continue
        _, layer, x1, y1, x2, y2 = element
        if y1 == y2:
            key, low, high = (layer, "h", y1), x1, x2
        else:
            key, low, high = (layer, "v", x1), y1, y2
        reach = low
        for start, end in sorted(lines.get(key, [])):
            if start <= reach:
                reach = max(reach, end)
        if reach < high:
            missing.append(element)
    return missing


def via12_places(nets):
    places = {}
    for name, (_, elements) in nets.items():
        for element in elements:
            if element[0] == "via" and element[1] == "VIA12":
                places.setdefault((element[2], element[3]), set()).add(name)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--moved", nargs="*", default=[], help="nets that may both gain and lose pins")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    lines = []

    def say(line):
        lines.append(line)
        print(line)

    try:
        start = read_nets(args.start)
        final = read_nets(args.final)
    except DefError as error:
        print(f"wire_compare: FAIL: {error}")
        return 1

    faults = 0
    counts = defaultdict(int)
    for name in sorted(set(start) | set(final)):
        if name not in start or name not in final:
            kind = "new" if name not in start else "gone"
            counts[kind] += 1
            say(f"wire_compare: net {name} {kind}")
            if kind == "gone":
                faults += 1
            continue
        pins_old, wires_old = start[name]
        pins_new, wires_new = final[name]
        gained = pins_new - pins_old
        lost = pins_old - pins_new
        if name in args.moved:
            counts["moved"] += 1
            say(f"wire_compare: net {name} gained {' '.join(sorted(gained)) or 'no pin'} and lost "
                f"{' '.join(sorted(lost)) or 'no pin'} (named as moved: {len(wires_old - wires_new)} elements gone, "
                f"{len(wires_new - wires_old)} new)")
            continue
        if not gained and not lost:
            counts["same pins"] += 1
            if wires_old != wires_new:
                faults += 1
                say(f"wire_compare: FAULT: {name} kept its pins but its wires changed "
                    f"({len(wires_old - wires_new)} elements gone, {len(wires_new - wires_old)} new)")
            continue
        if gained and lost:
            if name not in args.moved:
                faults += 1
                say(f"wire_compare: FAULT: {name} gained {sorted(gained)} and lost {sorted(lost)}")
            else:
                counts["moved"] += 1
                say(f"wire_compare: net {name} gained {' '.join(sorted(gained))} and lost {' '.join(sorted(lost))} "
                    f"(named as moved: {len(wires_old - wires_new)} elements gone, {len(wires_new - wires_old)} new)")
            continue
        if gained:
            counts["gained pins"] += 1
            missing = covered(wires_old, wires_new)
            say(f"wire_compare: net {name} gained {' '.join(sorted(gained))}: "
                f"{len(wires_new) - len(wires_old):+d} elements, {len(missing)} old elements not kept")
            if missing:
                faults += 1
                for element in sorted(missing)[:10]:
                    say(f"wire_compare: FAULT:   {name} lost {element}")
        if lost:
            counts["lost pins"] += 1
            # what the net has now lies within what it had (pieces may be written anew)
            added = covered(wires_new, wires_old)
            say(f"wire_compare: net {name} lost {' '.join(sorted(lost))}: "
                f"{len(wires_old - wires_new)} elements gone, {len(added)} not within its old wires")
            if added and name not in args.moved:
                faults += 1
                for element in sorted(added)[:10]:
                    say(f"wire_compare: FAULT:   {name} added {element}")

    old_places = via12_places(start)
    new_places = via12_places(final)
    v1 = defaultdict(list)
    for place in sorted(set(old_places) | set(new_places)):
        before = old_places.get(place, set())
        after = new_places.get(place, set())
        if before == after:
            continue
        if not before:
            v1["new"].append((place, after))
        elif not after:
            v1["gone"].append((place, before))
        else:
            v1["net changed"].append((place, before, after))
    for kind in ("net changed", "new", "gone"):
        for entry in v1[kind]:
            place = entry[0]
            nets = " to ".join(",".join(sorted(n)) for n in entry[1:])
            say(f"wire_compare: V1 {kind} at {place[0]} {place[1]}: {nets}")
    say("wire_compare: nets " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    say(f"wire_compare: V1 cuts kept on their nets {sum(1 for p in old_places if old_places[p] == new_places.get(p))}, "
        f"kept in place on another net {len(v1['net changed'])}, new {len(v1['new'])}, gone {len(v1['gone'])}")
    result = "PASS" if faults == 0 else f"FAIL: {faults} faults"
    say(f"wire_compare: {result}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("# generated by scripts/wire_compare.py\n")
            handle.write("\n".join(lines) + "\n")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
