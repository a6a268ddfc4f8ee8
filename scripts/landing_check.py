#!/usr/bin/env python3
"""Hold a layout's spare pins to their landings.

Reads the landings that the layout's landing step wrote (one line per spare
pin: group, net, instance, pin, kind, V1 x, y, V2 site x, trunk y) and the
layout's DEF, and checks for every spare pin:

- its V1 cut (a VIA12 at the landing's place) is there, on the net that the
  pin is on now, and its M2 landing reaches the V2 site, at least the M2 least
  area long (0.037 um on the 0.018 um wide M2, with the vias' pads);
- while the pin is still tied: a V2 cut at its site, on the tie net, and an M3
  piece from there to a trunk, where a VIA34 meets it; no other tied pin's
  landing touches its landing (the tie is a star);
- while an output is still unused: no cut of V2 and no M3 of another net at
  its V2 site (the site is free, or holds the output's own V2 cut and M3).

A scan flop's D pin has its V1 cut inside the cell; its landing is its own M2
bar, and only the tie's V2 and M3 piece are checked. A missing file, a line
that cannot be read or a landing that is not there fails the run.

Usage: landing_check.py LAYOUT.def LANDINGS [--out REPORT]
"""

import argparse
import sys
from collections import defaultdict

import wire_compare

V2_SPACING = 18
M3_HALF = 9
M3_SPACING = 18
M2_LEAST = 37


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("landings")
    parser.add_argument("--out")
    args = parser.parse_args()
    lines = []

    def say(line):
        lines.append(line)
        print(line)

    try:
        nets = wire_compare.read_nets(args.def_file)
        entries = []
        for number, line in enumerate(open(args.landings), 1):
            if not line.strip() or line.startswith("#"):
                continue
            parts = line.split()
            if len(parts) != 9 or parts[4] not in ("input", "output", "tie"):
                raise wire_compare.DefError(f"{args.landings}:{number}: line not read: {line.strip()}")
            group, net, inst, pin, kind = parts[:5]
            x = None if parts[5] == "-" else int(parts[5])
            y, site = int(parts[6]), int(parts[7])
            trunk = None if parts[8] == "-" else int(parts[8])
            entries.append((group, net, inst, pin, kind, x, y, site, trunk))
        if not entries:
            raise wire_compare.DefError(f"{args.landings}: no landings")
    except (wire_compare.DefError, OSError, ValueError) as error:
        print(f"landing_check: FAIL: {error}")
        return 1

    pin_net = {}
    for name, (pins, _) in nets.items():
        for entry in pins:
            pin_net[tuple(entry.split(" ", 1))] = name
    by_layer = defaultdict(list)  # every net's segments and cuts, for the site checks
    for name, (_, elements) in nets.items():
        for element in elements:
            if element[0] == "seg" and element[1] == "M3":
                by_layer["M3"].append((name, element))
            if element[0] == "via" and element[1].startswith(("VIA23", "via2_3")):
                by_layer["V2"].append((name, element))

    faults = 0
    counts = defaultdict(int)
    m2_spans = defaultdict(list)  # tie net -> landing spans, for the star
    for group, landed_net, inst, pin, kind, x, y, site, trunk in entries:
        key = (inst.replace("[", "\\[").replace("]", "\\]"), pin)
        net = pin_net.get(key) or pin_net.get((inst, pin))
        if net is None:
            say(f"landing_check: FAULT: {inst}/{pin} is on no net")
            faults += 1
            continue
        elements = nets[net][1]
        problems = []
        if x is not None:
            if ("via", "VIA12", x, y) not in elements:
                problems.append(f"no V1 cut at {x} {y}")
            low, high = min(x, site), max(x, site)
            reach = any(e[0] == "seg" and e[1] == "M2" and e[3] == y == e[5]
                        and min(e[2], e[4]) <= low and max(e[2], e[4]) >= high for e in elements)
            if not reach:
                problems.append(f"no M2 landing from {x} to {site} at {y}")
            elif high - low + 28 < M2_LEAST:
                problems.append(f"landing {high - low + 28} nm long, under {M2_LEAST}")
            counts["V1 landings"] += 1
        else:
            counts["M2 bars"] += 1
        still_tied = net == landed_net and kind in ("input", "tie")
        if still_tied:
            counts["tied"] += 1
            if ("via", "VIA23", site, y) not in elements:
                problems.append(f"no V2 cut at its site {site} {y}")
            stub = any(e[0] == "seg" and e[1] == "M3" and e[2] == e[4] == site
                       and min(e[3], e[5]) <= min(y, trunk) and max(e[3], e[5]) >= max(y, trunk) for e in elements)
            if not stub or ("via", "VIA34", site, trunk) not in elements:
                problems.append(f"no M3 piece from {site} {y} to the trunk at {trunk}")
            if x is not None:
                m2_spans[net].append((min(x, site) - 14, max(x, site) + 14, y, f"{inst}/{pin}"))
        elif kind == "output" and net == landed_net and len(nets[net][0]) == 1:
            counts["free outputs"] += 1
            for name, element in by_layer["V2"]:
                if name == net:
                    continue
                if abs(element[2] - site) < 18 + V2_SPACING and abs(element[3] - y) < 18 + V2_SPACING:
                    problems.append(f"a V2 cut of {name} at {element[2]} {element[3]} takes its site")
            for name, element in by_layer["M3"]:
                if name == net:
                    continue
                if (abs(element[2] - site) < 2 * M3_HALF + M3_SPACING
                        and min(element[3], element[5]) - M3_HALF < y + 14 + M3_SPACING
                        and max(element[3], element[5]) + M3_HALF > y - 14 - M3_SPACING):
                    problems.append(f"M3 of {name} lies over its site")
        else:
            counts["used"] += 1
        for problem in problems:
            say(f"landing_check: FAULT: {inst}/{pin} ({kind}, net {net}): {problem}")
            faults += 1
    # The star: no two tied landings of one tie touch on M2
    for net, spans in m2_spans.items():
        spans.sort(key=lambda span: (span[2], span[0]))
        for a, b in zip(spans, spans[1:]):
            if a[2] == b[2] and b[0] <= a[1]:
                say(f"landing_check: FAULT: {net}: the landings of {a[3]} and {b[3]} touch, so the tie is no star")
                faults += 1
    say("landing_check: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    say(f"landing_check: {'PASS' if faults == 0 else f'FAIL: {faults} faults'} ({len(entries)} spare pins)")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("# generated by scripts/landing_check.py\n" + "\n".join(lines) + "\n")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
