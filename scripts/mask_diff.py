#!/usr/bin/env python3
# Masks that differ between two layouts

import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError:
    print("FAIL: this script needs the klayout Python module", flush=True)
    sys.exit(1)


def drawing_layers(path):
    # Layer names and numbers of the drawing purpose from the kit's layer properties
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*0\s+(\S+)\s+drawing\s*</name>", text):
        layers[match.group(2)] = int(match.group(1))
    return layers


def main():
    parser = argparse.ArgumentParser(description="compare the masks of two layouts, shape by shape after merging")
    parser.add_argument("start", help="GDS of the starting layout")
    parser.add_argument("final", help="GDS of the changed layout")
    parser.add_argument("--layers", required=True, help="the kit's layer properties file")
    parser.add_argument("--compare", nargs="+", required=True, help="mask names to compare")
    parser.add_argument("--hold", nargs="*", default=[], help="masks that must not change")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    compare = arguments.compare + [name for name in arguments.hold if name not in arguments.compare]
    numbers = drawing_layers(arguments.layers)
    missing = [name for name in compare if name not in numbers]
    if missing:
        print(f"FAIL: no drawing layer for {', '.join(missing)} in {arguments.layers}", flush=True)
        sys.exit(1)
    start = db.Layout()
    start.read(arguments.start)
    final = db.Layout()
    final.read(arguments.final)
    if len(start.top_cells()) != 1 or len(final.top_cells()) != 1:
        print("FAIL: each layout must have one top cell", flush=True)
        sys.exit(1)
    print(f"mask_diff: {arguments.start} against {arguments.final}", flush=True)

    # Compare each mask as merged polygons
    lines = ["# mask shapes_start shapes_final changed_area_um2 changed_polygons"]
    changed = []
    for name in compare:
        number = numbers[name]
        regions = []
        for layout in (start, final):
            region = db.Region(layout.top_cell().begin_shapes_rec(layout.layer(number, 0)))
            region.merge()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * start.dbu * start.dbu
        lines.append(f"{name} {regions[0].count()} {regions[1].count()} {area:.6f} {difference.count()}")
        print(f"mask_diff: {lines[-1]}", flush=True)
        if not difference.is_empty():
            changed.append(name)
        if not regions[0].count():
            print(f"FAIL: mask {name} is empty in {arguments.start}", flush=True)
            sys.exit(1)

    lines.append(f"# changed: {' '.join(changed) if changed else 'none'}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    broken = [name for name in arguments.hold if name in changed]
    if broken:
        print(f"FAIL: held masks changed: {' '.join(broken)}", flush=True)
        sys.exit(1)
    print(f"PASS: held masks unchanged ({' '.join(arguments.hold)}); changed: {' '.join(changed) or 'none'}",
          flush=True)


if __name__ == "__main__":
    main()
