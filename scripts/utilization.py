#!/usr/bin/env python3
# ======================================================================
# utilization.py
# Engine utilization, engine channels and cluster outline
# ======================================================================

import argparse
import os
import re
import sys

KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_SRAM_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_128x64.lef",
]

# DEF orientations that turn a macro by 90 degrees
TURNED = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lefs(paths):
    """Class and size of every macro, and the size of every site, in um."""
    macros = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as lef:
                text = lef.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise CheckError(f"{path}: {kind.lower()} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
                macros[name] = (found.group(1).split() if found else [], width, height)
    return macros, sites


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def read_def(path):
    """Units, die box, rows and placed components of a DEF."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = (min(p[0] for p in points), min(p[1] for p in points),
               max(p[0] for p in points), max(p[1] for p in points))

    rows = []
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;",
            text, re.M):
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                     int(step_x) / scale, int(step_y) / scale))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        tokens = entry.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise CheckError(f"{path}: component entry not understood: {' '.join(tokens[:8])}")
        name, master = tokens[1], tokens[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        components.append((name, master, location))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS declares {section.group(1)} entries and holds {len(components)}")
    return die_box, rows, components


# ----------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------

# The outline is sized for the target at placement, in steps of two
# sites and one row, so the figure is judged to within half a point.
TOLERANCE = 0.5


def engine_utilization(path, macros, sites, target):
    """Standard cells and macros over the core, fill and decap left out."""
    die_box, rows, components = read_def(path)
    if not rows:
        raise CheckError(f"{path}: no ROW, so no core")

    # The core is the box around every row
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"{path}: site {site} is in no LEF")
        width, height = sites[site]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    count = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    for name, master, location in components:
        if master not in macros:
            raise CheckError(f"{path}: master {master} of {name} is in no LEF")
        classes, width, height = macros[master]
        if classes[:1] == ["BLOCK"]:
            kind = "macros"
        elif classes[:2] == ["CORE", "SPACER"]:
            kind = "fill"
        elif classes[:2] == ["CORE", "WELLTAP"]:
            kind = "taps"
        else:
            kind = "cells"
        area[kind] += width * height
        count[kind] += 1

    used = area["cells"] + area["taps"] + area["macros"]
    utilization = 100.0 * used / core_area
    print(f"engine     core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um ({core_area:.1f} um2)")
    for kind in ("cells", "taps", "macros", "fill"):
        note = ", left out" if kind == "fill" else ""
        print(f"engine     {kind:<7} {count[kind]:>7} {area[kind]:>10.1f} um2{note}")
    passed = abs(utilization - target) <= TOLERANCE
    return passed, f"engine utilization {utilization:.2f}% (target {target:g}% +/- {TOLERANCE:g})"


def cluster_outline(path, macros, engine_module, channel_max, ratio_low, ratio_high):
    """Channels between the stacked engines and the die's height over width."""
    die_box, rows, components = read_def(path)
    if engine_module not in macros:
        raise CheckError(f"{engine_module} is in no LEF, give its abstract with --lef")
    classes, width, height = macros[engine_module]

    engines = []
    for name, master, location in components:
        if master != engine_module:
            continue
        if location is None:
            raise CheckError(f"{path}: {name} is not placed")
        x, y, orient = location
        size_x, size_y = (height, width) if orient in TURNED else (width, height)
        engines.append((y, x, x + size_x, y + size_y, name))
    if len(engines) < 2:
        raise CheckError(f"{path}: {len(engines)} {engine_module} instances, so no channel")

    # Engines stacked north to south share their x span
    engines.sort()
    channels = []
    passed = True
    for (y0, x0, x1, top0, name0), (y1, u0, u1, top1, name1) in zip(engines, engines[1:]):
        overlap = min(x1, u1) - max(x0, u0)
        gap = y1 - top0
        stacked = overlap > 0
        fits = stacked and 0.0 <= gap <= channel_max
        passed &= fits
        note = "" if stacked else ", not stacked (no common x span)"
        print(f"cluster    channel {name1} over {name0}: {gap:.2f} um{note}")
        channels.append(gap)

    die_width = die_box[2] - die_box[0]
    die_height = die_box[3] - die_box[1]
    ratio = die_height / die_width
    print(f"cluster    die {die_width:.2f} x {die_height:.2f} um, height over width {ratio:.3f}")
    ratio_ok = ratio_low <= ratio <= ratio_high
    figure = (f"channels {min(channels):.2f} to {max(channels):.2f} um (at most {channel_max:g}), "
              f"outline ratio {ratio:.2f} ({ratio_low:g} to {ratio_high:g})")
    return passed, ratio_ok, figure


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Engine utilization, engine channels and cluster outline")
    parser.add_argument("--engine-def", help="engine DEF, placed or routed")
    parser.add_argument("--target", type=float, default=54.0, help="engine utilization at placement in percent (54)")
    parser.add_argument("--cluster-def", help="cluster DEF")
    parser.add_argument("--engine-module", default="rxe_engine")
    parser.add_argument("--channel-max", type=float, default=12.0, help="widest channel between engines in um (12)")
    parser.add_argument("--ratio", type=float, nargs=2, default=[1.5, 1.7], metavar=("LOW", "HIGH"),
                        help="band of the cluster die's height over width (1.5 1.7)")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the engine abstract")
    arguments = parser.parse_args()

    if not arguments.engine_def and not arguments.cluster_def:
        print("FAIL utilization  neither --engine-def nor --cluster-def given")
        return 1

    results = []
    try:
        lefs = [os.path.join(arguments.platform_dir, "lef", name) for name in KIT_LEFS] + arguments.lef
        macros, sites = read_lefs(lefs)
        if arguments.engine_def:
            passed, figure = engine_utilization(arguments.engine_def, macros, sites, arguments.target)
            results.append(("engine_utilization", passed, figure))
        if arguments.cluster_def:
            channels_ok, ratio_ok, figure = cluster_outline(
                arguments.cluster_def, macros, arguments.engine_module,
                arguments.channel_max, arguments.ratio[0], arguments.ratio[1])
            results.append(("cluster_channels", channels_ok, figure))
            results.append(("cluster_ratio", ratio_ok, figure))
    except CheckError as error:
        print(f"FAIL utilization  {error}")
        return 1

    figures = "; ".join(dict.fromkeys(figure for key, passed, figure in results))
    failed = [key for key, passed, figure in results if not passed]
    if failed:
        print(f"FAIL utilization  {', '.join(failed)}: {figures}")
        return 1
    print(f"PASS utilization  {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
