#!/usr/bin/env python3
# ======================================================================
# ir_breakdown.py
# Static drop along one supply path, per layer
# ======================================================================
"""Split the worst static drop of a rail into the layers on its path.

The segment currents come from the ir check's NET.current.csv and the
sheet and cut resistances from its NET.tcl. The path starts at the given
point, on the node with the largest current there, and is the path of
least summed drop to a feed point. Wire widths
and via cuts come from the layout's DEF and the LEF views of its macros.
The per-layer sums add up to the start's drop only where the
resistances taken here are the analysis's own, so the total is printed
beside the drop that the check reported.
"""

import argparse
import collections
import csv
import json
import heapq
import math
import os
import re
import sys


class BreakdownError(Exception):
    pass


# ----------------------------------------------------------------------
# Analysis files
# ----------------------------------------------------------------------

def read_resistances(path):
    text = open(path).read()
    match = re.search(r"set ::so::ohms \[list (.*?)\]", text)
    if not match:
        raise BreakdownError(f"{path} has no layer resistances")
    values = re.findall(r'"([^"]+)"', match.group(1))
    return {values[index]: float(values[index + 1]) for index in range(0, len(values), 2)}


def read_sources(path, scale):
    text = open(path).read()
    line = next((line for line in text.splitlines() if line.startswith("set ::so::sources ")), None)
    if line is None:
        raise BreakdownError(f"{path} has no feed points")
    sources = collections.defaultdict(list)
    for layer, box in re.findall(r'\[list "(\w+)" \[list "([^\]]+)"\]\]', line):
        sources[layer].append(tuple(int(value) / scale for value in box.split('" "')))
    if not sources:
        raise BreakdownError(f"{path}: feed points not understood")
    return sources


def read_segments(path):
    edges = collections.defaultdict(list)
    with open(path, newline="") as handle:
        for row in csv.reader(handle):
            if row[0].startswith("Node0"):
                continue
            first = (row[0], round(float(row[1]), 4), round(float(row[2]), 4))
            second = (row[3], round(float(row[4]), 4), round(float(row[5]), 4))
            current = abs(float(row[6]))
            edges[first].append((second, current))
            edges[second].append((first, current))
    if not edges:
        raise BreakdownError(f"{path} holds no segment")
    return edges


# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

def read_lef_pins(path, net):
    """Pin rectangles of one supply net in a LEF macro, by layer."""
    rects = collections.defaultdict(list)
    text = open(path).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        raise BreakdownError(f"{path} has no SIZE")
    block = re.search(rf"PIN {net}\b(.*?)END {net}\b", text, re.S)
    if not block:
        return (float(size.group(1)), float(size.group(2))), rects
    layer = None
    for line in block.group(1).splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found and layer:
            rects[layer].append(tuple(float(value) for value in found.groups()))
    return (float(size.group(1)), float(size.group(2))), rects


