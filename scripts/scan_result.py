#!/usr/bin/env python3
# Result of the scan shift simulation

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import fail, main_guard  # noqa: E402
from metric_file import write_metrics  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="judge the scan shift simulation's log")
    parser.add_argument("--table", required=True, help="chain table")
    parser.add_argument("--log", required=True, help="simulation log")
    parser.add_argument("--netlist", required=True, help="netlist, for the record")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True, help="result file (CSV)")
    arguments = parser.parse_args()

    for path in (arguments.table, arguments.log):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    with open(arguments.table) as handle:
        lengths = {int(index): int(length) for index, length in
                   re.findall(r"\+chain(\d+)_length=(\d+)", handle.read())}
    if sorted(lengths) != list(range(arguments.chains)):
        fail(f"{arguments.table} lists chains {sorted(lengths)}, not 0 to {arguments.chains - 1}")
    with open(arguments.log, errors="replace") as handle:
        log = handle.read()
    if log.count("SCAN SHIFT PASS") != 1 or "SCAN SHIFT FAIL" in log:
        fail(f"{arguments.log} has no single pass line")

    # Every chain must have been compared without a mismatch
    for index, length in lengths.items():
        match = re.search(rf"^chain {index}: (\d+) bits compared after (\d+) shifts, (\d+) mismatches$",
                          log, re.M)
        if not match:
            fail(f"{arguments.log} has no result line for chain {index}")
        compared, shifts, mismatches = (int(value) for value in match.groups())
        if shifts != length or mismatches != 0 or compared == 0:
            fail(f"chain {index}: {compared} bits compared after {shifts} shifts, {mismatches} mismatches")
    flops = sum(lengths.values())
    summary = f"{len(lengths)} chains, {flops} flip-flops, {min(lengths.values())} to {max(lengths.values())} long"
    print(f"PASS: scan shift through {summary}", flush=True)
    write_metrics(arguments.out, [{
        "metric": "scan_shift", "figure": f"{len(lengths)} chains", "unit": "",
        "target": f"{arguments.chains} chains shift", "status": "pass", "input": arguments.netlist,
        "note": summary + "; each bit arrives at scan_out after its chain's length",
    }])


if __name__ == "__main__":
    main_guard(main)
