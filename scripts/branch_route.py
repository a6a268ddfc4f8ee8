#!/usr/bin/env python3
"""Route the branches of a metal-only change on free tracks, touching no other wire.

Each request names a net and a pin that has just joined it: the pin's landing
(a V2 site on its M2 landing, or on its own M2 bar) is joined to the net's
existing wire by a branch on M3 to M5, written on the tracks where no shape of
another net, of the power grid or of a cell lies within the layer's spacing.
The branch starts with a V2 cut on the landing and ends on one of the net's
own wires: on the same layer along its track, or through one cut onto it.
Branches already routed count as wires of their nets.

Inputs: the layout as DEF, the technology and cell LEF files, and a request
file (lines "NET INST PIN X Y [X Y ...]": the V2 sites of the pin's landing).
Output: a Tcl file with one "NET {PIECES}" line per branch, in the piece form
of flow/trial/wire_edit.tcl. Blocked areas from an earlier rule check can be
given (--blocked FILE of "LAYER X1 Y1 X2 Y2" lines). A request that finds no
branch fails the run; a line that cannot be read fails it too.
"""

import argparse
import os
import bisect
import heapq
import re
import sys
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6"]
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
SPACING = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
END_SPACING = {"M2": 40, "M3": 40, "M4": 48, "M5": 48, "M6": 48}
CORNER = {"M2": 20, "M3": 20, "M4": 40, "M5": 40, "M6": 40}
CUT_SPACING = {"V1": 18, "V2": 18, "V3": 34, "V4": 34, "V5": 34}
VERTICAL = {"M1": True, "M2": False, "M3": True, "M4": False, "M5": True, "M6": False, "M7": True}
VIA_OF = {("M2", "M3"): "VIA23", ("M3", "M4"): "VIA34", ("M4", "M5"): "VIA45", ("M5", "M6"): "VIA56"}
CUT_OF = {"VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5"}
BUCKET = 1000
# Least run of wire on a layer between two vias: for the layer's least area
# with the vias' pads, and between two cuts of one cut layer
AREA_RUN = {"M2": 10, "M3": 8, "M4": 44, "M5": 38, "M6": 40}
SAME_CUT_RUN = {("M2", "V2"): 36, ("M3", "V2"): 36, ("M3", "V3"): 58, ("M4", "V3"): 52,
                ("M4", "V4"): 58, ("M5", "V4"): 58, ("M5", "V5"): 66, ("M6", "V5"): 58}
RUN_CAP = 66
RUN_STEPS = (0, 8, 10, 36, 38, 40, 44, 52, 58, 66)


def run_state(layer, x, y, run, cut, way):
    """A node with its run of wire rounded down to the lengths that matter;
    once the run is long enough, its start cut and direction no longer do."""
    run = max(step for step in RUN_STEPS if step <= min(run, RUN_CAP))
    if run >= RUN_CAP:
        return (layer, x, y, RUN_CAP, "", 0)
    return (layer, x, y, run, cut, way)
# Spacing to metal wider than the layer's least width (the spacing tables)
WIDE_SPACING = {"M4": (24, 72), "M5": (24, 72), "M6": (32, 72)}
NEAR_END = 500
RESERVE = 100
PIN_RESERVE = 14
FAILED_ROOM = 150
RESERVED = " (kept)"
HEURISTIC_WEIGHT = 1.5
DEBUG = bool(os.environ.get("BRANCH_DEBUG"))
VIA_COST = 120
MARGIN = 2500


class RouteError(Exception):
    pass