def read_def(path, net, lefs):
    text = open(path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    cuts = {}
    vias_block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for line in (vias_block.group(1).splitlines() if vias_block else []):
        found = re.match(r"\s*- (\S+) .*LAYERS \S+ (\S+) \S+ .*ROWCOL (\d+) (\d+)", line)
        if found:
            cuts[found.group(1)] = (found.group(2), int(found.group(3)) * int(found.group(4)))
            continue
        found = re.match(r"\s*- (\S+) (.*RECT (V\d) .*)", line)
        if found:
            cuts[found.group(1)] = (found.group(3), len(re.findall(r"RECT V\d", found.group(2))))

    wires = collections.defaultdict(list)
    vias = collections.defaultdict(dict)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    current = None
    for line in special.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            current = start.group(1)
            continue
        if current != net:
            continue
        found = re.search(r"(M\d+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if found:
            layer, width, x0, y0, x1, y1 = found.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            if y0 == y1:
                box = (min(x0, x1) - half, y0 - half, max(x0, x1) + half, y0 + half)
            else:
                box = (x0 - half, min(y0, y1) - half, x0 + half, max(y0, y1) + half)
            wires[layer].append(tuple(value / scale for value in box))
            continue
        found = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)$", line.strip())
        if found and found.group(3) in cuts:
            cut_layer, count = cuts[found.group(3)]
            vias[cut_layer][(int(found.group(1)) / scale, int(found.group(2)) / scale)] = count

    masters = {name: read_lef_pins(lef, net) for name, lef in lefs.items()}
    for found in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        instance, master, x, y, orient = found.groups()
        if master not in masters:
            continue
        if orient not in ("N", "S", "FN", "FS"):
            raise BreakdownError(f"{instance} is placed {orient}, which is not handled")
        x, y = int(x) / scale, int(y) / scale
        (width, height), pins = masters[master]
        for layer, rects in pins.items():
            for x0, y0, x1, y1 in rects:
                if orient in ("S", "FN"):
                    x0, x1 = width - x1, width - x0
                if orient in ("S", "FS"):
                    y0, y1 = height - y1, height - y0
                wires[layer].append((x + x0, y + y0, x + x1, y + y1))
    return wires, vias


def width_at(wires, layer, first, second):
    """Width across the segment of the narrowest shape that holds it."""
    best = None
    for x0, y0, x1, y1 in wires.get(layer, []):
        if all(x0 - 1e-4 <= point[1] <= x1 + 1e-4 and y0 - 1e-4 <= point[2] <= y1 + 1e-4 for point in (first, second)):
            width = (y1 - y0) if first[2] == second[2] else (x1 - x0)
            best = width if best is None else min(best, width)
    return best


# The analysis splits a via array into several resistors. Each is taken
# as the cut's resistance over its share of the array's cuts, the share
# being the layer's resistors over its cuts in the layout.
def via_ohms(ohms, vias, segments):
    resistors = collections.Counter()
    for node, edges in segments.items():
        for other, _ in edges:
            if node[0] != other[0]:
                low = min(int(node[0][1:]), int(other[0][1:]))
                resistors[f"V{low}"] += 1
    result = {}
    for layer, count in resistors.items():
        cuts = sum(vias.get(layer, {}).values())
        if cuts == 0:
            raise BreakdownError(f"the layout places no via of the net on {layer}")
        result[layer] = ohms[layer] * (count / 2) / cuts
    return result


class ShapeIndex:
    """Wire and pin rectangles of one net, bucketed by layer and place."""

    def __init__(self, wires, bucket=5.0):
        self.bucket = bucket
        self.cells = collections.defaultdict(list)
        for layer, rects in wires.items():
            for rect in rects:
                for column in range(int(rect[0] // bucket), int(rect[2] // bucket) + 1):
                    for row in range(int(rect[1] // bucket), int(rect[3] // bucket) + 1):
                        self.cells[(layer, column, row)].append(rect)

    def width(self, layer, first, second):
        x = (first[1] + second[1]) / 2
        y = (first[2] + second[2]) / 2
        best = None
        for x0, y0, x1, y1 in self.cells.get((layer, int(x // self.bucket), int(y // self.bucket)), []):
            if all(x0 - 1e-4 <= point[1] <= x1 + 1e-4 and y0 - 1e-4 <= point[2] <= y1 + 1e-4 for point in (first, second)):
                width = (y1 - y0) if first[2] == second[2] else (x1 - x0)
                best = width if best is None else min(best, width)
        return best


# ----------------------------------------------------------------------
# Path
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="sign-off output folder with report.json and ir/")
    parser.add_argument("net")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], metavar="MASTER=LEF",
                        help="LEF view of a placed macro whose supply pins carry current")
    parser.add_argument("--at", help="start point x,y in um (default: the check's worst point)")
    args = parser.parse_args()

    try:
        ohms = read_resistances(os.path.join(args.run, "ir", f"{args.net}.tcl"))
        scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", open(args.def_file).read(), re.M).group(1))
        sources = read_sources(os.path.join(args.run, "ir", f"{args.net}.tcl"), scale)
        segments = read_segments(os.path.join(args.run, "ir", f"{args.net}.current.csv"))
        lefs = dict(entry.split("=", 1) for entry in args.lef)
        wires, vias = read_def(args.def_file, args.net, lefs)
        volts = float(re.search(r"set ::so::volts \"([\d.]+)\"",
                                open(os.path.join(args.run, "ir", f"{args.net}.tcl")).read()).group(1))

        report = json.load(open(os.path.join(args.run, "report.json")))
        item = next((entry for entry in report["checks"]["ir"]["items"]
                     if entry.get("name") == f"drop/{args.net}"), None)
        if item is None:
            raise BreakdownError(f"report.json has no drop/{args.net} item")
        reported = re.search(r"([\d.]+) mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)", item["text"])
        if not reported:
            raise BreakdownError(f"drop/{args.net} not understood: {item['text']!r}")
        reported_mv = float(reported.group(1))
        at = tuple(float(value) for value in args.at.split(",")) if args.at else \
            (float(reported.group(3)), float(reported.group(4)))

        # A macro's terminal may lie off the grid's nodes: start at the
        # nearest node then, and say how far it is.
        distance = min(math.hypot(node[1] - at[0], node[2] - at[1]) for node in segments)
        starts = [node for node in segments if math.hypot(node[1] - at[0], node[2] - at[1]) <= distance + 1e-3]
        node = max(starts, key=lambda candidate: sum(current for _, current in segments[candidate]))
        if distance > 1e-3:
            print(f"{args.net}: no node at ({at[0]}, {at[1]}); the nearest, {distance:.2f} um away, is taken")

        per_via = via_ohms(ohms, vias, segments)
        shapes = ShapeIndex(wires)

        def is_source(candidate):
            return any(x0 - 1e-3 <= candidate[1] <= x1 + 1e-3 and y0 - 1e-3 <= candidate[2] <= y1 + 1e-3
                       for x0, y0, x1, y1 in sources.get(candidate[0], []))

        def segment_drop(first, second, current):
            if first[0] == second[0]:
                width = shapes.width(first[0], first, second)
                if width is None:
                    raise BreakdownError(f"no {first[0]} shape holds the segment {first} to {second}")
                length = abs(first[1] - second[1]) + abs(first[2] - second[2])
                return first[0], current * ohms[first[0]] * length / width
            layer = f"V{min(int(first[0][1:]), int(second[0][1:]))}"
            return layer, current * per_via[layer]

        # The path of least summed drop to a feed point. Along a path that
        # rises in voltage all the way the drops add up to the start's own
        # drop, and every other path sums to more.
        best = {node: 0.0}
        previous = {}
        queue = [(0.0, node)]
        end = None
        while queue:
            cost, here = heapq.heappop(queue)
            if cost > best.get(here, math.inf):
                continue
            if is_source(here):
                end = here
                break
            for other, current in segments[here]:
                _, drop = segment_drop(here, other, current)
                if cost + drop < best.get(other, math.inf):
                    best[other] = cost + drop
                    previous[other] = here
                    heapq.heappush(queue, (cost + drop, other))
        if end is None:
            raise BreakdownError("no feed point is reached")

        sums = collections.OrderedDict()
        lengths = collections.defaultdict(float)
        steps = 0
        here = end
        while here in previous:
            before = previous[here]
            current = next(value for other, value in segments[before] if other == here)
            layer, drop = segment_drop(before, here, current)
            sums[layer] = sums.get(layer, 0.0) + 1000 * drop
            if before[0] == here[0]:
                lengths[layer] += abs(before[1] - here[1]) + abs(before[2] - here[2])
            steps += 1
            here = before
        node = end

        print(f"{args.net}: path from ({at[0]}, {at[1]}) to {node[0]} ({node[1]}, {node[2]}), {steps} segments")
        print(f"{'layer':<6} {'mV':>8} {'share':>7} {'length um':>10}")
        total = sum(sums.values())
        for layer in sorted(sums, key=lambda name: (int(name[1:]), name[0] == "V")):
            print(f"{layer:<6} {sums[layer]:8.2f} {100 * sums[layer] / total:6.1f}% {lengths.get(layer, 0):10.1f}")
        print(f"{'sum':<6} {total:8.2f}  (the check reported {reported_mv:.2f} mV, {100 * reported_mv / 1000 / volts:.2f}%)")
    except (OSError, KeyError, BreakdownError) as error:
        print(f"ir_breakdown: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
