#!/usr/bin/env python3
# Outline, rows and macros of a final DEF

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import fail, main_guard  # noqa: E402

MACRO = re.compile(r"^\s*- \S+ (fakeram\S*|fakeregfile\S*) ")


def main():
    parser = argparse.ArgumentParser(description="keep a DEF's outline, rows and macros")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--note", required=True, help="line that says where the excerpt comes from")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.def_file):
        fail(f"missing file {arguments.def_file}")
    kept = [f"# {arguments.note}\n"]
    macros = 0
    rows = 0
    in_components = False
    with open(arguments.def_file) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                kept.append(line)
            elif word == "ROW":
                kept.append(line)
                rows += 1
            elif word == "COMPONENTS":
                in_components = True
            elif in_components and line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and MACRO.match(line):
                kept.append(line)
                macros += 1
    if rows == 0 or macros == 0:
        fail(f"{arguments.def_file}: {rows} rows and {macros} macros found")
    components = [index for index, line in enumerate(kept) if MACRO.match(line)]
    kept.insert(components[0], f"COMPONENTS {macros} ;\n")
    kept.insert(components[-1] + 2, "END COMPONENTS\n")
    kept.append("END DESIGN\n")
    with open(arguments.out, "w") as handle:
        handle.writelines(kept)
    print(f"slot: {rows} rows and {macros} macros of {arguments.def_file} written to {arguments.out}", flush=True)


if __name__ == "__main__":
    main_guard(main)
