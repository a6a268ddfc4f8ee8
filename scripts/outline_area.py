#!/usr/bin/env python3
"""Cell area for the floorplan from a trial's routed figures.

Reads the FIGURE lines that the flow writes after its final stage, and gives
the routed standard-cell and tap area less the floorplan script's allowance,
which is the FLOORPLAN_CELL_AREA that sizes an outline from that trial.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True, help="the final stage's FIGURE lines")
    parser.add_argument("--allowance", type=float, required=True,
                        help="the floorplan script's allowance for the tree and hold buffers, 0.036 for 3.6%%")
    parser.add_argument("--current", type=float, help="the FLOORPLAN_CELL_AREA in use, for the comparison")
    args = parser.parse_args()

    figures = {}
    try:
        with open(args.figures) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 3 or fields[0] != "FIGURE":
                    sys.exit("outline_area: FAIL: unparsed line %d of %s: %s" % (number, args.figures, line.rstrip()))
                figures[fields[1]] = fields[2]
    except OSError as error:
        sys.exit("outline_area: FAIL: %s" % error)
    for name in ("stage", "cell_area_um2", "utilization_pct"):
        if name not in figures:
            sys.exit("outline_area: FAIL: no %s in %s" % (name, args.figures))
    if figures["stage"] != "final":
        sys.exit("outline_area: FAIL: %s holds stage %s, not final" % (args.figures, figures["stage"]))
    if not 0 <= args.allowance < 1:
        sys.exit("outline_area: FAIL: allowance %g is not a share" % args.allowance)

    routed = float(figures["cell_area_um2"])
    area = routed / (1 + args.allowance)
    print("outline_area: trial routed %.1f um2 of cells and taps at %s%% utilization"
          % (routed, figures["utilization_pct"]))
    print("outline_area: FLOORPLAN_CELL_AREA %.0f um2 (routed less %.1f%%)" % (area, 100 * args.allowance))
    if args.current is not None:
        print("outline_area: in use %.0f um2, change %+.0f um2" % (args.current, round(area) - args.current))


if __name__ == "__main__":
    main()
