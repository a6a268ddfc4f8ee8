#!/usr/bin/env python3
"""Tapped nets' slack against the next metal change's reserve.

Reads tap-slack reports of flow/metal/tap_slack.tcl (lines "NET TAP SLACK_PS",
TAP being the tap's name and polarity; the change's new endpoints, TAP
"endpoint", are left out). Each --change pair gives the tapped
nets' worst-path setup slack before and after a metal change on the same
nets; the worst loss on any net, over every pair, plus the flow-to-sign-off
gap is the reserve that a tapped net must keep before the next change. The
part's own report (--part) then names each tapped net that keeps less, with
what a change that taps it must do. With --reference, each tap's worst slack
on the part is compared with that on an earlier build of the part, and a tap
that loses more than --max-loss-ps fails.
"""

import argparse
import sys


def read_report(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[:2] == ["net", "tap"]:
                continue
            if len(fields) != 3:
                sys.exit(f"FAIL: {path}: unparsed line: {line.strip()}")
            name, tap, slack = fields
            if tap == "endpoint":
                continue
            try:
                nets[name] = (tap, float(slack))
            except ValueError:
                sys.exit(f"FAIL: {path}: slack {slack!r} of {name} is not a number")
    if not nets:
        sys.exit(f"FAIL: {path}: no tapped net")
    return nets


def worst_by_tap(nets):
    taps = {}
    for tap, slack in nets.values():
        taps[tap] = min(slack, taps.get(tap, slack))
    return taps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--change", nargs=3, action="append", required=True, metavar=("LABEL", "BEFORE", "AFTER"),
                        help="a metal change's tap-slack reports before and after it")
    parser.add_argument("--gap-ps", type=float, required=True, help="flow-to-sign-off gap")
    parser.add_argument("--gap-source", default="", help="where the gap was measured")
    parser.add_argument("--part", required=True, help="the part's tap-slack report, before any change")
    parser.add_argument("--reference", help="an earlier build's tap-slack report of the part")
    parser.add_argument("--max-loss-ps", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    failed = False

    # Losses of the changes made so far
    worst = None
    lines.append("Losses on tapped nets' worst paths (ps)")
    lines.append(f"{'change':<8} {'net':<12} {'tap':<22} {'before':>8} {'after':>8} {'loss':>7}")
    for label, before_path, after_path in arguments.change:
        before = read_report(before_path)
        after = read_report(after_path)
        missing = sorted(set(before) - set(after))
        if missing:
            sys.exit(f"FAIL: {after_path} lacks tapped nets {' '.join(missing)}")
        rows = []
        for name, (tap, slack) in before.items():
            loss = slack - after[name][1]
            rows.append((loss, name, tap, slack, after[name][1]))
            if worst is None or loss > worst[0]:
                worst = (loss, label, name, tap)
        for loss, name, tap, slack, later in sorted(rows, reverse=True):
            lines.append(f"{label:<8} {name:<12} {tap:<22} {slack:>8.1f} {later:>8.1f} {loss:>7.1f}")
    # A gap below zero (the flow reads every endpoint worse than sign-off)
    # counts as zero, so that the reserve is never below the worst loss
    gap = max(arguments.gap_ps, 0.0)
    reserve = worst[0] + gap
    lines.append("")
    lines.append(f"Worst loss {worst[0]:.1f} ps ({worst[1]}, {worst[2]}, {worst[3]}) plus the flow-to-sign-off gap "
                 f"{gap:.1f} ps (measured {arguments.gap_ps:.1f} ps"
                 f"{', ' + arguments.gap_source if arguments.gap_source else ''}; below zero counts as zero): "
                 f"reserve {reserve:.1f} ps")

    # The part's tapped nets against the reserve
    part = read_report(arguments.part)
    lines.append("")
    lines.append(f"Tapped nets of {arguments.part} before any change, against the reserve of {reserve:.1f} ps")
    below = 0
    for name, (tap, slack) in sorted(part.items(), key=lambda item: item[1][1]):
        if slack < reserve:
            below += 1
            room = slack - gap
            lines.append(f"BELOW {name:<12} {tap:<22} {slack:>7.1f} ps: a change that taps it may cost its worst path "
                         f"{room:.1f} ps at most; it takes the signal through one spare buffer beside the driver "
                         f"(one added pin on the net), or from another net of the same function with more slack "
                         f"(the complement, or the register's output), and its slack after the change is read on the "
                         f"flow's extraction before sign-off")
        else:
            lines.append(f"ok    {name:<12} {tap:<22} {slack:>7.1f} ps")
    lines.append(f"{below} of {len(part)} tapped nets keep less than the reserve")

    # The part's taps against an earlier build
    if arguments.reference:
        reference = worst_by_tap(read_report(arguments.reference))
        now = worst_by_tap(part)
        lines.append("")
        lines.append(f"Taps' worst slack against {arguments.reference} (ps), limit of loss {arguments.max_loss_ps:g}")
        gone = sorted(set(reference) - set(now))
        if gone:
            lines.append(f"FAIL: taps missing on the part: {' '.join(gone)}")
            failed = True
        for tap in sorted(reference):
            if tap not in now:
                continue
            change = now[tap] - reference[tap]
            status = "FAIL" if -change > arguments.max_loss_ps else "ok"
            failed |= status == "FAIL"
            lines.append(f"{status:<5} {tap:<22} {reference[tap]:>8.1f} {now[tap]:>8.1f} {change:>+7.1f}")

    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    if failed:
        print(f"FAIL: a tap lost more than {arguments.max_loss_ps:g} ps against the earlier build")
        sys.exit(1)
    print("PASS: tap slack written; no tap lost more than the limit" if arguments.reference
          else "PASS: tap slack written")


if __name__ == "__main__":
    main()
