#!/usr/bin/env python3
# Simulation models of the kit's cells for every threshold voltage

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import fail, main_guard  # noqa: E402

# The kit ships RVT models only, and the cells of the other flavours share their function
SOURCE_SUFFIX = "_ASAP7_75t_R"
FLAVOURS = ["L", "SL", "R"]
PHYSICAL_CELLS = ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2",
                  "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"]


def main():
    parser = argparse.ArgumentParser(description="write the kit's cell models for every flavour")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--skip", nargs="*", default=[], help="cells that the project models itself")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    files = sorted(path for path in os.listdir(arguments.kit)
                   if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", path))
    if not files:
        fail(f"no RVT model files in {arguments.kit}")

    # Collect primitives once and modules of every file
    primitives = {}
    modules = {}
    for name in files:
        path = os.path.join(arguments.kit, name)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        count = 0
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            if not match.group(1).endswith(SOURCE_SUFFIX):
                fail(f"{path}: module {match.group(1)} does not end in {SOURCE_SUFFIX}")
            modules[match.group(1)] = match.group(0)
            count += 1
        print(f"read {count} cells from {path}")
    if not modules:
        fail("no cell model found")

    # Rename each module for every flavour
    skipped = set(arguments.skip)
    written = 0
    folder = os.path.dirname(arguments.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for flavour in FLAVOURS:
            suffix = f"_ASAP7_75t_{flavour}"
            for name, text in modules.items():
                renamed = name[:-len(SOURCE_SUFFIX)] + suffix
                if renamed in skipped:
                    continue
                handle.write(re.sub(rf"\b{name}\b", renamed, text) + "\n\n")
                written += 1
            for cell in PHYSICAL_CELLS:
                handle.write(f"module {cell}{suffix};\nendmodule\n\n")
    print(f"wrote {written} cell models, {len(primitives)} primitives and "
          f"{len(PHYSICAL_CELLS) * len(FLAVOURS)} physical cells to {arguments.out}", flush=True)


if __name__ == "__main__":
    main_guard(main)
