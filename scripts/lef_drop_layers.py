#!/usr/bin/env python3
# Layers out of an abstract's obstructions

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import fail, main_guard  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="take layers out of the OBS section of a LEF abstract")
    parser.add_argument("lef", help="abstract, rewritten in place")
    parser.add_argument("--layers", nargs="+", required=True, help="layers to take out")
    arguments = parser.parse_args()

    print(f"lef_drop_layers: reading {arguments.lef}", flush=True)
    try:
        with open(arguments.lef) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {arguments.lef}: {error.strerror}")

    # Copy every line but the dropped layers' shapes inside OBS
    kept = []
    inside = False
    dropping = False
    dropped = {layer: 0 for layer in arguments.layers}
    obs_sections = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
            obs_sections += 1
        elif inside and words[:1] == ["END"]:
            inside = False
            dropping = False
        elif inside and words[:1] == ["LAYER"]:
            if len(words) < 2:
                fail(f"{arguments.lef}:{number}: cannot parse: {line.strip()}")
            dropping = words[1] in dropped
            if dropping:
                dropped[words[1]] += 1
        elif inside and dropping and words[:1] not in (["RECT"], ["POLYGON"]):
            fail(f"{arguments.lef}:{number}: unexpected line in an OBS layer: {line.strip()}")
        if not (inside and dropping):
            kept.append(line)

    if obs_sections != 1:
        fail(f"{arguments.lef}: {obs_sections} OBS sections, one expected")
    with open(arguments.lef, "w") as handle:
        handle.writelines(kept)
    for layer, count in dropped.items():
        print(f"lef_drop_layers: {layer}: {count} obstruction layer entries taken out", flush=True)


if __name__ == "__main__":
    main_guard(main)
