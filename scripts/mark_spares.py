#!/usr/bin/env python3
# Picture of a layout with its spare groups marked

import argparse
import re
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    print("FAIL: this script needs the klayout Python module", flush=True)
    sys.exit(1)

MARKER_LAYER = (1000, 0)


def read_components(path, pattern):
    # Placed components whose names match, as (name, master, x, y, orientation) in DEF units
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        print(f"FAIL: no COMPONENTS section in {path}", flush=True)
        sys.exit(1)
    found = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section.group(1)):
        name, master, x, y, orient = match.groups()
        if re.fullmatch(pattern, name):
            found.append((name, master, int(x), int(y), orient))
    return units, found


def main():
    parser = argparse.ArgumentParser(description="draw a layout with the spare groups marked")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties file")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--pattern", default=r"spare_(\d+)_.*")
    parser.add_argument("--margin-um", type=float, default=1.0, help="growth of each group's marker")
    arguments = parser.parse_args()

    units, components = read_components(arguments.def_file, arguments.pattern)
    if not components:
        print(f"FAIL: no component of {arguments.def_file} matches {arguments.pattern}", flush=True)
        sys.exit(1)

    # Draw one box round each group's cells
    groups = {}
    for name, _, x, y, _ in components:
        number = re.fullmatch(arguments.pattern, name).group(1)
        groups.setdefault(number, []).append((x, y))
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    scale = layout.dbu * units
    marker = layout.layer(*MARKER_LAYER)
    grow = int(arguments.margin_um / layout.dbu)
    for points in groups.values():
        xs = [x / scale for x, _ in points]
        ys = [y / scale for _, y in points]
        box = db.Box(int(min(xs)) - grow, int(min(ys)) - grow, int(max(xs)) + grow, int(max(ys)) + grow + grow)
        top.shapes(marker).insert(box)
    print(f"mark_spares: {len(groups)} groups of {len(components)} cells marked", flush=True)

    # Render the metal layers dimly and the markers on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.load_layer_props(arguments.layers)
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        properties.visible = re.search(r"\b(M[2-7] drawing|prBoundary|Boundary)", properties.name or "", re.I) is not None
        iterator.next()
    properties = lay.LayerProperties()
    properties.source = f"{MARKER_LAYER[0]}/{MARKER_LAYER[1]}@{index + 1}"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 1
    properties.width = 3
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * top.bbox().height() / max(1, top.bbox().width()))
    view.save_image(arguments.image, arguments.width, height)
    print(f"mark_spares: wrote {arguments.image}", flush=True)


if __name__ == "__main__":
    main()