# ---------------------------------------------------------------- LEF
def read_lef_vias(path):
    vias = {}
    text = open(path).read()
    for name, body in re.findall(r"^VIA (\w+).*?\n(.*?)^END \1", text, re.S | re.M):
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            match = re.match(r"LAYER (\w+)", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
            if match and layer:
                x1, y1, x2, y2 = (round(float(v) * 1000) for v in match.groups())
                shapes.append((layer, x1, y1, x2, y2))
        vias[name] = shapes
    return vias


def read_lef_macros(paths, layers=("M2", "M3", "M4", "M5", "M6")):
    """Shapes of each macro's pins and obstructions on some layers, in nm."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise RouteError(f"{path}: macro {name} has no size")
            width, height = (round(float(v) * 1000) for v in size.groups())
            pins = {}
            obs = []
            for pin, pbody in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                pins[pin] = shapes_of(pbody, layers)
            match = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
            if match:
                obs = shapes_of(match.group(1), layers)
            macros[name] = (width, height, pins, obs)
    return macros


def shapes_of(body, layers):
    shapes = []
    layer = None
    for line in body.splitlines():
        line = line.strip()
        match = re.match(r"LAYER (\w+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if match and layer in layers:
            x1, y1, x2, y2 = (round(float(v) * 1000) for v in match.groups())
            shapes.append((layer, x1, y1, x2, y2))
    return shapes


def place(shape, x, y, orient, width, height):
    layer, x1, y1, x2, y2 = shape
    if orient in ("FS", "MX", "S", "R180"):
        y1, y2 = height - y2, height - y1
    if orient in ("FN", "MY", "S", "R180"):
        x1, x2 = width - x2, width - x1
    if orient not in ("N", "R0", "FS", "MX", "FN", "MY", "S", "R180"):
        raise RouteError(f"orientation {orient} not read")
    return (layer, x + x1, y + y1, x + x2, y + y2)


# ---------------------------------------------------------------- DEF
def tokens_of(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def read_def(path, lef_vias, macros):
    text = open(path).read()
    shapes = []  # (layer, x1, y1, x2, y2, owner)
    net_wires = defaultdict(list)  # net -> [(kind, layer, ...)]
    vias = dict(lef_vias)
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    if match:
        for entry in match.group(1).split(";"):
            entry = entry.strip()
            if not entry:
                continue
            name = entry.split()[1]
            vias[name] = generated_via(entry)
    components = {}
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in match.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        parts = entry.split()
        name, master = parts[1], parts[2]
        where = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if where:
            components[name] = (master, int(where.group(1)), int(where.group(2)), where.group(3))
    pin_net = {}
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise RouteError(f"{path}: no NETS section")
    for entry in match.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        name = entry[2:].split()[0]
        head, plus, rest = entry.partition("+")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pin_net[(inst, pin)] = name
        ndr = "NONDEFAULTRULE" in entry
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*)", plus + rest, re.S)
        if not routed:
            continue
        body = re.split(r"\s\+\s(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", " " + routed.group(1))[0]
        for statement in re.split(r"\bNEW\b", body):
            for element in net_statement(path, name, statement):
                net_wires[name].append(element)
                shapes.extend(element_shapes(element, vias, name, ndr))
    match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        for entry in match.group(1).split(";\n"):
            entry = entry.strip()
            if not entry:
                continue
            name = entry[2:].split()[0]
            routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*)", entry, re.S)
            if not routed:
                continue
            for statement in re.split(r"\bNEW\b", routed.group(1)):
                shapes.extend(special_statement(path, statement, vias, "#" + name))
    # Cells' shapes on M2 and M3, owned by the nets of their pins
    for inst, (master, x, y, orient) in components.items():
        if master not in macros:
            continue
        width, height, pins, obs = macros[master]
        for pin, pshapes in pins.items():
            owner = pin_net.get((inst, pin), f"#pin {inst}/{pin}")
            for shape in pshapes:
                shapes.append(place(shape, x, y, orient, width, height) + (owner,))
        for shape in obs:
            shapes.append(place(shape, x, y, orient, width, height) + (f"#obs {inst}",))
    return shapes, net_wires, vias, components, pin_net


def generated_via(entry):
    if "+ RECT" in entry:
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, int(x1), int(y1), int(x2), int(y2)))
        return shapes
    cut = re.search(r"CUTSIZE (\d+) (\d+)", entry)
    layers = re.search(r"LAYERS (\w+) (\w+) (\w+)", entry)
    spacing = re.search(r"CUTSPACING (\d+) (\d+)", entry)
    enclosure = re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry)
    rowcol = re.search(r"ROWCOL (\d+) (\d+)", entry)
    if not (cut and layers and spacing and enclosure):
        raise RouteError(f"via not read: {entry[:80]}")
    cw, ch = int(cut.group(1)), int(cut.group(2))
    sx, sy = int(spacing.group(1)), int(spacing.group(2))
    rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
    w = cols * cw + (cols - 1) * sx
    h = rows * ch + (rows - 1) * sy
    bx, by, tx, ty = (int(v) for v in enclosure.groups())
    bottom, cutl, top = layers.groups()
    return [(bottom, -w // 2 - bx, -h // 2 - by, w // 2 + bx, h // 2 + by),
            (cutl, -w // 2, -h // 2, w // 2, h // 2),
            (top, -w // 2 - tx, -h // 2 - ty, w // 2 + tx, h // 2 + ty)]


def other_layer(via, layer):
    match = re.match(r"^(?:VIA|via)(\d)_?(\d)", via)
    if not match:
        raise RouteError(f"via {via} of unknown layers")
    low, high = f"M{match.group(1)}", f"M{match.group(2)}"
    return high if layer == low else low


def net_statement(path, net, statement):
    tokens = tokens_of(statement)
    if not tokens:
        return []
    layer = tokens[0]
    if not re.match(r"^M\d+$", layer):
        raise RouteError(f"{path}: net {net}: statement not read: {statement.strip()[:60]}")
    elements = []
    last = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last:
                elements.append(("seg", layer, last[0], last[1], x, y))
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index + 1)
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:close])
            elements.append(("rect", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index = close + 1
        elif token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif re.match(r"^[A-Za-z]\w*$", token) and last is not None:
            elements.append(("via", token, layer, last[0], last[1]))
            layer = other_layer(token, layer)
            index += 1
        else:
            raise RouteError(f"{path}: net {net}: item not read: {token}")
    return elements


def element_shapes(element, vias, owner, ndr=False):
    if element[0] == "seg":
        _, layer, x1, y1, x2, y2 = element
        half = WIDTH[layer] // 2 * (2 if ndr else 1)
        return [(layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half, owner)]
    if element[0] == "rect":
        _, layer, x1, y1, x2, y2 = element
        return [(layer, x1, y1, x2, y2, owner)]
    _, name, layer, x, y = element
    if name not in vias:
        raise RouteError(f"via {name} not defined")
    return [(l, x + a, y + b, x + c, y + d, owner) for l, a, b, c, d in vias[name]]


def special_statement(path, statement, vias, owner):
    tokens = tokens_of(statement)
    if not tokens:
        return []
    layer = tokens[0]
    width = int(tokens[1])
    shapes = []
    points = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            last = points[-1] if points else (0, 0)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif token in ("+",):
            index += 1
        elif token in ("SHAPE", "MASK", "STYLE"):
            index += 2
        elif token == "DO":
            raise RouteError(f"{path}: via arrays not read")
        elif re.match(r"^[A-Za-z]\w*$", token):
            x, y = points[-1]
            if token not in vias:
                raise RouteError(f"{path}: via {token} not defined")
            for l, a, b, c, d in vias[token]:
                shapes.append((l, x + a, y + b, x + c, y + d, owner))
            index += 1
        else:
            raise RouteError(f"{path}: special item not read: {token}")
    if width and len(points) >= 2:
        half = width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half, owner))
    return shapes


def gap(a, b):
    """Distance between two rectangles, 0 where they touch."""
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return (dx * dx + dy * dy) ** 0.5


# ---------------------------------------------------------------- index
class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, shape):
        layer, x1, y1, x2, y2, owner = shape
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                self.buckets[(layer, bx, by)].append(shape)

    def own(self, layer, rect, net):
        """The net's shapes that touch the rectangle."""
        x1, y1, x2, y2 = rect
        found = []
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                for shape in self.buckets.get((layer, bx, by), ()):
                    if shape[5] == net and shape[1] <= x2 and shape[3] >= x1 and shape[2] <= y2 and shape[4] >= y1:
                        found.append(shape[1:5])
        return found

    def covered(self, layer, rect, net):
        """Does one shape of the net hold the whole rectangle?"""
        x1, y1, x2, y2 = rect
        for shape in self.buckets.get((layer, x1 // BUCKET, y1 // BUCKET), ()):
            if shape[5] == net and shape[1] <= x1 and shape[2] <= y1 and shape[3] >= x2 and shape[4] >= y2:
                return True
        return False

    def near(self, layer, rect, sx, sy, corner, net):
        """Shapes of other owners closer to rect than the spacing: sx across x,
        sy across y, and corner from corner to corner."""
        x1, y1, x2, y2 = rect
        found = []
        reach = max(sx, sy, corner)
        for bx in range((x1 - reach) // BUCKET, (x2 + reach) // BUCKET + 1):
            for by in range((y1 - reach) // BUCKET, (y2 + reach) // BUCKET + 1):
                for shape in self.buckets.get((layer, bx, by), ()):
                    # a net passes its own metal and its own kept sites
                    if net is not None and (shape[5] == net or shape[5] == net + RESERVED):
                        continue
                    dx = max(shape[1] - x2, x1 - shape[3])
                    dy = max(shape[2] - y2, y1 - shape[4])
                    wide = WIDE_SPACING.get(layer)
                    if wide and min(shape[3] - shape[1], shape[4] - shape[2]) > wide[0]:
                        if dx < 0 and dy < 0:
                            bad = True
                        elif dy < 0:
                            bad = dx < wide[1]
                        elif dx < 0:
                            bad = dy < wide[1]
                        else:
                            bad = dx < wide[1] and dy < wide[1]
                        if bad and shape not in found:
                            found.append(shape)
                        continue
                    if dx < 0 and dy < 0:
                        bad = True
                    elif dy < 0:
                        bad = dx < sx
                    elif dx < 0:
                        bad = dy < sy
                    elif shape[5].startswith("#obs") or shape[5].startswith("#pin"):
                        # a cell's own shapes: the router's check sets no corner rule to them
                        bad = False
                    else:
                        # the router's rule check measures corners in a square
                        bad = dx < corner and dy < corner
                    if bad and shape not in found:
                        found.append(shape)
        return found


# ---------------------------------------------------------------- router
class Router:
    def __init__(self, index, vias, tracks, blocked):
        self.index = index
        self.vias = vias
        self.tracks = tracks  # layer -> sorted list of track coordinates
        self.blocked = blocked

    def free_wire(self, layer, a, b, net):
        """A wire on layer between two points on one track keeps its spacing."""
        # The span between two stops; its ends are the vias' pads, or it goes on,
        # so only the spacing across the track counts here
        (x1, y1), (x2, y2) = a, b
        half = WIDTH[layer] // 2
        lat = SPACING[layer]
        if VERTICAL[layer]:
            rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            sx, sy = lat, 0
        else:
            rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            sx, sy = 0, lat
        if self.index.near(layer, rect, sx, sy, 0, net):
            return False
        return not self.hit_blocked(layer, (rect[0] - sx, rect[1] - sy, rect[2] + sx, rect[3] + sy))

    def free_via(self, name, x, y, net):
        for layer, a, b, c, d in self.vias[name]:
            rect = (x + a, y + b, x + c, y + d)
            if layer.startswith("V"):
                s = CUT_SPACING.get(layer, 34)
                # cuts of the same net count too
                if self.index.near(layer, rect, s, s, s, None):
                    return False
            else:
                # A pad that lies within the net's own metal adds nothing to it
                if self.index.covered(layer, rect, net):
                    continue
                lat, end = SPACING[layer], END_SPACING[layer]
                sx, sy = (lat, end) if VERTICAL[layer] else (end, lat)
                for other in self.index.near(layer, rect, sx, sy, CORNER[layer], net):
                    # A pad on the net's own metal that comes no nearer to a
                    # shape than that metal already is adds no fault
                    own = self.index.own(layer, rect, net)
                    if not own or gap(rect, other[1:5]) < min(gap(mine, other[1:5]) for mine in own):
                        return False
                if self.hit_blocked(layer, (rect[0] - lat, rect[1] - lat, rect[2] + lat, rect[3] + lat)):
                    return False
        return True

    def hit_blocked(self, layer, box):
        for l, x1, y1, x2, y2 in self.blocked:
            if l == layer and x1 < box[2] and x2 > box[0] and y1 < box[3] and y2 > box[1]:
                return True
        return False

    def stops(self, layer, fixed, low, high, extra):
        """Coordinates along a track where a path may turn or end."""
        key = (layer, fixed)
        if key in self.stop_cache:
            return self.stop_cache[key]
        self.stop_cache[key] = self.find_stops(layer, fixed, low, high, extra)
        return self.stop_cache[key]

    def find_stops(self, layer, fixed, low, high, extra):
        crossing = {"M2": "M3", "M3": "M4", "M4": "M3", "M5": "M4", "M6": "M5"}[layer]
        values = [v for v in self.tracks[crossing] if low <= v <= high]
        if layer == "M3":
            # M2 tracks only near the branch's ends, where it leaves or lands
            for px, py in self.end_points:
                if abs(px - fixed) <= NEAR_END:
                    values += [v for v in self.tracks["M2"] if low <= v <= high and abs(v - py) <= NEAR_END]
        if layer == "M4":
            values += [v for v in self.tracks["M5"] if low <= v <= high]
        if layer == "M5":
            values += [v for v in self.tracks["M6"] if low <= v <= high]
        values += [v for (l, f), vs in extra.items() if l == layer and f == fixed for v in vs]
        return sorted(set(values))

    def route(self, net, sources, targets, window):
        """A* from the V2 sites to the net's wires; returns a list of pieces."""
        x_low, y_low, x_high, y_high = window
        target_segs, target_sites = targets
        self.stop_cache = {}
        self.end_points = list(sources) + list(target_sites) + [
            (x, b) for layer, a, b, c, d in target_segs if layer == "M2" for x in (a, c)]
        extra = defaultdict(set)  # (layer, track) -> stop coordinates
        for x, y in target_sites:
            extra[("M3", x)].add(y)
        for layer, a, b, c, d in target_segs:
            if layer == "M2":
                for x in self.tracks["M3"]:
                    if a <= x <= c:
                        extra[("M3", x)].add(b)
        starts = [("M2", x, y, RUN_CAP, "", 0) for x, y in sources]
        points = [((a + c) // 2, (b + d) // 2) for _, a, b, c, d in target_segs] + list(target_sites)
        reach = min(abs(sx - x) + abs(sy - y) for sx, sy in sources for x, y in points)
        weight = HEURISTIC_WEIGHT if reach < 5000 else 3.0

        def heuristic(node):
            return min(abs(node[1] - x) + abs(node[2] - y) for x, y in points)

        def need(layer, run_cut, via):
            cut = CUT_OF[via]
            least = AREA_RUN[layer]
            if run_cut == cut:
                least = max(least, SAME_CUT_RUN.get((layer, cut), 60))
            return least

        def goal(node):
            layer, x, y, run, run_cut, _ = node
            for tl, a, b, c, d in target_segs:
                on = a <= x <= c and b <= y <= d
                if not on:
                    continue
                if tl == layer:
                    return ("join", None)
                pair = tuple(sorted([tl, layer], key=lambda l: int(l[1:])))
                if abs(int(tl[1:]) - int(layer[1:])) == 1 and pair in VIA_OF:
                    via = VIA_OF[pair]
                    if run >= need(layer, run_cut, via) and self.free_via(via, x, y, net):
                        return ("via", via)
            if (layer == "M3" and (x, y) in target_sites and run >= need(layer, run_cut, "VIA23")
                    and self.free_via("VIA23", x, y, net)):
                return ("via", "VIA23")
            return None
        self.need = need

        frontier = []
        came = {}
        cost = {}
        for start in starts:
            heapq.heappush(frontier, (weight * heuristic(start), 0, start))
            came[start] = None
            cost[start] = 0
        expanded = 0
        while frontier:
            _, g, node = heapq.heappop(frontier)
            if g > cost.get(node, 1 << 60):
                continue
            expanded += 1
            if expanded > 1500000:
                break
            end = goal(node)
            if end and end[0] == "via" and not self.end_clear(node, came, end[1]):
                end = None
            if end:
                return self.pieces(node, came, end, starts)
            for nxt, step in self.neighbours(node, window, extra, net):
                if nxt[0] != node[0] and not self.clear_of_path(node, nxt, came):
                    continue
                total = g + step
                if total < cost.get(nxt, 1 << 60):
                    cost[nxt] = total
                    came[nxt] = node
                    heapq.heappush(frontier, (total + weight * heuristic(nxt), total, nxt))
        raise RouteError(f"{net}: no branch found from {sources} ({expanded} nodes)")

    def end_clear(self, node, came, via):
        """The last cut, onto the net's wire, keeps the cut spacing to the
        path's own cuts of the same layer."""
        cut = CUT_OF[via]
        spacing = CUT_SPACING[cut] + 24
        x, y = node[1], node[2]
        walk = node
        while walk is not None and came.get(walk) is not None:
            before = came[walk]
            if before[0] != walk[0]:
                pair = tuple(sorted([before[0], walk[0]], key=lambda l: int(l[1:])))
                if CUT_OF[VIA_OF[pair]] == cut and (x, y) != (walk[1], walk[2]):
                    if abs(walk[1] - x) < spacing and abs(walk[2] - y) < spacing:
                        return False
            walk = before
        return True

    def clear_of_path(self, node, nxt, came):
        """A new via keeps the cut spacing to the path's own earlier cuts."""
        pair = tuple(sorted([node[0], nxt[0]], key=lambda l: int(l[1:])))
        cut = CUT_OF[VIA_OF[pair]]
        spacing = CUT_SPACING[cut] + 24
        x, y = node[1], node[2]
        walk = node
        steps = 0
        while walk is not None and came.get(walk) is not None and steps < 400:
            before = came[walk]
            if before[0] != walk[0]:
                other = tuple(sorted([before[0], walk[0]], key=lambda l: int(l[1:])))
                if CUT_OF[VIA_OF[other]] == cut and (x, y) != (walk[1], walk[2]):
                    if abs(walk[1] - x) < spacing and abs(walk[2] - y) < spacing:
                        return False
            walk = before
            steps += 1
        return True

    def neighbours(self, node, window, extra, net):
        layer, x, y, run, run_cut, direction = node
        x_low, y_low, x_high, y_high = window
        found = []
        if VERTICAL[layer]:
            stops = self.stops(layer, x, y_low, y_high, extra)
            i = bisect.bisect_left(stops, y)
            i = i if i < len(stops) and stops[i] == y else None
            if i is not None:
                for j, way in ((i - 1, -1), (i + 1, 1)):
                    # a run of wire goes one way, so that its length is its extent
                    if 0 <= j < len(stops) and direction != -way:
                        other = run_state(layer, x, stops[j], run + abs(stops[j] - y), run_cut, way)
                        if self.free_wire(layer, (x, y), (x, stops[j]), net):
                            found.append((other, abs(stops[j] - y) * (1.2 if layer == "M3" else 1.0)))
        elif layer != "M2" or any(abs(px - x) + abs(py - y) <= NEAR_END for px, py in self.end_points):
            stops = self.stops(layer, y, x_low, x_high, extra)
            i = bisect.bisect_left(stops, x)
            i = i if i < len(stops) and stops[i] == x else None
            if i is not None:
                for j, way in ((i - 1, -1), (i + 1, 1)):
                    if 0 <= j < len(stops) and direction != -way:
                        other = run_state(layer, stops[j], y, run + abs(stops[j] - x), run_cut, way)
                        if self.free_wire(layer, (x, y), (stops[j], y), net):
                            found.append((other, abs(stops[j] - x) * (2.0 if layer == "M2" else 1.0)))
        index = LAYERS.index(layer)
        for other in (LAYERS[index - 1] if index > 0 else None, LAYERS[index + 1] if index + 1 < len(LAYERS) - 1 else None):
            if other is None:
                continue
            coord_ok = (x in self.track_set[other] if VERTICAL[other] else y in self.track_set[other])
            if not coord_ok:
                continue
            pair = tuple(sorted([layer, other], key=lambda l: int(l[1:])))
            via = VIA_OF[pair]
            if run >= self.need(layer, run_cut, via) and self.free_via(via, x, y, net):
                found.append(((other, x, y, 0, CUT_OF[via], 0), VIA_COST))
        return found

    def pieces(self, node, came, end, starts):
        path = []
        while node is not None:
            path.append(node)
            node = came[node]
        path.reverse()
        if DEBUG:
            print("branch_route: path", path)
        first = path[0]
        items = [["point", first[1], first[2]]]
        for previous, node in zip(path, path[1:]):
            if node[0] != previous[0]:
                pair = tuple(sorted([node[0], previous[0]], key=lambda l: int(l[1:])))
                items.append(["via", VIA_OF[pair]])
            else:
                items.append(["point", node[1], node[2]])
        if end[0] == "via":
            items.append(["via", end[1]])
        # Points in a line between two others go
        kept = []
        for item in items:
            if (item[0] == "point" and len(kept) >= 2 and kept[-1][0] == "point" and kept[-2][0] == "point"
                    and ((kept[-2][1] == kept[-1][1] == item[1]
                          and min(kept[-2][2], item[2]) <= kept[-1][2] <= max(kept[-2][2], item[2]))
                         or (kept[-2][2] == kept[-1][2] == item[2]
                             and min(kept[-2][1], item[1]) <= kept[-1][1] <= max(kept[-2][1], item[1])))):
                kept[-1] = item
                continue
            kept.append(item)
        return [["M2"] + kept], path


def track_lists(def_text_path, window):
    text = open(def_text_path).read()
    tracks = defaultdict(set)
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+) ;", text, re.M):
        start, count, step = int(start), int(count), int(step)
        direction_vertical = VERTICAL.get(layer)
        if direction_vertical is None:
            continue
        # preferred-direction tracks only: X tracks for vertical layers
        if (axis == "X") != direction_vertical:
            continue
        for i in range(count):
            tracks[layer].add(start + i * step)
    return {layer: sorted(values) for layer, values in tracks.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("requests")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--blocked", help="areas to keep out of (LAYER X1 Y1 X2 Y2 lines)")
    parser.add_argument("--add-blocked", help="a rule check's report whose fault areas join --blocked first")
    parser.add_argument("--kind", default="pin", choices=["pin", "cutpin"],
                        help="the requests to route: pins, or D pins whose old net was cut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lef_vias = read_lef_vias(args.tech_lef)
        macros = read_lef_macros(args.cell_lef)
        shapes, net_wires, vias, components, pin_net = read_def(args.def_file, lef_vias, macros)
        tracks = track_lists(args.def_file, None)
        blocked = []
        if args.add_blocked:
            # Areas of the faults that the router's rule check found in the
            # last try, widened, are kept out of from now on
            found = 0
            with open(args.blocked, "a") as handle:
                for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\w+)",
                                         open(args.add_blocked).read()):
                    x1, y1, x2, y2 = (round(float(v) * 1000) for v in match.groups()[:4])
                    handle.write(f"{match.group(5)} {x1 - 40} {y1 - 40} {x2 + 40} {y2 + 40}\n")
                    found += 1
            if not found:
                raise RouteError(f"{args.add_blocked}: no fault read")
            print(f"branch_route: {found} areas kept out of from {args.add_blocked}")
        if args.blocked:
            for line in open(args.blocked) if os.path.exists(args.blocked) else []:
                if line.strip() and not line.startswith("#"):
                    layer, *values = line.split()
                    blocked.append((layer, *(int(v) for v in values)))
        router = Router(None, vias, tracks, blocked)
        router.track_set = {layer: set(values) for layer, values in tracks.items()}
        requests = []
        for line in open(args.requests):
            if not line.strip() or line.startswith("#"):
                continue
            parts = line.split()
            if parts[0] == "site" and len(parts) == 4:
                net_sites.setdefault(parts[1], []).append((int(parts[2]), int(parts[3])))
                continue
            if parts[0] not in ("pin", "cutpin") or len(parts) < 6 or (len(parts) - 4) % 2:
                raise RouteError(f"request not read: {line.strip()}")
            if parts[0] != args.kind:
                continue
            net, inst, pin = parts[1], parts[2], parts[3]
            values = [int(v) for v in parts[4:]]
            requests.append((len(requests), net, inst, pin, list(zip(values[::2], values[1::2]))))
        # Each landed output's V2 site and the M3 above and below it are kept
        # for its own net, so that other branches leave a way in. An output
        # whose landing already holds its V2 cut and M3 piece needs no room
        # kept: a branch can end on that piece.
        for net, sites in net_sites.items():
            for x, y in sites:
                if any(element[0] == "via" and element[1] == "VIA23" and element[3:5] == (x, y)
                       for element in net_wires.get(net, ())):
                    continue
                shapes.append(("M3", x - 9, y - RESERVE, x + 9, y + RESERVE, net + RESERVED))
        # The M3 pad of a V2 cut on every pin's sites is kept for that pin's
        # net, so that a branch routed earlier keeps its spacing to each later
        # pin's way out of its landing
        for _, net, _, _, sources in requests:
            for x, y in sources:
                shapes.append(("M3", x - 9, y - PIN_RESERVE, x + 9, y + PIN_RESERVE, net + RESERVED))
        base_wires = {net: list(elements) for net, elements in net_wires.items()}
        # Short branches go first: they have few ways to their nets, and the
        # long ones can go round them
        landed = defaultdict(set)
        for _, net, _, _, sources in requests:
            landed[net] |= set(sources)

        def reach(request):
            _, net, _, _, sources = request
            segs = [(e[1], min(e[2], e[4]), min(e[3], e[5]), max(e[2], e[4]), max(e[3], e[5]))
                    for e in net_wires.get(net, []) if e[0] == "seg" and e[1] in ("M2", "M3", "M4", "M5", "M6")
                    and not (e[1] == "M2" and any(min(e[2], e[4]) <= x <= max(e[2], e[4]) and e[3] == y
                                                  for x, y in landed[net]))]
            sites = net_sites.get(net, [])
            if not segs and not sites:
                return 0
            x, y = nearest_targets(sources, segs, sites)
            return abs(x - sources[0][0]) + abs(y - sources[0][1])
        order = sorted(range(len(requests)), key=lambda number: (reach(requests[number]), number))
        # A request that fails keeps the M3 above and below its V2 sites for
        # its own net in every later attempt, so that the branches that
        # boxed it in go round
        kept_room = []
        for attempt in range(1, 31):
            index = Index()
            for shape in shapes + kept_room:
                index.add(shape)
            router.index = index
            wires = {net: list(elements) for net, elements in base_wires.items()}
            try:
                out = route_all(router, [requests[i] for i in order], wires, vias)
                break
            except Unrouted as failure:
                first = order.index(failure.request)
                if first == 0:
                    raise RouteError(f"{failure} (routed first)")
                print(f"branch_route: attempt {attempt}: {failure}; that request goes first")
                order.insert(0, order.pop(first))
                _, net, _, _, sources = requests[failure.request]
                for x, y in sources:
                    kept_room.append(("M3", x - 9, y - FAILED_ROOM, x + 9, y + FAILED_ROOM, net + RESERVED))
                # the request's index in the original list
        else:
            raise RouteError("no order of the requests routed them all in 30 attempts")
        with open(args.out, "w") as handle:
            handle.write("# branches of the change; generated by scripts/branch_route.py\n")
            for net, inst, pin, pieces, length, vias_used in out:
                handle.write("{%s} {%s}\n" % (net, " ".join(tcl_piece(p) for p in pieces)))
        print(f"branch_route: {len(out)} branches, {sum(o[4] for o in out)} nm, {sum(o[5] for o in out)} vias")
        return 0
    except (RouteError, OSError, ValueError) as error:
        print(f"branch_route: FAIL: {error}")
        return 1


net_sites = {}


class Unrouted(Exception):
    def __init__(self, request, message):
        super().__init__(message)
        self.request = request


def route_all(router, requests, net_wires, vias):
    out = []
    # The landings of pins not yet joined lie apart from their nets' wires:
    # no branch may end on one
    pending = defaultdict(set)
    for number, net, inst, pin, sources in requests:
        pending[net] |= set(sources)
    for position, (number, net, inst, pin, sources) in enumerate(requests):
        source_set = set(sources)
        segs = []
        sites = []
        for element in net_wires.get(net, []):
            if element[0] == "seg" and element[1] in ("M2", "M3", "M4", "M5", "M6"):
                _, layer, x1, y1, x2, y2 = element
                if layer == "M2" and any(min(x1, x2) <= sx <= max(x1, x2) and y1 == sy for sx, sy in pending[net]):
                    continue
                segs.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        for value in net_sites.get(net, []):
            if value not in pending[net]:
                sites.append(value)
        if not segs and not sites:
            raise RouteError(f"{net}: nothing to join for {inst}/{pin}")
        near = nearest_targets(sources, segs, sites)
        window = (min(sources[0][0], near[0]) - MARGIN, min(sources[0][1], near[1]) - MARGIN,
                  max(sources[0][0], near[0]) + MARGIN, max(sources[0][1], near[1]) + MARGIN)
        try:
            pieces, path = router.route(net, sources, (segs, sites), window)
        except RouteError as error:
            raise Unrouted(number, str(error))
        length = sum(abs(a[1] - b[1]) + abs(a[2] - b[2]) for a, b in zip(path, path[1:]))
        vias_used = sum(1 for a, b in zip(path, path[1:]) if a[0] != b[0])
        pending[net] -= source_set
        out.append((net, inst, pin, pieces, length, vias_used))
        print(f"branch_route: {net} to {inst}/{pin}: {length} nm, {vias_used} vias")
        # The branch now belongs to the net and blocks the others
        for element in pieces_elements(pieces[0]):
            net_wires.setdefault(net, []).append(element)
            for shape in element_shapes(element, vias, net):
                router.index.add(shape)
    return out


def nearest_targets(sources, segs, sites):
    best = None
    sx, sy = sources[0]
    for layer, a, b, c, d in segs:
        x = min(max(sx, a), c)
        y = min(max(sy, b), d)
        dist = abs(x - sx) + abs(y - sy)
        if best is None or dist < best[0]:
            best = (dist, x, y)
    for x, y in sites:
        dist = abs(x - sx) + abs(y - sy)
        if best is None or dist < best[0]:
            best = (dist, x, y)
    return best[1], best[2]


def pieces_elements(piece):
    layer = piece[0]
    elements = []
    last = None
    for item in piece[1:]:
        if item[0] == "point":
            point = (item[1], item[2])
            if last is not None and point != last:
                elements.append(("seg", layer, last[0], last[1], point[0], point[1]))
            last = point
        elif item[0] == "via":
            elements.append(("via", item[1], layer, last[0], last[1]))
            layer = other_layer(item[1], layer)
    return elements


def tcl_piece(piece):
    parts = [piece[0]]
    for item in piece[1:]:
        parts.append("{" + " ".join(str(v) for v in item) + "}")
    return "{" + " ".join(parts) + "}"


if __name__ == "__main__":
    sys.exit(main())
