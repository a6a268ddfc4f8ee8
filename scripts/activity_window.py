#!/usr/bin/env python3
# Power measurement window of a bench case

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import fail, main_guard  # noqa: E402

PRESENT = 1 << 46
RESET_HIGH = 1 << 45
VALID = 1 << 44
CONFIG = 1 << 40


def read_case(path):
    lines = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("//")[0].strip()
            if not text:
                continue
            try:
                word = int(text, 16)
            except ValueError:
                fail(f"{path}:{number}: cannot parse {text!r}")
            if not word & PRESENT:
                break
            lines.append(word)
    if not lines:
        fail(f"{path} has no line")
    return lines


def main():
    parser = argparse.ArgumentParser(description="steady part of a bench case for power")
    parser.add_argument("stimulus", help="case file (.stim)")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--settle", type=int, default=20,
                        help="cycles after set-up until the pipeline is full or drained")
    parser.add_argument("--idle-stretch", action="store_true",
                        help="measure only the idle stretch after the case's last word")
    parser.add_argument("--drain", type=int, default=32,
                        help="cycles after the last word until the idle stretch is measured")
    parser.add_argument("--out", required=True, help="window file to write")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.stimulus):
        fail(f"missing file {arguments.stimulus}")
    lines = read_case(arguments.stimulus)
    data = [cycle for cycle, word in enumerate(lines)
            if word & RESET_HIGH and word & VALID and not word & CONFIG]
    config = [cycle for cycle, word in enumerate(lines)
              if word & RESET_HIGH and word & VALID and word & CONFIG]
    resets = [cycle for cycle, word in enumerate(lines) if not word & RESET_HIGH]

    # Start once the last word has left the pipeline, end with the case
    # A word's last stage, the update, acts 19 edges after the word is sampled, so the
    # default drain of 32 cycles starts the window with every stage empty.
    if arguments.idle_stretch:
        if not data:
            fail(f"{arguments.stimulus}: no data beat before the idle stretch")
        last = max(data + config)
        late = [cycle for cycle in resets if cycle > last]
        if late:
            fail(f"{arguments.stimulus}: reset at cycle {late[0]} after the last word")
        start = last + arguments.drain
        end = len(lines) - 1
        kind = f"{len(data)} data beats, last word at cycle {last}, then idle"

    # Start after the set-up words and the last reset, end at the last data beat
    elif data:
        setup = [cycle for cycle in config if cycle < data[0]]
        start = max([data[0]] + setup + [cycle + 1 for cycle in resets if cycle < data[0]])
        end = data[-1]
        kind = f"{len(data)} data beats"
    else:
        start = max(config + resets) + 1
        end = len(lines) - 1
        kind = "no data beat"
    if not arguments.idle_stretch:
        start += arguments.settle
    if end - start < 100:
        fail(f"{arguments.stimulus}: window of {end - start} cycles is too short")
    inside = [cycle for cycle in resets if start <= cycle <= end]
    if inside:
        fail(f"{arguments.stimulus}: reset at cycle {inside[0]} inside the window")
    beats = sum(1 for cycle in data if start <= cycle < end)

    # Rising edge c is at (c + 0.5) periods, since the bench clock starts low; the window
    # bounds lie a quarter period later, where no signal changes in a zero-delay run
    start_ns = (start + 0.75) * arguments.period_ns
    end_ns = (end + 0.75) * arguments.period_ns
    with open(arguments.out, "w") as handle:
        handle.write(f"start_ns {start_ns:.3f}\nend_ns {end_ns:.3f}\n"
                     f"start_cycle {start}\nend_cycle {end}\nbeats {beats}\n")
    print(f"{os.path.basename(arguments.stimulus)}: {len(lines)} cycles, {kind}; window cycles "
          f"{start} to {end} ({start_ns:.3f} to {end_ns:.3f} ns), {beats} data beats "
          f"in {end - start} cycles", flush=True)


if __name__ == "__main__":
    main_guard(main)
