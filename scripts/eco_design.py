#!/usr/bin/env python3
# Design description of the patched RTL

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import fail, main_guard  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="design description that reads the patched RTL copy")
    parser.add_argument("design", help="design description of the frozen RTL")
    parser.add_argument("--rtl", required=True, help="folder of the patched copy of rtl/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, help="clock period of a speed grade")
    parser.add_argument("--flow-config", help="layout settings of a speed grade")
    parser.add_argument("--sdc", help="functional constraints of a speed grade")
    parser.add_argument("--bench-root", help="folder of a patched copy of the testbench, its cases and the model")
    parser.add_argument("--macros", nargs="+", help="macros of a part whose memories differ")
    parser.add_argument("--cases", help="cases folder that every bench run reads")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    # Point every RTL file at its patched copy
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            fail(f"{name} is not under rtl/")
        copy = os.path.join(arguments.rtl, name[len("rtl/"):])
        if not os.path.isfile(copy):
            fail(f"missing patched file {copy}")
        files.append(copy)
    design["files"] = files
    print(f"eco_design: {len(files)} files read from {arguments.rtl}")

    # Set a speed grade's clock, settings and constraints
    if arguments.period_ns is not None:
        if len(design["clocks"]) != 1:
            fail(f"{len(design['clocks'])} clocks in {arguments.design}, one expected")
        design["clocks"][0]["period_ns"] = arguments.period_ns
        design["clocks"][0]["target_ns"] = arguments.period_ns
    for option, key in ((arguments.flow_config, "config"), (arguments.sdc, "sdc")):
        if option is None:
            continue
        if not os.path.isfile(option):
            fail(f"missing file {option}")
        design["flow"][key] = option if key == "config" else [option]
        print(f"eco_design: flow {key} {option}")

    # Name the macros of a part whose memories differ
    if arguments.macros is not None:
        design["macros"] = arguments.macros
        print(f"eco_design: macros {' '.join(arguments.macros)}")

    # Point the testbench, its cases and the model at a patched copy
    if arguments.bench_root is not None:
        bench = design["bench"]
        for key in ("files", "data"):
            bench[key] = [os.path.join(arguments.bench_root, name) for name in bench[key]]
        design["model"] = os.path.join(arguments.bench_root, design["model"])
        for name in bench["files"] + bench["data"] + [design["model"]]:
            if not os.path.exists(name):
                fail(f"missing patched file {name}")
        print(f"eco_design: bench and model read from {arguments.bench_root}")

    # Point every run at the cases folder
    if arguments.cases is not None:
        if not os.path.isdir(arguments.cases):
            fail(f"missing cases folder {arguments.cases}")
        design["bench"]["plusargs"] = [
            " ".join([f"+cases={arguments.cases}"] + [word for word in entry.split() if not word.startswith("+cases=")])
            for entry in design["bench"]["plusargs"]]
        print(f"eco_design: cases read from {arguments.cases}")

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main_guard(main)
